Rosella-DLS design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its severity,
the fix now in the specification and the test or run that covers it. Bench runs
are named by their ``+test`` plusarg, and runs of the flow by their record in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back frames at K = 4: the flush of frame f's last rows meets step
       m of frame f+1 on one unit, and either the accumulator row or frame f's
       rows are overwritten (final row 269 reads 0 under a bright row 268).
     - high
     - Block rows numbered in one sequence, frame tags per unit, one step ends
       a frame and starts the next in one read-modify-write, scheduler flush
       steps only where no lookahead step is due, W and H multiples of 16,
       H >= 16(K+3).
     - ``workload`` (four frames back to back, no blanking), ``blanking``
       (vertical blank not a multiple of 16 lines), ``make bench-k`` at K = 3,
       5 and 6 (``k3_workload``, ``k5_workload``, ``k6_workload``, each three
       differing frames back to back without blanking, where the first K+1
       lookahead steps of each frame push out the rows owed by the one before).
   * - R2
     - A height or width change lands between the lookahead's and the
       display's start of frame, so the two streams apply it to different
       frames and ring rows drift apart for good.
     - high
     - Frame record latched at the lookahead start of frame and handed to the
       display through a queue of two. A display start of frame without a
       record is not processed and sets the alignment flag. The floor travels
       with the pixel.
     - ``ring`` (writes of width, height, step and floor inside the window),
       ``resets`` (pixel reset inside the window).
   * - R3
     - A white block rounds up to code 1024, saturates to 1023 (level 4092) and
       the rear falls below the target.
     - high
     - Store ``floor(m/4)`` and read it back as ``4c+3``.
     - ``extremes`` (white and 4093 to 4095), model test of the code rule.
   * - R4
     - The package's unsigned difference wraps: a step of 512/1024 under a
       neighbour of 256/1024 lights dark areas fully, and a model with the same
       rule agrees.
     - high
     - The gradient term is ``n > s ? n - s : 0``.
     - ``gradient`` (steps 0, 1 and 1023), hand-worked model tests.
   * - R5
     - A reset of the pixel side alone after an even number of writes leaves
       request and acknowledge equal, no snapshot follows and the pixel side
       runs on defaults.
     - medium
     - Four-phase handshake, a request level from the pixel side after its
       reset, a snapshot from the ring side after its reset, no stream until
       the first snapshot is applied.
     - ``snapshot`` (after even and odd writes, in several cycles of the
       handshake), ``resets``.
   * - R6
     - The accumulator's first-line writes and a dilation step's reads meet on
       the 256x32 whenever the line blanking makes the offsets coincide.
     - medium
     - On the last line of a block row the accumulator passes each finished
       block code straight to the dilation, so the 256x32 has one user.
     - ``blanking`` (every remainder modulo 16), RTL assertion on every SRAM
       port.
   * - R7
     - At K >= 5 the north macro row is longer than the outline, and the
       256x128 had no channel.
     - medium
     - Row width stated per K. For K >= 5 the 256x128 stands below the east
       end of the row.
     - Floorplan script and the floorplan check in CI.
   * - R8
     - The 10 um channels cannot hold both units' logic and the SRAM hold
       buffers (87% at the channel between iterations 1 and 2).
     - medium
     - Channels hold only SRAM pin registers and hold buffers, unit logic sits
       in a band below the row, SRAMs are clocked about 60 ps early.
     - Placement P2: channels between the SRAMs at 14 to 33% utilization.
       First full pass F1: 5,339 hold buffers in all, 140 of them on SRAM
       write data (``runs/first_full_pass.rst``).
   * - R9
     - A stage has about 655 ps of logic, not 690 ps.
     - low
     - Stages planned for 650 ps, a reserve cycle for whichever single-cycle
       stage misses.
     - Placement P1 missed by 125 ps at the input pins, which took one
       reserve cycle (``runs/input_registers.rst``). Sign-off of F1: setup
       +47 ps at SS.
   * - R10
     - Shift-mode case analysis in the flow hides the gated flops from hold
       repair.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, only the
       sign-off modes hold them.
     - Sign-off of F1: shift-mode hold +3.6 ps at FF, and the project's
       shift timing script with the enables free.
   * - R11
     - Idle power reads 19 to 21% of full load with a smooth image.
     - medium (estimate)
     - Large gates of about 64 flops, gated SRAM clocks, a fixed textured
       full-load image.
     - Power script on F1's final netlist and parasitics with bench
       activity: idle 11.8% and partial load 56.6% of full load.
   * - R12
     - The upsampler margin is about 7 lines, not 9.
     - low
     - The specification states 7 lines less the step's crossing time.
     - RTL assertion that every final row is written before it is read,
       active in every bench run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``rear_data`` was not stated to carry the floored level. With target 64
       and floor 256 the lanes output 1024/4096 while a rear of 67 would show
       about 17 instead of 64, and a model with the same reading agrees.
     - high
     - ``rear_data`` carries ``max(R, F)``, the value that feeds the
       reciprocal.
     - ``extremes`` (floor 4095), model test of front times rear below the
       floor.
   * - S2
     - Sign-off's shift mode holds ``scan_en`` at 1, so no shift timing is
       checked on the gated flops, and a hold miss on a chain would pass.
     - medium
     - An own script times shift mode with the enables free on the final
       netlist and parasitics, at SS and FF.
     - ``make check-shift-timing`` on the final netlist and parasitics at SS
       and FF, which fails on any violation or unclocked scan flop.
   * - S3
     - One dropped display frame leaves every later display frame on the
       previous frame's record, two ring rows off, until reset.
     - high
     - Records carry their age in lookahead lines. A display start of frame
       takes the oldest record aged ``LEAD-4 .. LEAD+16`` and drops it and all
       older ones, so the next frame after a drop takes its own record.
     - ``misaligned`` (one dropped display frame, then recovery).

Monitor access review
---------------------

The revised floorplan, with the path from the monitor keep-out to the south
edge and the monitor's supply from the block's M5 stripes, was reviewed in the
same way against the requirements, on a floorplanned and gridded database of
the revised flow and on run R4's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The abstract script expects one box of obstructions on M1 to M4 and
       stops on the revised floorplan. Relaxed, the opened abstract still
       writes M1 to M4 over the die less the keep-out, and its rectangle
       (0, 0) to (159.786, 27.675) um covers the whole path, so a chip router
       finds M1 to M3 blocked from the keep-out to the edge.
     - high
     - The views find the keep-out and the path by query and open M1 to M3
       over the path, with M4 kept blocked there. The drawn-shape check
       covers the path's layers and cuts too.
     - ``make views check-views``, which states the path open from the
       keep-out to the die edge, and ``make check-views-fails`` with an
       abstract whose path is closed on M3.
   * - M2
     - The abstract's M5 obstruction covers the whole die, so the planned
       supply pins over the keep-out (for example VDD at x 50.112 to
       50.232 um) lie inside a block obstruction that belongs to no net, and
       a chip V4 landing on them reads as a short.
     - high
     - The M5 obstruction is cut exactly around the eight stripe segments
       over the keep-out, and V4 is open under them.
     - ``make check-views``, which fails when an M5 supply pin over the
       keep-out overlaps an M5 obstruction.
   * - M3
     - The plan set no limit on the monitor's supply. At 1 mA per rail from
       one stripe tapped halfway between M6 straps with a two-cut V4, the
       monitor adds about 18 mV per rail (2.6% of 0.7 V), over the 2% limit,
       and no sign-off analysis includes the monitor.
     - medium
     - The plan and the integration notes limit the monitor to 1 mA a rail,
       taken from all four stripes of each net at the M6 crossings with at
       least two V4 cuts a landing (about 4.5 mV).
     - A resistance calculation of the grid from M5 to M9 with the kit's
       sheet and via resistances. No IR run with the monitor's load was made.

Release 1.2 review
------------------

The change of interface for release 1.2 (STATUS causes, the pixel reset's
crossing, the layout revision) was reviewed in the same way against the
requirements and the change's own rules, on the plan, the interface and the
RTL patch. Each case was worked through a short simulation of the ring node and
snapshot, or of the whole block, on the RTL of release 1.1 and the patched RTL,
except where the row says that it was reasoned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.1's reset loop: an event in the crossing, then a pixel reset
       of 1.2 us with a clearing write 500 ns into it. During ``rst_pix |
       need`` the toggle copies ``align_seen_pix``, whose synchronizer keeps
       running, and ``status_set`` is high in 41 of the reset's 60 ring
       cycles; STATUS reads 0x1 after the reset.
     - high
     - The toggle and the held causes never copy the ring side and have no
       reset; a pixel reset clears only the pending flag and causes. The
       patched RTL sets STATUS once (0x3) and the write leaves 0.
     - ``resets_flight``: a display frame without a record, then a pixel
       reset of 1,300 cycles with a clearing write during it, and 19 reads
       of 0 after the write; ``make eco-loop-r11`` runs that phase on release
       1.1's RTL, where 10 reads return the flag
   * - E2
     - Bit 3's cause: a 7,680-pixel frame followed by a 256-pixel one gives
       five step overruns, all of lookahead steps and none of a flush step,
       while the interface named only the flush step.
     - low
     - The interface sets bit 3 for any running step; the plan bounds the
       lookahead step's overrun (a cut below about a sixteenth) beside the
       flush step's (below about half).
     - ``abandon``: 7,680 pixels to 256, whose lookahead step overruns and
       reads 0x9, besides the 768-to-256 flush cut (0x9)
   * - E3
     - The bench already has twelve runs, the most that sign-off's design
       check allows, so the new cases cannot go into runs of their own; the
       7,680-pixel case alone is 375 us of simulated time.
     - high
     - The cases go into the existing runs as further phases, and the
       runs' time is measured against the 40 s that all runs may take.
     - sign-off ``design`` and ``bench`` of the ECO's configuration, in CI
   * - E4
     - A metal-only change has no frozen layers until the route is known,
       and naming a layer that the change wires on fails the frozen check.
     - high
     - The ECO's route holds every other net's wires, and the layers that
       it leaves unchanged are derived from a comparison with the released
       database and listed in the ECO's ``[frozen]`` table.
     - sign-off ``frozen`` on the ECO's layout
   * - E5
     - The crossing from the held causes to STATUS had no constraint and no
       crossing entry, and a constraint on the ECO's net names matches
       nothing in the resynthesized netlist.
     - high
     - The constraint names the STATUS cause registers by their RTL name and
       by the nets that the ECO gives their inputs; the crossing entry names
       the spare flops that hold the causes.
     - sign-off ``crossings``, ``exceptions`` and ``slack`` on the ECO's
       layout
   * - E6
     - In four-state simulation the toggle, which has no reset, stays
       unknown: in the RTL the pending flag never clears and STATUS reads 0
       after three events; in the netlist STATUS reads unknown.
     - medium
     - The plan states it and asks a four-state simulation that reads STATUS
       to give the toggle a value at time 0. No control output depends on
       it, which the four-state check holds.
     - ``make check-xcheck`` on the ECO's netlist; no run reads STATUS in four
       states
   * - E7
     - An event while a ring reset acts is dropped after an even number of
       earlier changes and set after the reset after an odd number, in both
       releases, since the ring reset clears the ring side's copy of the
       toggle.
     - medium
     - Stated in the interface's meetings (dropped or set after the reset).
       Not changed: taking the reset off the ring-side synchronizers would
       make it a drop in every case, and is left to a later release.
     - none; listed as a limit
   * - E8
     - A clearing write in the first ring cycles of a pixel reset is
       overtaken by the change in flight and STATUS ends at 0x3, against the
       sentence that a write during the reset stays cleared.
     - medium
     - The interface says that STATUS is set within four ring cycles of the
       reset's start and that a clearing write after that stays cleared.
     - ``resets_flight``: reads of 0 or 0x3 before the clearing write, and 0
       after it for the rest of the reset
   * - E9
     - An event that waits behind an earlier change is lost at a pixel reset
       (0x5 against 0x7 without the reset), and the interface did not say so.
     - low
     - A row in the interface's meetings.
     - the review's simulation only; no bench phase
   * - E10
     - A clearing write in the event's ring cycle could not be placed from
       the interface, and only a write at that edge tells the rule from one in
       which the clear wins.
     - medium
     - The interface gives the toggle's latency from the pins for each cause
       and the ring edge at which STATUS takes the event.
     - ``misaligned`` and ``abandon``: sweeps that move a clearing write one
       ring cycle later in each trial, for each cause, where exactly one trial
       must meet the event's ring cycle
   * - E11
     - STATUS cause registers on a gated ring leaf (the word gate) read a flag
       without its cause for an event in a cycle without a ring word.
     - medium
     - The plan requires an ungated leaf; the ECO's mapping table names each
       new register's leaf, all of them ungated leaves of the register trees.
     - ``build/eco/flow/eco1_mapping.csv``, and the bench on the ECO's netlist
   * - E12
     - Firmware for release 1.1 that compares whole words reads INFO 0x0104
       (K = 260) and STATUS 0x3 for 0x1.
     - medium
     - The interface gives both releases' words and asks firmware to take K
       from INFO 7:0 and test STATUS bit 0.
     - ``ring``: every INFO read expects 0x0104
   * - E13
     - Nothing recorded for each revision bit the gate and the sources of
       either level within reach.
     - low
     - The ECO's stage writes ``eco1_revision.csv``: each bit's gate, its
       source, and the nearest TIELO and constant 1 with their distances.
     - ``build/eco/flow/eco1_revision.csv``
   * - E14
     - Release 1.1's row said only that a reset loops: a reset that acts
       before the ring side samples the change loses the event.
     - low
     - A sentence in the interface.
     - none needed, release 1.1 is unchanged

Release 2.0 review
------------------

Release 2.0 is a new layout of the RTL with release 1.2's change folded in,
closed at 769.2 ps and signed off at 841.7 and 769.2 ps. It was reviewed in the
same way against the requirements, both limits files, the plan, the interface
and integration notes, the constraints and both sign-off configurations. Rows
S1 to S6 come from a first pass over the documents (they are not the rows of
the second review). Rows V1 to V7 come from a second pass, which worked the
cases through:

* run E1's final database and SPEF, timed in OpenSTA one corner a session with
  the sign-off constraints and ``PIX_PERIOD_PS`` at 769.2, or with the flow's
* a synthesis and floorplan of the folded RTL by the flow's own scripts
* the bench at 842 and at 770 ps on the cases in ``tests/cases``

Much of the plan holds. At 769.2 ps run E1's port groups keep +110.6 ps
(``la_*``), +53.5 ps (``dp_*``), +148.0 ps (``front_*``) and +68.2 ps
(``rear_*``), exactly 72.5 ps less than at 841.7 ps. Under the 750 ps bounds
the reset pins keep +610.2 and +692.0 ps and the alignment toggle's synchronizer
+580.9 ps. Apart from the held causes, which E1 keeps in spare flops under other
names, only the ten endpoints of iteration stage 3 fail, and the next path (the
step scheduler from ``la_step_due``) keeps +18.4 ps. The stage, port and SRAM
budgets, the power of 28.79 mW and the drop of 1.65% were recomputed and add
up as written.
The RTL counts no time on the pixel side, since every wait across the crossing
is counted in ring cycles, so only the model and its cases follow the period. In
the synthesized netlist each of the four tie cells of INFO 11:8 drives one gate
of the read path (an ``AO32x1`` for bits 8, 10 and 11, an ``AND3x1`` for bit 9),
so a later metal-only change can move each bit by one wire.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The locked bench and the model hold the display path at exactly 17
       cycles (``LATENCY = 17``). A display stage split for 769.2 ps gives 18
       cycles and every run fails, although the specification's limit of 20
       would still be met.
     - high
     - The display path keeps exactly 17 cycles. Fixes there are register
       moves and restructuring, and a stage is added only where the outputs
       cannot see it.
     - The locked bench, every run at both periods. Both configurations'
       bench checks passed 16 of 16 in CI on commit 772f7c6.
   * - S2
     - Fixing the late launch of ``left_edge_2`` alone leaves the worst path
       failing: +38.0 - 72.5 + 33.4 = -1.1 ps with no skew on the final
       layout, and -24.1 ps at global route. A skew limit of 5% of the period
       (38.5 ps) does not constrain this path.
     - high
     - The window-to-neighbour path of the iteration stages is restructured in
       the RTL from the start, and the tree gets a local bound (launch against
       capture inside a unit). V1 and V2 revise the figures.
     - Commit e3439bf replicates the edges as the window shifts, and the
       tree balances its gated branches a second time behind clock taps
       (commit ee35933). At global route at 769.2 ps runs N1, N2, N2T and N3
       kept +27.8, +13.3, +11.5 and +17.8 ps at SS, and from N2 on
       ``left_edge_2`` led none of the worst paths (``runs/release_2.0.rst``).
       The local bound holds at FF only, since N3's widest unit spreads
       25.0 ps at SS. Sign-off's setup at SS on a final layout at 769.2 ps is
       still open.
   * - S3
     - After the fold ``u_snapshot.align_held_causes`` (``clk_pix``) feeds the
       STATUS cause bits (``clk_ring``), and only release 1.2's configuration
       listed that crossing, by the spare flops' names. The crossings check
       then fails at both grades.
     - high
     - Both configurations list it as a qualified crossing by its RTL names,
       and the constraints bound it by at most 0.75 ns.
     - Both configurations list ``u_snapshot.align_held_causes`` as a
       qualified crossing. A sign-off run of the 1.30 GHz configuration on
       run N2's layout passed the crossings check (8 of 8), although that run
       as a whole failed in other checks and is no sign-off. The 1.188 GHz
       configuration's crossings check has not yet run on a release 2.0
       layout.
   * - S4
     - The bench runs at 2 x round(0.7692 x 500) = 770 ps, so cases with ring
       events must be written for 770 ps. The model's ring cycle (24 pixel
       cycles) and ready delay (240 cycles) were worked out for 842 ps, while a
       ring cycle is 26 pixel cycles at 770 ps. On the 842 ps cases at 770 ps,
       ``abandon`` and ``misaligned`` stop at the bench's period check and the
       other ten runs pass.
     - medium
     - The model derives both from the period, and the 1.30 GHz design file
       runs on cases written for 770 ps (``tests/cases_1300``).
     - The period tests of ``model/test_model.py`` (ring cycle, ready delay
       and margins at 842 and 770 ps, ring events placed against each clock,
       and a wrong ring cycle that must fail) and ``tests/cases_1300``,
       written at 770 ps. The 1.30 GHz configuration's bench passed 16 of 16
       in CI on commit 772f7c6, and ``make bench-k-grades`` passed K = 3, 5
       and 6 at 770 ps on the same commit.
   * - S5
     - The floorplan check fails above 56% starting utilization and the block
       starts at 53.9%, which leaves about 404 um2 (8% of cell area) for the
       fold, the restructuring and synthesis at the faster clock (synthesis
       still aims at 800 ps). The check counts tap cells, so the plan now
       derives 318.7 um2.
     - medium
     - The plan states the headroom, and the first synthesis at 769.2 ps
       checks it. V3 and V4 revise both.
     - The floorplans of runs N1 to N3, synthesized from the folded and
       the restructured RTL, read 54.8%, 54.3% and 54.4% by the floorplan
       check's count (54.4%, 53.8% and 54.0% without the tap cells), and CI's
       floorplan check passed at 54.4% on commit 772f7c6, the RTL of run N3.
   * - S6
     - A tighter tree costs idle power. Run R4 at 39.3 ps of skew idled at
       14.30% of full load, run R6 at 61.4 ps at 12.14%.
     - medium
     - Each tree attempt is judged by idle power at global route as well as
       by skew, with the balancing delay behind the gates.
     - Idle power at global route (``runs/release_2.0.rst``): run N2 at
       10.35% of full load at 1.30 GHz and 10.38% at 1.188 GHz, run N2T with
       the tree's second balance at 10.52% at 1.188 GHz, all with the
       balancing delay behind the gates. Idle and partial load on the final
       layout at both grades are still open.
   * - V1
     - Stage 3's miss is a scan hop. In run E1 the output of
       ``g_iteration[2].u_iteration.u_window.left_edge_2`` also feeds the scan
       input of ``g_iteration[3].u_iteration.u_window.dilated_1[6]`` at
       (107, 111) um, 61 um away, with 10.8 fF of wire. The flop takes 129.7 ps
       into 12.4 fF (72.4 ps into 2.4 fF in stage 2), and its 162 ps edge slows
       the inverter behind it. At 769.2 ps the paths into ``neighbour_6`` keep
       +99.1, +74.1 and +110.4 ps in stages 1, 2 and 4. With wires estimated from placement,
       cutting that hop takes stage 3 from -44.1 to +42.6 ps while stage 2
       stays at +50.5 ps.
     - high
     - The stitch after the tree bounds the length of a hop from a register on
       a critical path, or starts a long hop with a buffer, and the worst-path
       records list the loads of each startpoint's net. The plan gives the
       miss its cause and keeps the RTL change of S2 as margin.
     - Open. The stitch does not yet bound the length of a scan hop, and
       there is no worst-path record of a release 2.0 final layout. At
       global route ``left_edge_2`` led none of the worst paths of runs N2 and
       N3, after the RTL change of S2.
   * - V2
     - The local bound counts derate as skew. Below their common buffer
       (``clkbuf_2_3_0_clk_pix``) the two clock pins of E1's worst path lie
       155.6 and 155.4 ps deep at SS without derates, so that pair is already
       balanced. Its 33.4 ps are the 5% derates, 17.6 ps on the common part,
       which pessimism removal returns, and 15.6 ps below it. With about
       280 ps of insertion no balanced pair reads under 28 ps. S2's -1.1 ps
       needs the capture clock 35 ps late at SS, which takes the hold slack of
       ``center_maximum[1]`` to ``neighbour_6[1]`` (two cells, FF) from
       +25.0 ps to about +3 ps. With the tree as it is, the path needs 34.5 ps
       less delay at the final layout and about 57.5 ps at global route, not
       the plan's 39.1 ps.
     - high
     - The local bound is taken after pessimism removal, as the stage budget's
       15 ps already is (15.8 ps on E1's worst path). The tree's lever is the
       depth below the common buffer, where each balancing delay buffer adds a
       tenth of its delay. The RTL target is derived again from that.
     - Open. The tree of runs N2T and N3 reports the spread of its balance
       points without the derates (N3: 25.0 ps in the widest unit at SS,
       11.1 ps at FF), but no timing report yet gives a path's pessimism
       credit.
   * - V3
     - The folded RTL starts at 54.84%. Synthesized and floorplanned by the
       flow (39,656 cells, 5,150.5 um2 of cells and 85.6 um2 of taps), it
       leaves 222.0 um2 under the check's 56.0%, not about 312. It differs from
       release 1.2's patched RTL (10,220.4 um2) only in taking the four
       revision bits from tie cells, yet maps to 10,310.2 um2, so a change of
       a few gates moved the area by about 90 um2.
     - medium
     - The plan states 222.0 um2 (4.3% of cell area) measured on the folded
       RTL, holds about 90 um2 of it against the mapper's spread, and counts
       the flops of the restructuring against the rest.
     - Runs N1 to N3 and CI's floorplan check on commit 772f7c6, as in S5.
       N1 is the folded RTL at 54.8%, and the restructured RTL of N3 reads
       54.4%.
   * - V4
     - ``flow/abc.script`` never uses the delay target, so ``ABC_PERIOD_PS``
       changes nothing. The folded RTL gives the same netlist, byte for byte,
       at 400, 769 and 800 ps. A first synthesis aimed at 769.2 ps is no check
       of the headroom and gains no timing.
     - medium
     - The plan drops synthesis at the faster clock as a lever and as a cost,
       and names the first floorplan of the restructured RTL as the headroom
       check. A delay target that is wanted must be used by the script and
       its area measured.
     - The plan names the floorplans of runs N1 to N3 as the headroom check,
       and CI's floorplan check covers them as in S5. No delay target is
       used, so none has been measured.
   * - V5
     - The flow times ``scan_en`` at the functional period. On E1's database
       with ``constraints/flow.sdc`` at 769.2 ps, ``scan_en`` misses by 11.9 ps
       at the clock gate of ``u_display_path.u_upsampler.g_buffer[1].g_half[1]``
       (input 200 ps after the mean arrival of 303.7 ps, gate clocked at
       163.7 ps, 63.1 ps of setup) and by 5.5 ps at upsampler scan flops. No
       sign-off mode has this path, yet the flow repairs it and may report it
       as the worst slack by which the restructuring is judged.
     - medium
     - The flow bounds ``scan_en`` and ``test_mode`` to ``clk_pix`` by one
       shift cycle, as it already does to ``clk_ring``, with the reason that
       the functional mode holds both at 0, and keeps their hold checks.
     - ``constraints/flow.sdc`` gives ``scan_en`` and ``test_mode`` two
       cycles for setup on ``clk_pix`` and keeps their hold edge, while
       sign-off times them at 10 ns in the shift mode (commit ee35933). In
       run N3, built with this constraint, the worst paths at global route
       were the division lane and the step scheduler.
   * - V6
     - Only the 1.188 GHz grade is signed off and handed over. ``make
       signoff``, ``make release``, ``make early``, ``make function`` and CI
       run ``signoff/rosella_dls.toml`` alone, ``runs/signoff.csv`` has no rows
       for the 1.30 GHz configuration, and the views and generated port slacks
       are written at ``func.sdc``'s default of 841.7 ps, since nothing sets
       ``PIX_PERIOD_PS`` for them. The grade that the layout is closed for is
       never judged, and the integration notes promise its own SDC view.
     - high
     - Signoff and release run both configurations and record both. CI runs
       lock, design, bench and the early check in both. Views and generated
       tables are written for each grade.
     - ``make signoff`` and ``make release`` run both configurations, the
       own checks at both grades, the views, records and worst paths (commit
       ee35933), and ``make function``, ``make early`` and CI run both
       configurations. No ``make signoff`` of a release 2.0 layout has run
       yet, so neither grade is signed off.
   * - V7
     - The stage budget takes 24 ps of scan-flop setup. On E1's worst path the
       ``SDFHx1`` needs 33.1 ps at SS behind an ``AOI22x1`` with a 52.5 ps edge
       (25.0 ps behind stage 2's ``AO21x1``), which is 9.1 ps of the 34.5 ps
       miss.
     - low
     - The budget takes the setup at the edge that a stage's last gate may
       leave, or the restructuring ends each stage on a gate that drives D
       sharply.
     - Open. No stage budget or restructuring takes the setup at the edge of
       a stage's last gate yet.
