date_utc,stage,setup_wns_ss_ps,setup_tns_ss_ps,setup_wns_ff_ps,hold_wns_ss_ps,hold_wns_ff_ps,overflow,drc,cell_area_um2,utilization_pct,cells,run_time_s,command,note
2026-12-25T06:30,6_placed,62.3,0,,9.2,,0,,5749,57.0,39569,190,make place THREADS=8,ideal clocks; first placement of the frozen RTL
2026-12-25T06:59,7_cts,15.8,0,222.6,11.1,3.8,,,6427,61.4,46603,558,make cts THREADS=8,"tree as built (M5 wire RC, BUFx12 root, BUFx8/x12), SRAM gates hung 24 to 97 ps ahead; hold margin 15 ps: 7217 hold buffers (3811 on scan inputs); setup repair none needed"
2026-12-25T07:21,7_cts,11.7,0,223.1,12.5,3.9,,,6337,60.5,45274,495,make cts THREADS=8,"trial with two rounds of gate re-hanging to the mean arrival: register spread 59 to 55 ps only, dropped; SRAMs 50 to 108 ps ahead; hold margin 10 ps: 4949 hold buffers"
2026-12-25T07:27,7_cts,14.4,0,229.5,9.7,3.0,,,6358,60.6,45563,236,make cts THREADS=8,"tree without re-hanging; pixel registers 299 to 394 ps (mean 335) at SS; 5238 hold buffers (2567 on scan inputs, 140 on SRAM write data)"
2026-12-25T07:37,7_cts,21.8,0,229.5,8.8,3.7,,,6366,60.6,45664,260,make global-route THREADS=8,"8 free-running port registers hung at the mean (327 ps); port registers within 22 ps of it; SRAMs 31 to 108 ps ahead of their request registers; 5339 hold buffers"
2026-12-25T07:42,8_global_route,15.1,0,186.3,14.8,6.3,0,,6395,60.8,46057,322,make global-route THREADS=8,"before repair -52.0 ps (TNS -1774) at SS; 13.7% of routing resources; 2 setup and 390 hold cells; no antenna violation (the platform has no rules); decap and fill placed"
2026-12-25T07:50,8_routed,,,,,,0,0,6395,60.8,46057,2370,make route THREADS=8,"detailed route converged: 10379 violations after the first pass, 1212, 753, 25, 0; wire 180654 um after the first pass"
2026-12-25T08:31,9_final,39.6,0,197.4,13.1,3.6,0,0,6395,60.8,46057,47,make -o build/flow/8_routed.odb gds THREADS=8,"parasitics from the platform's RCX rules; pixel clock latency 85 (SRAM) to 356 ps; GDS 53 MB streamed with the platform's KLayout technology"
2026-12-25T08:33,signoff full (first pass),47.2,0,279.7,18.3,3.6,0,0,6313,60.8,46057,595,signoff run signoff/rosella_dls.toml --out build/signoff/full -j 8,"SIGNOFF FAIL: structure (test_mode unread, not listed), crossings (47 unlisted), clocks (slew 80.8 ps at TT on 4 re-hung port registers, limit 60), record (no runs/signoff.csv row); IR 1.50%; port skew 16 ps; clock skew 93 ps; latency 269 ps SS; power 27.0 mW; DRC 0 beyond stock"
2026-12-25T08:51,7_cts (second pass),22.5,0,229.2,10.1,1.2,,,6366,60.6,45663,227,make -o build/flow/6_placed.odb gds THREADS=8,"the 8 re-hung port registers get a BUFx4f each (clock slew fix); flow estimate puts port registers within 52.8 ps of the mean (first pass 22.3)"
2026-12-25T08:56,8_global_route (second pass),15.2,0,195.4,22.4,1.8,0,,6400,60.8,46120,285,make -o build/flow/6_placed.odb gds THREADS=8,"before repair -44.8 ps (TNS -1352) at SS; 13.7% used; 1 setup and 455 hold cells"
2026-12-25T09:02,8_routed (second pass),,,,,,0,0,6400,60.8,46120,2606,make -o build/flow/6_placed.odb gds THREADS=8,"9969, 1244, 752, 35, 2, 0 violations by pass; slower than the first pass under machine load"
2026-12-25T09:44,9_final (second pass),48.2,0,194.9,3.2,-10.3,0,0,6400,60.8,46120,44,make -o build/flow/6_placed.odb gds THREADS=8,"flow's own extracted report: FF hold -10.3 ps on u_dp_input.data_q[17] and -1.0 ps on data_q[0] (input port paths); signoff's timing passes them"
2026-12-25T09:45,signoff full (second pass),73.4,0,264.6,16.3,3.1,0,0,6318,60.8,46120,650,signoff run signoff/rosella_dls.toml --out build/signoff/full -j 8 --record,"SIGNOFF FAIL on clocks alone: port_skew/func/SS/clk_pix 47.9 ps (limit 42.1), u_display_path.front_valid early; clock slew 42.5 ps (was 80.8); IR 1.50% (10.5 mV); clock skew 107 ps; latency 268 ps SS, 153 ps FF; power 27.0 mW; DRC 0 beyond 27878 stock markers"
2026-12-25T09:03,7_cts (run R2),14.0,0,252.4,15.0,6.2,,,6314,60.5,44854,258,make gds THREADS=6,"control outputs reset (RTL freeze); before repair hold -69.4 ps SS (TNS -8511), -46.5 ps FF (TNS -11723); 5009 hold buffers; SRAMs 53 to 79 ps ahead of their request registers; port registers within 30.1 ps of the mean (366.4 ps)"
2026-12-25T09:08,8_global_route (run R2),17.8,0,226.4,21.7,9.2,0,,6334,60.6,45119,323,make gds THREADS=6,"before repair -33.2 ps (TNS -84) at SS; 13.5% of routing resources; 266 hold cells"
2026-12-25T10:01,8_routed (run R2),,,,,,0,0,6334,60.6,45119,3123,make gds THREADS=6,"9993, 1173, 714, 33, 2, 2, 0 violations by pass"
2026-12-25T10:01,9_final (run R2),73.5,0,239.0,7.5,-1.3,0,0,6334,60.6,45119,40,make gds THREADS=6,"flow's own extracted report: FF hold -1.3 ps on dp_data input paths"
2026-12-25T10:19,signoff full (run R2),99.3,0,,,-4.9,0,0,6252,60.6,45119,741,signoff run signoff/rosella_dls.toml --out build/signoff/full -j 8 --record,"SIGNOFF FAIL: slack (hold -4.9 ps FF and -2.0 ps TT on seven dp_data inputs, func and shift) and mutants (control 13 of 20 under machine load; 15 of 20 in a run of its own); port skew 26.4 ps, clock slew 35.4 ps, IR 1.52%, power 27.0 mW"
2026-12-25T12:45,7_cts (run R3a),16.7,0,237.8,18.7,6.1,,,6133,59.5,42295,340,make signoff THREADS=8 (clean clone of commit 71721e8),"tree stage: gated branches balanced at FF, 184.0-213.9 ps to 202.2-215.5 ps with 122 delay buffers; port registers within 14.7 ps (SS) and 8.4 ps (FF) of the mean; chains stitched by clock leaf; hold margin 10 ps: 2328 hold buffers"
2026-12-25T12:54,8_global_route (run R3a),10.9,0,224.7,23.7,12.7,0,,6229,60.0,43604,526,make signoff THREADS=8 (clean clone of commit 71721e8),"hold margin 15 ps: 1307 hold buffers, 3635 in all"
2026-12-25T13:49,8_routed (run R3a),,,,,,0,0,6229,60.0,43604,3298,make signoff THREADS=8 (clean clone of commit 71721e8),"10747, 1436, 746, 45, 1, 0 violations by pass; the ECO found 3.0 ps of FF hold in the flow's constraints and added 17 cells; stopped in the ECO's routing in favour of run R3"
2026-12-25T13:04,7_cts (run R3),16.7,0,237.8,3.5,-1.7,,,6044,59.1,41070,355,make signoff THREADS=8 (clean clone of commit 911212c),"tree as R3a; hold repaired without margin after the tree: 1103 hold buffers"
2026-12-25T13:12,8_global_route (run R3),17.2,0,236.8,16.8,-3.5,0,,6120,59.5,42111,509,make signoff THREADS=8 (clean clone of commit 911212c),"before repair -25.2 ps (TNS -516) at SS; 14.7% of routing resources; hold margin 10 ps: 1038 hold buffers, 2141 in all; FF -3.5 ps left on two dp_data inputs that carry the flow's 20 ps input margin"
2026-12-25T14:08,8_routed (run R3),,,,,,0,0,6120,59.5,42111,3366,make signoff THREADS=8 (clean clone of commit 911212c),"10475, 1331, 794, 9, 4, 4, 0 violations by pass; ECO: FF hold 0.7 ps by sign-off's input delays, 164 cells at a 10 ps margin; its routing stopped with DRT-1231 on an untouched scan input"
2026-12-25T16:04,8_eco (run R3),63.9,0,240.7,16.1,4.5,0,0,6120,59.5,42111,31,make gds THREADS=8 (run R3 at commit 1cbc368),"ECO by Vt swap: input185, input190 and input192 (scan-input buffers) from BUFx2 LVT to RVT; no wire changed; before it SS hold 2.6 ps and FF 0.7 ps"
2026-12-25T16:04,9_final (run R3),63.9,0,240.7,15.2,-8.3,0,0,6120,59.5,42111,43,make gds THREADS=8 (run R3 at commit 1cbc368),"flow's extracted report, with the flow's 20 ps input hold margin on la_* and dp_* (its worst FF paths are dp_data inputs); this row first carried the ECO stage's figures (16.1 and 4.5 ps), corrected from build/flow/9_final.log"
2026-12-25T16:40,signoff full (run R3),63.9,0,257.6,12.2,3.9,0,0,6039,59.5,42111,718,signoff run signoff/rosella_dls.toml --record --out build/signoff/full -j 8,"SIGNOFF PASS: 28 passed; hold +12.2 ps SS, +7.7 TT, +3.9 FF; port skew 17.0 ps; clock skew 39.3 ps; clock slew 47.4 ps; IR 1.53%; power 27.3 mW; mutants 26 of 30 and 14 of 20; DRC 0 beyond 27814 stock markers"
2026-12-25T17:17,7_cts (run R4),16.7,0,237.8,3.5,-1.7,,,6044,59.1,41070,283,"make signoff THREADS=8 (run R4, clean clone of commit 5c46ef5)","tree stage (234 s): gated branches 184.0-213.9 ps to 202.2-215.5 ps at FF with 122 delay buffers; port registers within 14.7 ps (SS) and 8.4 ps (FF) of the mean; 1103 hold buffers; as run R3"
2026-12-25T17:22,8_global_route (run R4),17.2,0,236.8,16.8,-3.5,0,,6120,59.5,42111,343,"make signoff THREADS=8 (run R4, clean clone of commit 5c46ef5)","1038 hold buffers, 2141 in all; as run R3"
2026-12-25T18:05,8_routed (run R4),,,,,,0,0,6120,59.5,42111,2575,"make signoff THREADS=8 (run R4, clean clone of commit 5c46ef5)","10475, 1331, 794, 9, 4, 4, 0 violations by pass, as run R3"
2026-12-25T18:06,8_eco (run R4),63.9,0,240.7,16.1,4.5,0,0,6120,59.5,42111,27,"make signoff THREADS=8 (run R4, clean clone of commit 5c46ef5)","the same three scan-input buffers swapped to RVT as in run R3; 0 endpoints below 0 ps of hold left"
2026-12-25T18:07,9_final (run R4),63.9,0,240.7,15.2,-8.3,0,0,6120,59.5,42111,37,"make signoff THREADS=8 (run R4, clean clone of commit 5c46ef5)","flow's extracted report with the flow's 20 ps input hold margin on la_* and dp_*; DEF byte-identical to run R3's"
2026-12-25T18:32,signoff full (run R4),63.9,0,257.6,12.2,3.9,0,0,6039,59.5,42111,5054,"make signoff THREADS=8 (run R4, clean clone of commit 5c46ef5)","SIGNOFF PASS: 29 passed, record 24 of 24; own checks, views and their bad inputs pass; make exit 0 after 5054 s in all; every figure equal to run R3's"
2026-12-25T21:35,7_cts (run R5),16.7,0,237.8,3.5,-1.7,,,6044,59.1,41070,256,"make release THREADS=8 (run R5, clean clone of commit d18e5d9)","tree stage (211 s) and 7_cts (45 s) as run R4: 122 delay buffers, 1103 hold buffers"
2026-12-25T21:40,8_global_route (run R5),17.2,0,236.8,16.8,-3.5,0,,6120,59.5,42111,301,"make release THREADS=8 (run R5, clean clone of commit d18e5d9)","as run R4"
2026-12-25T22:25,8_routed (run R5),,,,,,0,0,6120,59.5,42111,2669,"make release THREADS=8 (run R5, clean clone of commit d18e5d9)","10475, 1331, 794, 9, 4, 4, 0 violations by pass, as run R4"
2026-12-25T22:25,8_eco (run R5),63.9,0,240.7,16.1,4.5,0,0,6120,59.5,42111,27,"make release THREADS=8 (run R5, clean clone of commit d18e5d9)","the same three scan-input buffers swapped to RVT as in run R4"
2026-12-25T22:26,9_final (run R5),63.9,0,240.7,15.2,-8.3,0,0,6120,59.5,42111,37,"make release THREADS=8 (run R5, clean clone of commit d18e5d9)","flow's extracted report with the flow's 20 ps input hold margin on la_* and dp_*; 1_synth.v and 9_final.def equal to run R4's by sha256"
2026-12-25T22:54,signoff release (run R5),63.9,0,257.6,12.2,3.9,0,0,6039,59.5,42111,5230,"make release THREADS=8 (run R5, clean clone of commit d18e5d9)","SIGNOFF PASS with --release: 29 passed, record 24 of 24; check-layout, own checks, views, check-records and their bad inputs pass; make exit 0 after 5230 s in all"
2026-12-26T00:02,8_global_route (run G1),10.3,0,220.8,21.5,6.0,0,,6129,59.5,42177,519,make global-route THREADS=8,"monitor path below the keep-out, gated-branch delay buffers behind the gates (174), 20 ps input hold margin on every input; 1271 hold buffers at global route; idle 11.09% of full load on estimated parasitics (run R4's global route 13.27%)"
2026-12-26T00:30,8_global_route (run G2),14.0,0,205.8,17.4,-5.8,0,,6042,59.0,41381,583,make global-route THREADS=4,"G1 and clock_tree_synthesis -dont_use_dummy_load -delay_buffer_derate 0: no dummy loads, 28 builder delay buffers remain, 96 own delay buffers; idle 10.88% on estimated parasitics"
2026-12-26T00:57,8_global_route (run G3),10.5,0,190.5,19.6,-3.3,0,,6071,59.2,41623,525,make global-route THREADS=8,"G2 with the builder's 30 delay buffers taken out: 463 own delay buffers, many on free-running branches; idle 14.02% on estimated parasitics, rejected"
2026-12-26T02:12,8_global_route (run R6),15.0,0,206.2,18.3,1.1,0,,6093,59.3,41821,507,make gds THREADS=8,"G2 with 38 spare sets (418 cells); 927 hold buffers after the tree, 1163 at global route"
2026-12-26T02:58,8_routed (run R6),,,,,,0,0,6093,59.3,41821,2905,make gds THREADS=8,"10367, 1258, 877, 34, 0 violations by pass; a run beside it at 8 threads"
2026-12-26T02:59,8_eco (run R6),38.0,0,215.6,15.1,5.7,0,0,6093,59.3,41821,35,make gds THREADS=8,"no Vt swap and no cell needed"
2026-12-26T03:00,9_final (run R6),38.0,0,215.6,4.5,-2.3,0,0,6093,59.3,41821,47,make gds THREADS=8,"flow's extracted report with the flow's 20 ps input hold margin on every input"
2026-12-26T03:27,signoff (run R6),38.0,0,263.3,15.1,5.7,0,0,6007,59.3,41821,1228,signoff run signoff/rosella_dls.toml -j 4,"28 passed; record failed on run R4's figures (setup, power), written again by signoff run --record"
2026-12-26T05:25,signoff release (run R7),38.0,0,263.3,15.1,5.7,0,0,6007,59.3,41821,6182,"make release THREADS=8 (run R7, clean clone of commit e1ab1c6)","SIGNOFF PASS with --release; 1_synth.v and 9_final.def equal to run R6's by sha256; detailed routing 3038 s beside a 6-thread run; exit 0"
2026-12-26T09:41,eco1_2_route (run E1),,,,,,0,0,6093,59.3,41821,464,make eco-route THREADS=8,"150 nets routed again on M2 to M4 (141 with changed pins, 9 over newly connected spare outputs), every other wire held; one pass, 0 markers"
2026-12-26T09:45,9_final (run E1),38.0,0,263.9,15.1,5.4,0,0,6093,59.3,41821,42,make eco-gds THREADS=8,"flow's extracted report on the ECO's layout"
2026-12-26T10:05,signoff release (run E1),38.0,0,,15.1,5.4,0,0,6007,59.3,41821,866,signoff run signoff/rosella_dls_eco1.toml --release -j 8,"SIGNOFF PASS, 30 passed; frozen: ports, pins, placement, base layers, clock tree but the 11 new sinks, V6 to M9 unchanged; nets_rerouted 150"
2026-12-26T13:19,signoff release (run R8),38.0,0,,15.1,5.4,0,0,6007,59.3,41821,7441,"make release THREADS=8 (run R8, clean clone of commit 5a080d1)","release 1.1 and release 1.2 both SIGNOFF PASS with --release (29 and 30 passed); 1_synth.v and 9_final.def equal to run R6's, the ECO's 9_final.v and 9_final.def equal to run E1's by sha256; exit 0"
2026-12-26T15:29,signoff release (run R9),38.0,0,,15.1,5.4,0,0,6007,59.3,41821,7294,"make release THREADS=8 (run R9, clean clone of commit 849b6e5)","release 1.1 and release 1.2 both SIGNOFF PASS with --release (29 and 30 passed); operand hold on the ECO's netlist passes and fails on both bad inputs; the four layout files equal to run R8's by sha256, every sign-off figure equal; exit 0"
2026-12-26T16:45,8_global_route (run N1),27.8,0,,21.0,9.6,0,,6231,60.0,43591,809,make global-route THREADS=8 FLOW=build/x1,functional mode at 769.2 ps; folded RTL; hold buffers 1259 + 1409
2026-12-26T16:56,8_global_route (run N2),13.3,0,,16.6,9.1,0,,6063,59.2,41376,432,make global-route THREADS=8 FLOW=build/x2,functional mode at 769.2 ps; window edges in the shift; hold buffers 791 + 977; idle 10.35% of full load at 1.30 GHz
2026-12-26T17:51,9_final (run N2),23.9,0,,,5.1,0,0,6063,59.2,41376,3019,make gds THREADS=8 FLOW=build/x2,"flow's final report at 769.2 ps; signoff of the 1.30 GHz configuration on it passed slack, crossings and clocks (RTL check stale: the RTL had moved on)"
2026-12-26T17:33,8_global_route (run N2T),11.5,0,,19.8,9.2,0,,6060,59.1,41337,,openroad flow/cts.tcl and flow/global_route.tcl on N2's placement,tree with taps and a second balance; hold buffers 714 + 976; idle 10.52% of full load at 1.188 GHz
2026-12-26T18:11,8_global_route (run N3),17.8,0,,22.5,10.0,0,,6094,59.3,41484,433,make gds THREADS=8 (commit e68bcfc),"record queue, block maximum and column select shortened; hold buffers 912 + 803; idle 11.77% at 1.30 GHz"
2026-12-26T19:14,signoff (run N3),57.2,0,,20.0,0.6,0,0,6009,59.3,41484,860,signoff run signoff/rosella_dls_1300.toml -j 8,"27 passed, clocks failed: clock-pin slew 67.3 ps at TT on 14 flops of one leaf net; the 1.188 GHz configuration the same"
2026-12-26T19:22,8_global_route (run N4),16.5,0,,22.1,10.0,0,,6104,59.4,41618,482,make gds THREADS=8 (commit 366a1cf),102 leaf buffers moved to their sinks; worst clock-pin slew 52.3 ps at TT (N3: 68.5); hold buffers 920 + 924; idle 11.88% at 1.30 GHz
2026-12-26T20:34,"signoff (run N4, 1.30 GHz)",56.6,0,,11.5,0.8,0,0,6019,59.4,41618,900,signoff run signoff/rosella_dls_1300.toml --record -j 8,"SIGNOFF PASS, 28 passed; clock-pin slew 36.7 ps, clock skew 44.5 ps, IR 1.74%"
2026-12-26T20:50,"signoff (run N4, 1.188 GHz)",129.1,0,,11.5,0.8,0,0,6019,59.4,41618,900,signoff run signoff/rosella_dls.toml --record -j 8,"SIGNOFF PASS, 28 passed; IR 1.59%"
2026-12-26T22:52,8_eco (run N5),56.6,0,216.4,21.9,6.0,,0,6104,59.4,41622,3601,make gds THREADS=8 (commit 2169d89 on run N4's 8_routed),"hold margin 6 ps: 27 inverters to RVT, 4 hold buffers; detailed routing 1008, 902, ... 5, 0 markers by pass; first attempt stopped in filler_placement (DPL-0050, no RVT fill)"
2026-12-26T22:53,9_final (run N5),56.4,0,216.7,21.8,-1.9,0,0,6104,59.4,41622,50,make gds THREADS=8 (commit 2169d89),flow's report keeps 20 ps of extra hold on the stream inputs
2026-12-26T23:23,"signoff (run N5, 1.30 GHz)",56.4,0,,21.8,6.0,0,0,6019,59.4,41622,1511,signoff run signoff/rosella_dls_1300.toml --record -j 6,"SIGNOFF PASS, 28 passed; hold TT +14.9 ps; clock skew 44.7 ps; IR 1.74%"
2026-12-26T23:35,"signoff (run N5, 1.188 GHz)",128.9,0,,21.8,6.0,0,0,6019,59.4,41622,2033,signoff run signoff/rosella_dls.toml --record -j 4,"SIGNOFF PASS, 28 passed; IR 1.60%"
2026-12-27T00:34,signoff release (run R10),56.6,0,,11.5,0.8,0,0,6019,59.4,41618,10100,"make release THREADS=8 (run R10, clean clone of commit ee91503)","release 2.0: run N4's netlist and DEF by sha256; SIGNOFF PASS with --release at 1.30 and 1.188 GHz (29 passed each); own checks, views, records, worst paths pass and fail on their bad inputs"
2026-12-27T03:11,signoff release (run R11),56.4,0,,21.8,6.0,0,0,6019,59.4,41622,12585,"make release THREADS=8 (run R11, clean clone of commit 2169d89)","release 2.0.1: run N5's netlist and DEF by sha256; SIGNOFF PASS with --release at 1.30 and 1.188 GHz (29 passed each); own checks, views, records, worst paths pass and fail on their bad inputs"
2026-12-27T14:39,8_global_route (run N6),13.3,0,199.2,27.0,8.5,0,,6120,59.5,41902,361,make gds THREADS=8 (commit db9953e),"new layout with the flush rule from lookahead line 16j+12; 74 leaf buffers moved to their sinks; 200 + 40 delay buffers in the tree's two passes"
2026-12-27T15:15,9_final (run N6),29.3,0,209.9,18.0,5.1,0,0,6120,59.5,41902,3783,make gds THREADS=8 (commit db9953e),"stages 3,783 s, detailed routing 2,614 s to 0 markers; hold ECO: 15 drivers to RVT, no buffer; flow's report keeps 20 ps of extra hold on the stream inputs"
2026-12-27T15:48,"signoff (run N6, 1.30 GHz)",29.3,0,,22.7,6.0,0,0,6034,59.5,41902,1890,signoff run signoff/rosella_dls_1300.toml --record -j 4,"SIGNOFF PASS, 28 passed; hold TT +13.5 ps; clock skew 34.0 ps; IR 1.65%; mutants 26 of 30, 14 of 20"
2026-12-27T15:48,"signoff (run N6, 1.188 GHz)",101.8,0,,22.7,6.0,0,0,6034,59.5,41902,1896,signoff run signoff/rosella_dls.toml --record -j 4,"SIGNOFF PASS, 28 passed; IR 1.51%; mutants 26 of 30, 15 of 20 (one set aside)"
2026-12-27T17:45,signoff release (run R12),29.3,0,,22.7,6.0,0,0,6034,59.5,41902,6841,"make release THREADS=8 (run R12, clean clone of commit e4f8d38)","release 2.1: run N6's netlist and DEF by sha256; SIGNOFF PASS with --release at 1.30 and 1.188 GHz (29 passed each); own checks, views, records, worst paths pass and fail on their bad inputs"
