Cell-adding ECO on the routed database: DRT-1231
=================================================

The ECO stage adds cells to a routed database only where the Vt swaps leave a
hold miss. In run R3 an earlier version added hold buffers, and detailed
routing stopped twice with DRT-1231 on a scan input that the ECO had not
touched. We repeated that on copies of run R4's routed database
(``8_routed.odb`` with its ``8_eco_input.spef``), in a build folder of their
own, at 8 threads, one run at a time.

Cause
-----

Repair with an 8 ps hold margin added 39 ``BUFx2`` hold buffers in the gaps of
the taken-out fill, with every routed cell locked, and the 77 nets whose pins
changed lost their wires. Detailed routing read 991 and 924 markers after its
first two passes and stopped in the third, 1,893 s in, on the same three pins
as in run R3:

::

    [ERROR DRT-1231] Pin u_step_scheduler.fifo_block\[2\]\[7\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_display_path.g_lane\[0\].u_division_lane.rear_floored\[11\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_display_path.g_lane\[0\].u_division_lane.pixel10\[19\]$_DFF_P_/SI does not have access point

A plain ``detailed_route`` on the unchanged copy, with no cell added and the
fill in place, stopped with the same three lines after 1,897 s, so neither the
new cells nor the new fill play a part. None of the pins lacks access points
either: pin access found some for every pin (``#stdCellPinNoAp = 0``). All
three are ``SDFHx1`` inputs whose pin is an M2 bar, and the net's wire meets
the bar at a point on a gcell line (gcells are 0.57 um), away from the
preferred access point:

.. list-table::
   :header-rows: 1

   * - pin
     - net
     - M2 bar (x, um)
     - preferred access point (x, um)
     - wire on the bar (x, um)
     - gcell line
   * - ``fifo_block[2][7]/SE``
     - ``net1596``
     - 20.083 to 21.101
     - 20.097 (M1)
     - 21.090
     - 37
   * - ``rear_floored[11]/D``
     - ``rear14[11]``
     - 96.890 to 97.042
     - 96.921
     - 96.900
     - 170
   * - ``pixel10[19]/SI``
     - ``_03119_``
     - 116.729 to 116.852
     - 116.757
     - 116.850
     - 205

A path of each wire starts at that point, a joint that the original route
left where two of its workers met. On a database whose nets are already
routed, the router runs its first three passes in incremental mode, and the
second and third rebuild every worker's nets from the existing wires. A worker
takes in a pin when a wire point of the net inside the worker lies on the pin,
and then needs one of the pin's access points inside the worker too. Lines
37, 170 and 205 all lie 2 gcells past a multiple of 7, which fits the edges of
the third pass's workers of 7 gcells, and the worker on the wire's side of
each line holds none of the pin's access points.

Two more findings explain the run time. The first pass reads 915 markers on
the unchanged copy (305 M1 and 610 M2 metal spacing), and ``drt::check_drc``
reads 339 on it (224 of them end-of-line keep-out on M2 to M4), against 0 in
run R4's last routing pass and a clean sign-off DRC. So every ECO route
reworks the whole die, at about 13 minutes a pass here.

Fix
---

``flow/eco.tcl`` now holds the cell ECO as two procedures, ``eco_open``
before the edits and ``eco_close`` after them, which the stage calls only when
its Vt swaps leave an endpoint below 0 ps of hold; the swaps stay the first
choice. ``eco_close`` legalizes the new cells with the routed ones locked,
takes the wires off every net whose pins changed, and also off every net whose
wire has a point on a gcell line inside one of its pin shapes above M1 where a
gcell beside the line holds no preferred access point of that pin. On run R4
that finds 33 nets, all on ``SDFHx1`` D, SE and SI bars, the three above among
them. The router then routes those nets afresh from access points in its
first pass. ``scripts/eco_cells.tcl`` applies the same procedures to a copy of
a routed database with a list of edits (``hold_buffer`` ahead of a pin,
``connect_spare`` for a spare cell's pins, or any command such as
``repair_timing``), and writes the database, the router's DRC report and an
extracted timing report.

Runs on copies of run R4's routed database, 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - edit
     - nets routed again
     - markers by pass
     - result
     - time
     - hold WNS FF / SS (ps)
   * - as run R3
     - 39 hold buffers (margin 8 ps)
     - 77
     - 991, 924
     - DRT-1231 in pass 3
     - 1,893 s in detailed route
     - not reached
   * - plain route
     - none
     - 0
     - 915, 915
     - DRT-1231 in pass 3
     - 1,897 s in detailed route
     - +0.7 / +2.6 as routed
   * - fix A
     - 39 hold buffers (margin 8 ps)
     - 77 + 33
     - 1,182, 946, 959, 9, 2, 2, 0
     - 0 markers, empty DRC report
     - 3,016 s to place and route (47:47 in detailed route)
     - +7.2 / +19.7
   * - fix B
     - 8 ``hold_buffer`` lines (``BUFx2`` ahead of 4 SI and 4 D pins)
     - 16 + 33
     - 1,134, 939, 964, 9, 2, 2, 0
     - 0 markers, empty DRC report
     - 2,895 s to place and route (46:06 in detailed route)
     - +5.7 / +17.8

Setup stayed at +64.6 and +64.8 ps at SS (+63.9 before) and +240.4 ps at FF
(+240.7). The timing is the flow's own extraction of each result, not
sign-off's. ``scripts/eco_cells.tcl`` took 3,093 s for fix A and 2,956 s for
fix B in all, of which 30 to 46 s to load and edit and 31 to 33 s to extract
and time.

``drt::check_drc`` reads 350 markers on fix B's written database, against 339
on run R4's own. The 12 new ones lie at 4 places (end-of-line keep-out,
end-of-line spacing, metal and corner spacing on M3 to M5) and one old one is
gone, all of the classes that it reads on run R4's signed-off layout.

What failed and what is unchecked
---------------------------------

* A first version of ``eco_close`` ran ``pin_access`` ahead of the check.
  ``detailed_route`` then kept the router's view from that moment and read
  no design of its own: 44,948 components, the database without its fill,
  and its first pass ended at 10,549 markers. That run was stopped, and the
  check now uses the access points that the routing stored in the
  database.
* A first start of ``scripts/eco_cells.tcl`` read the RVT LEF before the
  database (ODB-0176) and was stopped.
* The check looks at the preferred access point only, so it may take the
  wires off a net that another access point would have served. It does not
  look at wires that meet a pin off its access points away from a gcell line.
  Fixes A and B routed without DRT-1231.
* The stage's new-buffer branch did not run as part of a flow run, since run
  R4's swaps leave no miss. Its procedures are the ones that fixes A and B
  ran. The stage itself ran on the copy with the new ``flow/eco.tcl`` and gave
  run R4's three RVT swaps and figures (+4.5 ps hold at FF) in 36 s.
* ``connect_spare`` was not run on a routed database, because no layout with
  spare cells has been routed yet.
* Sign-off was not run on the ECO results, so their DRC rests on the router's
  count and the comparison above.

Cell and spare-cell ECO on run R6's layout
------------------------------------------

Run R6's layout is the first routed one with spare cells (38 sets). We ran
``scripts/eco_cells.tcl`` once on a copy of its ``8_routed.odb`` and
``8_eco_input.spef``, in a folder of its own, at 6 threads while another
routing run used 8 threads beside it::

    export FLOW_HOME=/opt/orfs/flow FLOW_DIR=<copy> FLOW_SCRIPTS=flow TOP=rosella_dls \
        THREADS=6 FLOW_SDC=constraints/flow.sdc
    export ECO_ODB=<copy>/8_routed.odb ECO_SPEF=<copy>/8_eco_input.spef \
        ECO_CELLS=<edits>.tcl ECO_DIR=<copy>/eco
    openroad -no_init -exit scripts/eco_cells.tcl

The edit list held two kinds of change:

* Three ``hold_buffer`` lines (``BUFx2``) ahead of the D pins of
  ``u_display_path.pixel5[39]``, ``u_display_path.g_lane[1].u_division_lane.pixel7[29]``
  and ``u_display_path.pixel3[65]``, three of the flop inputs with the least
  hold slack at FF (+7.1 to +7.4 ps).
* A metal-only change on the closest scan input at FF,
  ``u_display_path.g_lane[1].u_interpolator.rear_level[1]/SI`` (+6.1 ps).
  ``connect_spare spare_12_bufx4f_8 {A _00420_ Y eco_spare_net_1}`` put the
  spare ``BUFx4f`` of set 12, the set nearest the pin (6.7 um), on the pin's
  net ``_00420_``, and the SI pin was then moved from ``_00420_`` to
  ``eco_spare_net_1`` with ``disconnect`` and ``connect`` in the list. The net
  now runs from ``floor6[10]/QN`` through the spare buffer to the SI pin, and
  the spare keeps its place and its dont_touch mark.

The tool's lines:

::

    eco: 58226 decap and fill cells taken out
    eco: BUFx2_ASAP7_75t_L ahead of u_display_path.pixel5\[39\]$_DFF_P_/D
    eco: BUFx2_ASAP7_75t_L ahead of u_display_path.g_lane\[1\].u_division_lane.pixel7\[29\]$_DFF_P_/D
    eco: BUFx2_ASAP7_75t_L ahead of u_display_path.pixel3\[65\]$_DFF_P_/D
    eco: spare_12_bufx4f_8 connected (A _00420_ Y eco_spare_net_1)
    eco: 3 cells added, 0 moved, 9 nets with changed pins and 28 more meeting a pin off its access points to route again
    [INFO DPL-0001] Placed 58223 filler instances.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed routing left 0 markers, 0 listed in .../eco/eco_drc.rpt
    eco_after: ss setup WNS 38.3 ps, TNS 0 ps, hold WNS 24.5 ps, TNS 0 ps
    eco_after: ff setup WNS 215.6 ps, TNS 0 ps, hold WNS 5.6 ps, TNS 0 ps
    eco: 44 s to load and edit, 4218 s to place and route, 30 s to extract and time

Detailed placement moved the three buffers by 1.7 um in all (0.9 um at
most). The nine nets with changed pins are the three D nets and the three
buffer outputs, ``_00420_``, ``eco_spare_net_1`` and the spare set's tie net
``spare_tie_12``, which lost the buffer's A pin. The new cells took the names
``eco_hold_13774``, ``eco_hold_23775`` and ``eco_hold_33776``, because
``insert_buffer`` adds a number to the name it is given. The 28 nets that
meet a pin off its access points on this layout are again all on ``SDFHx1``
D, SE and SI bars:

.. list-table::
   :header-rows: 1

   * - net
     - pin
   * - ``_00549_``
     - ``g_iteration[3].u_iteration.blur_7[2]/SI``
   * - ``_00728_``
     - ``g_iteration[2].u_iteration.u_window.slot_1[0]/SI``
   * - ``_02222_``
     - ``u_display_path.g_lane[1].u_division_lane.quotient14_blue[16]/SI``
   * - ``_02640_``
     - ``u_display_path.g_lane[1].u_division_lane.pixel8[7]/SI``
   * - ``_02656_``
     - ``u_display_path.g_lane[1].u_division_lane.mantissa8[3]/SI``
   * - ``_03285_``
     - ``u_display_path.g_lane[0].u_division_lane.pixel7[21]/SI``
   * - ``_04289_``
     - ``u_display_path.u_upsampler.g_cache[3].g_half[0].codes[13]/SI``
   * - ``_04568_``
     - ``u_display_path.u_upsampler.g_cache[0].g_half[1].codes[51]/SI``
   * - ``_04940_``
     - ``g_iteration[2].u_iteration.center_dilated[4]/SI``
   * - ``_04942_``
     - ``g_iteration[2].u_iteration.center_dilated[9]/SI``
   * - ``_06501_``
     - ``g_iteration[3].u_iteration.u_window.u_sram.write_data_q[3]/SI``
   * - ``_07169_``
     - ``u_display_path.u_upsampler.g_cache[2].g_half[1].codes[47]/SI``
   * - ``net3118``
     - ``g_iteration[0].u_iteration.u_window.newer_row[13]/SI``
   * - ``net1460``
     - ``u_display_path.u_upsampler.u_sram.write_data_q[59]/SE``
   * - ``net1537``
     - ``u_display_path.pixel3[32]/SE``
   * - ``net1548``
     - ``u_display_path.g_lane[0].u_division_lane.estimate_sum11[10]/SE``
   * - ``net1662``
     - ``u_la_input.data_q[68]/SE``
   * - ``net1533``
     - ``u_display_path.g_lane[1].u_division_lane.g_stage13[1].part_sum_q[14]/SE``
   * - ``net1620``
     - ``g_iteration[1].u_iteration.u_window.newer_row[16]/SE``
   * - ``net1593``
     - ``g_iteration[1].u_iteration.center_sum[3]/SE``
   * - ``net1614``
     - ``u_dilation.output_block[3]/SE``
   * - ``la0_data[13]``
     - ``u_stream_timing.la1_data[13]/D``
   * - ``u_display_path.g_lane[0].u_division_lane.product_rows[149]``
     - ``u_display_path.g_lane[0].u_division_lane.seed9[6]/D``
   * - ``u_display_path.g_lane[0].u_interpolator.offset_v[1]``
     - ``u_display_path.g_lane[0].u_interpolator.offset_v3[1]/D``
   * - ``u_display_path.g_lane[1].u_division_lane.g_stage13[0].part_sum[8]``
     - ``u_display_path.g_lane[1].u_division_lane.g_stage13[0].part_sum_q[8]/D``
   * - ``u_display_path.g_lane[1].u_division_lane.g_stage13[2].part_sum[26]``
     - ``u_display_path.g_lane[1].u_division_lane.g_stage13[2].part_sum_q[26]/D``
   * - ``u_display_path.pixel5[29]``
     - ``u_display_path.pixel6[29]/D``
   * - ``u_snapshot.u_align_seen_sync.stage1``
     - ``u_snapshot.u_align_seen_sync.stage2/D``

Detailed routing ran seven passes with 1,045, 956, 929, 6, 2, 2 and 0
markers (20:24, 17:44, 14:16, 11:29, 0:12, 0:07 and 2:54 minutes), 1:07:10
in all, and ended without DRT-1231 and with an empty DRC report. The whole
script took 4,294 s. Detailed routing took longer than the 46 to 48 minutes
of fixes A and B because it ran at 6 threads instead of 8, on a loaded
machine.

Timing from the flow's extraction of the copy before the ECO and of the ECO
result, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, SS
     - +38.0
     - +38.3
   * - hold WNS, SS
     - +15.1
     - +24.5
   * - setup WNS, FF
     - +215.6
     - +215.6
   * - hold WNS, FF
     - +5.7
     - +5.6
   * - hold at FF, ``pixel5[39]/D``
     - +7.1
     - +16.8
   * - hold at FF, ``g_lane[1]...pixel7[29]/D``
     - +7.3
     - +18.2
   * - hold at FF, ``pixel3[65]/D``
     - +7.4
     - +16.7
   * - hold at FF, ``rear_level[1]/SI``
     - +6.1
     - +26.6
   * - setup at SS, ``rear_level[1]/SI``
     - +700.4
     - +661.2

Every edited endpoint gained 9 to 20 ps of hold at FF. The worst hold at FF
did not improve because it was never edited. Before the ECO it was the SRAM
input ``g_iteration[0].u_iteration.u_window.u_sram.u_macro/wd_in[33]``
(+5.7 ps, +6.6 ps after). After the ECO it is
``u_display_path.u_upsampler.word_codes[76]/SI`` at +5.6 ps, which was
+7.4 ps before although no edit touched it. Its loss comes from the
rework of the whole die in the router's second and third passes. TNS
stays 0 at both corners.

What failed and what is unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``drt::check_drc`` is not part of the script. Run separately on the ECO
  result at 6 threads, it grew to 32 GB and was killed by the kernel's OOM
  killer before it reported. Its run on the unchanged copy was stopped at
  20 GB so that the routing run beside it would not be put at risk. So the DRC
  of this result rests on the router's 0 markers and empty report alone.
* The spare buffer is judged by timing only. Scan shift through
  ``rear_level[1]/SI`` was not simulated, and equivalence was not run on the
  changed netlist.
* Sign-off was not run on the ECO result.
