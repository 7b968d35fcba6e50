Rosella-DLS integration notes
=============================

Rosella-DLS is delivered as one flat ASAP7 hard block, ``rosella_dls``, built
with ``ITERATIONS`` = 4 and ``RING_NODE`` = 0 and placed once on the chip. The
seven SRAMs stand in a row along the north edge and the display path fills the
area below them. The streams enter on the west edge and the outputs leave on
the east edge.

Release 2.1 is a new layout of the RTL with the flush rule of the Rosella-DLS
specification (Block-row steps), closed at 1.30 GHz. It is run N6, which passed
sign-off with the configuration of each speed grade of ``clk_pix`` (Speed
grades), with SIGNOFF PASS and 28 checks passed at each. The earlier layouts are
release 2.0 (run N4) and release 2.0.1 (run N5), which is release 2.0's layout
with the hold ECO given a margin of 6 ps at SS and FF. The figures here are run
N6's, from its sign-off reports, its own checks and its view checks. The tables
read from the final layout are written by ``make records`` from run N6's final
database and included here as generated, and ``make check-records`` fails when
they no longer match the layout. Where a figure depends on the period of
``clk_pix``, both grades are given. Figures that rest on the SRAMs' abstract,
typical-only models are marked as estimates.

==========================  =========================  =========================
figure (run N6's sign-off)  1.188 GHz, 841.7 ps        1.30 GHz, 769.2 ps
==========================  =========================  =========================
setup slack, SS             +101.8 ps                  +29.3 ps
hold slack, SS, TT, FF      +22.7, +13.5, +6.0 ps      +22.7, +13.5, +6.0 ps
clock skew                  34.0 ps                    34.0 ps
clock-pin slew at TT        33.2 ps                    33.2 ps
static IR drop, worst rail  1.51% (estimate)           1.65% (estimate)
power at TT, workload       26.6 mW, 13.1 mW of it     29.0 mW, 14.3 mW of it
                            SRAM (estimate)            SRAM (estimate)
cells placed                41,902, 418 of them spare  41,902, 418 of them spare
==========================  =========================  =========================

Speed grades
------------

The same layout serves two speed grades of ``clk_pix``. The 1.188 GHz grade
carries a panel pair at 8K60. The 1.30 GHz grade is for the chip's faster part,
which drives a panel pair at up to 65 Hz with the CTA 8K blanking, 2,574 MHz of
pixels and a pixel-pair clock of 1.287 GHz. Each grade has its own sign-off
configuration, limits, design file and bench cases:

======================  ===================================  ========================================
file                    1.188 GHz, 841.7 ps                  1.30 GHz, 769.2 ps
======================  ===================================  ========================================
sign-off configuration  ``signoff/rosella_dls.toml``         ``signoff/rosella_dls_1300.toml``
specification's limits  ``signoff/rosella_dls.limits.toml``  ``signoff/rosella_dls_1300.limits.toml``
design file             ``design.json``                      ``design_1300.json``
bench cases             ``tests/cases``                      ``tests/cases_1300``
======================  ===================================  ========================================

Function, pins, outline, SRAMs, K = 4, latency in cycles and the port budgets in
picoseconds are the same in both grades. One set of constraint files serves
both, with the period of ``clk_pix`` as a variable of the functional mode. The
bench makes ``clk_pix`` from two whole half periods, so it runs at 842 ps and at
770 ps, and the cases of the faster grade place their ring events for 770 ps.
The limits of the two grades differ only in the period, in the SRAM power for
the IR analysis, which the faster grade scales by 1300/1188, and in the longest
crossing bound (0.75 ns against 0.8 ns). The constraints bound every crossing by
0.75 ns in both grades.

The integrator gets one hard block for both grades, with one pair of timing
models and the functional SDC view of the grade that the chip uses (Views).
Since the port budgets are the same in picoseconds, the level above keeps its
own side of every port as it is at 1.188 GHz, and the 72.5 ps by which the
faster period is shorter comes off the block's side. The limit on the port registers' offset from the mean
arrival, the shortest reset pulse and the latency in nanoseconds follow the
period (Clocks, Resets, Latency and lookahead).

Outline and pins
----------------

Coordinates are in um from the lower-left corner of the die, which is also the
origin of the LEF. The die and the core of the final layout are:

.. include:: generated/outline.rst

The west and east pins are on M4, the north pins on M5, and no pin is on the
south edge. The region of each group is the one that the floorplan gives
placement, and the positions are the lowest and highest pin centre along the
edge in the final layout. The table is generated by ``make records`` from run
N6's layout.

.. include:: generated/pins.rst

The floorplan script fixes the region of each group. Placement orders the pins
inside their region, so a pin can move within it from one layout to the next.
The east regions end 2 um below the 256x128, which stands in the north-east
corner, and the lookahead region ends 2 um below the SRAM row (see Macros).
``clk_pix`` enters over the SRAM channel nearest the middle of the north edge.

Macros
------

The seven SRAMs stand along the north edge in data-flow order, the 256x128 at
the east end. Each mirrored pair turns its pins toward a shared channel. Their
places in the final layout are:

.. include:: generated/macros.rst

Clocks
------

==========  =====================  ========  ==============
clock       functional             shift     uncertainty
                                             (setup, hold)
==========  =====================  ========  ==============
clk_pix     1.188 GHz or 1.30 GHz  100 MHz   25 ps, 8 ps
clk_ring    50 MHz                 100 MHz   400 ps, 8 ps
==========  =====================  ========  ==============

The tree's insertion delay runs from the clock pin of the block to the clock
pin of each register. It is read from the final layout with its SPEF and the
functional-mode constraints, one corner per tool session with only that
corner's Liberty loaded, and each pin's arrival is taken midway between its
early and its late path. The SRAM clock pins are counted apart from the
registers, since the tree clocks each SRAM ahead of its request registers. The
register means equal the mean arrivals of run N6's sign-off reports to 0.1 ps.
The table is generated by ``make records`` from run N6's layout, and the
arrivals are the same at both grades.

.. include:: generated/clock_arrival.rst

The port budgets count from the mean arrival at the registers, not from the
clock pin. The constraints take as reference the register whose arrival is
nearest the mean. The level above therefore treats each clock pin of the block
as a sink whose insertion delay is the register mean at that corner, and
balances its own tree to it. For example, a display-stream input may reach its
pin 380 ps after the edge reaches the block's registers, which at SS is 683.5 ps
after the edge at ``clk_pix`` (the mean of 303.5 ps plus 380 ps). The timing
models state the tree's latency on both clock pins as ``min_clock_tree_path``
and ``max_clock_tree_path``, and their port arcs include it.

By run N6's sign-off reports, the registers on port paths in the functional mode
lie within 17.0 ps of the mean arrival on ``clk_pix`` at SS, against sign-off's
limit of 5% of the period (42.1 ps at 1.188 GHz and 38.5 ps at 1.30 GHz), and
within 4.5 ps on ``clk_ring`` (limit 1 ns). The shift mode counts every
register against a limit of 0.5 ns, and there the widest is 17.4 ps from the
mean on ``clk_pix`` at SS. The clock-pin slew is at most 33.2 ps at TT (limit
60 ps).

The two clocks are asynchronous. The crossings inside the block pass a two-flop
synchronizer or the qualified snapshot and are bounded by 0.75 ns in both
grades, so the level above needs no phase relation between the clocks.

Resets
------

============  ========  ========================  ===========================================
reset         clock     shortest low pulse        acts until
============  ========  ========================  ===========================================
rst_pix_n     clk_pix   4 cycles (3.4 or 3.1 ns)  two ``clk_pix`` cycles after the pin rises
rst_ring_n    clk_ring  4 cycles (80 ns)          two ``clk_ring`` cycles after the pin rises
============  ========  ========================  ===========================================

* Both resets are active low and may be asserted and released asynchronously.
  Each passes a two-flop synchronizer in its own domain and then acts
  synchronously, because the ASAP7 scan flops have no asynchronous reset. Its
  clock must therefore run while it is low. The level above needs no reset
  synchronizer.
* Sign-off times each reset pin only by a bound of 0.75 ns to its synchronizer,
  with no port budget. The slack of that bound is listed under Port budgets.
* ``rst_pix_n`` alone clears both streams' counters, the step scheduler, the
  record queue and the display path's valids. Both streams are ignored, and
  ``front_valid`` and ``rear_valid`` stay low, until the first snapshot after
  the reset has been applied. The streams are then accepted from their next
  start of frame. The first display frame usually finds no record and is not
  processed, which sets the alignment flag, so software clears STATUS after a
  pixel-side reset. The ring registers keep their values.
* ``rst_ring_n`` alone returns the registers to their reset values and clears
  STATUS. While it acts, ``ring_out_valid`` is low and words on ``ring_in_*``
  are dropped. A word sampled in the first ring cycle after it ends is served.
  The reset values take effect at the next lookahead start of frame, and the
  pixel side keeps running.
* Both resets together give the power-up state once both have ended and the
  first snapshot has been applied. Both are applied again after a scan test.
* Both resets are held high during scan shift.

Port budgets
------------

The budgets are the specification's limits, the same in both speed grades. Each
input is timed with a ``BUFx2_ASAP7_75t_R`` driver and each output with a 5 fF
load, the clock pins included. The minimum of each budget is 0 ps, so an input
may change from the edge at the mean arrival on, and an output holds its value
until that point.

=============  =========  ==================
ports          clock      budget
=============  =========  ==================
la_*           clk_pix    input 380 ps
dp_*           clk_pix    input 380 ps
front_*        clk_pix    output 340 ps
rear_*         clk_pix    output 420 ps
ring_in_*      clk_ring   input 8 ns
ring_out_*     clk_ring   output 8 ns
=============  =========  ==================

The worst slack of each port group in the functional mode is read from the final
layout with its SPEF and the sign-off constraints of that mode, one corner per
session. The table is generated by ``make records`` from run N6's layout.

.. include:: generated/port_slack.rst

Every port path meets setup and hold at SS and FF, so the reader needs no hold
time on either stream beyond the budget's minimum of 0 ps. The reset pins have
no hold check, since they are asynchronous. No port path passes an SRAM, so
none of these figures is an estimate.

Power hookup
------------

The block takes VDD and VSS only at its M9 straps, which are its supply pins in
the LEF. Below them lie horizontal M8 straps, M7 stripes that join M6 to M8, M5
and M6 stripes, and M1 and M2 rails. The SRAM supply pins on M4 are joined by
the M5 stripes. The grid of the final layout is:

.. include:: generated/straps.rst

The static IR analysis assumed bumps of 16 um, those of each rail 50 um apart:
VDD at x 30, 80 and 130 on y 36 and 86, and VSS at x 55 and 105 on y 11, 61 and
111. Each bump feeds the M9 straps under it at its centre and 6 um to either
side, so the analysis held these 1.6 x 1.6 um points on M9 at the ideal supply:

======  ===============================  ======================================  ======
net     straps (x)                       points (y)                              count
======  ===============================  ======================================  ======
VDD     27.88, 81.88, 125.08, 135.88     30, 36, 42, 80, 86, 92                  24
VSS     57.08, 100.28, 111.08            5, 11, 17, 55, 61, 67, 105, 111, 117    27
======  ===============================  ======================================  ======

The level above must feed the straps at least at these points for the figures
below to hold.

======  =====  ==========================  ==========================
rail    limit  static drop, N6, 1.188 GHz  static drop, N6, 1.30 GHz
======  =====  ==========================  ==========================
VDD     2%     1.23% (8.6 mV)              1.35% (9.4 mV)
VSS     2%     1.51% (10.6 mV)             1.65% (11.5 mV)
======  =====  ==========================  ==========================

The drops are those of run N6's sign-off reports, relative to a 0.7 V supply.
The workload's power is 26.6 mW at 1.188 GHz and 29.0 mW at 1.30 GHz, of which
13.1 and 14.3 mW are SRAM power from the abstract models and the
specification's estimates per macro, so all these figures are estimates. The
drop rises with the power, since it is linear in the currents. At both grades
the worst VDD drop is at ``clkbuf_0_u_display_path.clk_delay[4]``
(80.676, 20.25) and the worst VSS drop at ``u_block_max.u_sram.u_macro``
(5.26, 101.328). The bump positions and points above are those of the sign-off
configuration, with which run N6's analysis was made. The 2% per rail is the
block's share, from the M9 straps down. The drops of the two levels add, so the
level above keeps its drop to the straps within the chip's budget less this
share.

Monitor keep-out
----------------

The keep-out is a 20 x 20 um square for the chip's process and thermal monitor,
centred near (0.3 W, 0.3 H) in the lower-left quadrant. It carries a placement
blockage and routing obstructions on M1 to M4, and the rows are cut at its
edges with a tap at each end. The display path is split around it. A path for
the monitor's signals leads from its lower edge straight down to the south edge
of the die, which carries no pins. The path carries a placement blockage and
obstructions on M1 to M3, and the rows are cut at its edges as well. In the
final layout they are:

.. include:: generated/keepout.rst

==========  ==========================================  ===========================
layers      block's use over the keep-out and the path  for the monitor
==========  ==========================================  ===========================
M1 to M3    none (no cell, wire or via)                 free in both
M4          none over the keep-out, crossing wires      free in the keep-out only
            over the path
M5          grid stripes, signal wires allowed          the stripes over the
                                                        keep-out as supply pins
M6, M7      grid stripes, signal wires allowed          not available
M8, M9      supply straps                               not available
==========  ==========================================  ===========================

The monitor's signals run on M3 through the path, which is vertical there. We
plan for 16 signals, each with a free track beside it, and the path leaves
about as many tracks again in reserve.

The monitor takes its supply from the block's grid. The M5 stripes that cross
the keep-out are VDD and VSS pins of the abstract over the square, and the
monitor's M4 rails join them with V4 vias:

.. include:: generated/monitor_supply.rst

The monitor may draw at most 1 mA from each rail, taken from all four stripes of
each net where they cross the M6 straps, with at least two V4 cuts a landing.
That adds about 4.5 mV to the block's own drop near the keep-out, by a
resistance calculation with the kit's sheet and via resistances. One stripe
tapped halfway between straps would add about 18 mV, over the 2% per rail that
the block is allowed, and sign-off's IR analysis does not include the monitor.

The abstract that ``make views`` writes obstructs M1 to M4 everywhere but over
the keep-out and, on M1 to M3, the path, and M5 to M9 over the whole outline but
for the supply pins over the keep-out. ``make check-views`` reads it back and
fails if any obstruction or pin shape of the block lies in the keep-out on M1 to
M4 or in the path on M1 to M3, if the path does not reach from the keep-out to
the die edge, or if a supply pin over the keep-out is covered. It also fails if
the block draws a shape there. ``make check-floorplan`` holds the path in the
placed design and in the final database, and fails on a wire across it.

Spare cells
-----------

Sets of spare cells stand on a grid over the rows for metal-only changes, each
with its inputs on its own tie cell and its outputs open. They are named
``spare_<set>_<cell>``. An unused spare is no part of the logic: its flop has no
clock and is on no scan chain. The table is generated by ``make records`` from
run N6's layout.

.. include:: generated/spares.rst

In releases 2.0 and 2.1 the spare sets are placed anew and all are free, since
release 1.2's change is part of the RTL. The layout revision (INFO 11:8, 2)
enters the read path from a TIELO or TIEHI cell of its own for each bit. A later
metal-only change moves a bit at 0 to 1 by a wire to a free spare inverter,
whose input sits on its set's TIELO net, and a bit at 1 to 0 by a wire to a
spare set's TIELO net.

Metal-only change of release 1.2
--------------------------------

Release 1.2 changes release 1.1's routed layout in metal alone (run E1,
``runs/eco1.rst``). Release 2.0 carries the same function in its RTL and has a
layout of its own, so this section describes release 1.2 alone. The patched
logic of STATUS 3:1, the alignment crossing and INFO 11:8 is mapped onto 73
spare cells of 14 sets, 11 of them flops, and 150 nets are routed again on M1 to
M4 while every other wire, via, cell and fill cell stays as released. V6 to M9
are unchanged, and no ECO wire enters the monitor path on M1 to M3 or the
keep-out on M1 to M4. The mapping of each function to its spare cell, set and
place is ``runs/eco1_mapping.csv``.

Each new flop is clocked from an ungated leaf of its clock, beside the
registers of that leaf, and joins the scan chain of that register. Chains 1 and
3 hold 475 flops and chain 15 (``clk_ring``) 126, and the shift simulation
passes through every chain of the ECO's netlist.

The spare cells left for a later change are 38 BUFx4f, 27 SDFHx1, 30 AO22x1,
55 NAND2x1, 66 NOR2x1, 54 INVx2 and 37 XOR2x1, and the 38 tie cells. The layout
revision's four bits each enter a NAND2 of the INFO read path as the TIELO net
of the gate's set (0) or a spare inverter's output (1). A later revision moves
a bit by a wire, to that set's TIELO or to a free spare inverter within 3.5 um of
the gates of bits 1 to 3 (``runs/eco1_revision.csv``).

Register ring
-------------

The block is one node of the chip's register ring. Each word passes from
``ring_in_*`` to ``ring_out_*`` through one register stage, one word per
``clk_ring`` cycle. A word whose ``ring_in_addr[7:4]`` equals ``RING_NODE`` is
served, and words for other nodes pass unchanged. The registers are listed in
the interface description (Registers).

``RING_NODE`` is a parameter of the RTL, so the node number is fixed in the hard
block. The hard block of run N6 is built with the default, 0. Another node
number needs a new synthesis and layout, for example
``make gds TOP_PARAMETERS="RING_NODE 5"``.

A write reaches ``ring_out`` one ring cycle after it is sampled, and its
snapshot is applied on the pixel side within 10 ring cycles after that. A pixel
reset that acts before the snapshot is applied delays it until within 10 ring
cycles after the reset ends. A frame uses the values of the last snapshot
applied before its lookahead start of frame. Software that changes several
registers for one frame therefore has the last write sampled at least 11 ring
cycles (220 ns at 50 MHz) before that frame's lookahead start of frame, and
where a pixel reset acts after the write, that start of frame comes at least
11 ring cycles after the reset ends.

Latency and lookahead
---------------------

The display path has a fixed latency of 17 cycles at any K and in both speed
grades, against the specification's limit of 20. A pair sampled at edge n of
``clk_pix`` drives ``front_*`` and ``rear_*`` from edge n+16 until edge n+17,
so its outputs appear 16 periods after the edge that sampled it, 13.5 ns at
1.188 GHz and 12.3 ns at 1.30 GHz. Run N6's sign-off bench measured 17 cycles
in all its runs and 2 pixels per cycle sustained, at 842 ps and at 770 ps.

The lookahead stream leads the display stream by 16(K+3) lines. Each lookahead
start of frame latches a frame record, whose age is the number of lookahead
lines started after that start of frame. A display start of frame takes the
oldest record aged between the lead less 4 and the lead plus 16 lines. Outside
that window it finds no record, the frame is not processed (its outputs stay
invalid), and the alignment flag is set. The lead is also the smallest frame
height.

===  ============  ======================  ======  ====================
K    lead (lines)  accepted age (lines)    SRAMs   built
===  ============  ======================  ======  ====================
3    96            92 to 112               6       no
4    112           108 to 128              7       hard block, N6
5    128           124 to 144              8       no
6    144           140 to 160              9       no
===  ============  ======================  ======  ====================

Only K = 4 is hardened. At K = 3, 5 and 6 the bench is run by ``make bench-k``
on copies of the top and the bench with ``ITERATIONS`` changed. Each run shows
three differing frames back to back with no blanking, followed by the lead's
worth of lookahead lines of a fourth frame. The RTL and bench of commit 71721e8
give:

===  ============  =======  ======  ================  ==============  ======
K    case          frame    cycles  latency (cycles)  pixels a cycle  result
===  ============  =======  ======  ================  ==============  ======
3    k3_workload   256x128  62,557  17                2.0000          pass
5    k5_workload   256x128  66,653  17                2.0000          pass
6    k6_workload   256x160  80,989  17                2.0000          pass
===  ============  =======  ======  ================  ==============  ======

The runs are RTL simulations, and no netlist at those K was simulated.

Scan
----

The block has full scan in 16 chains, stitched by location after placement.
Chains 0 to 14 run on ``clk_pix`` and chain 15 on ``clk_ring``. No chain
crosses a clock or ends on the first stage of a synchronizer. A scan flop
shifts from SI to its inverting output QN, so a chain of an odd number of flops
inverts the data.

===================  ==============  ===============  ============================
signal               functional      shift            use
===================  ==============  ===============  ============================
scan_en              0               1                scan enable of the flops and
                                                      test enable of the clock gates
test_mode            0               1                drives no logic
clk_pix, clk_ring    1.188 or        100 MHz each,    shift bench clocks both from
                     1.30 GHz,       in phase         one source
                     50 MHz
rst_pix_n,           low to reset    1
rst_ring_n
===================  ==============  ===============  ============================

Sign-off times the functional mode with both controls held at 0, and the shift
mode with ``test_mode`` held at 1 and ``scan_en`` left free, both clocks at
100 MHz. With ``scan_en`` free, the shift mode times the scan paths and the
functional paths at the shift period, and every register is clocked (see
Views). Capture with ``scan_en`` low is timed as the functional mode, since
``test_mode`` drives no logic. The scan ports have budgets set by the project,
counted from the mean arrival like the functional ports: 300 ps on
``scan_in[14:0]`` and ``scan_out[14:0]`` against ``clk_pix``, 3 ns on
``scan_in[15]`` and ``scan_out[15]`` against ``clk_ring``, and 200 ps on
``scan_en`` and ``test_mode`` against ``clk_pix``.

The table gives the chains of the final layout, with the first and last flop of
each and the positions of its pins (all on the north edge). It is generated by
``make records`` from run N6's layout.

.. include:: generated/scan_chains.rst

The longest chain (473 flops) shifts in 4.73 us at 100 MHz. Chain order and
pin positions change with each layout, so test patterns are generated from the
final netlist.

In run N6's own checks on the final netlist, the shift simulation moved all 16
chains for 1,010 cycles with no wrong bit, and the project's shift timing with
the enables free passed at SS (hold +22.7 ps) and FF (hold +6.0 ps). All 7,212
scan flops are on a chain, and the 38 spare flops are on none.

Known limits
------------

* A width change to less than half the previous width can make a flush step
  of the wider frame still meet a lookahead step of the narrower one, and a cut
  to less than about a sixteenth makes lookahead steps that carry the wider
  frame's rows overrun as well. The running step is then closed, STATUS bit 3
  is set with the flag, and the rest of that step's row is lost for the frame.
  Software keeps each new width above half the previous one and makes a larger
  reduction over several frames. The ``abandon`` run cuts 768 pixels to 256,
  which abandons a flush step, and 7,680 pixels to 256, whose lookahead steps
  overrun. It also cuts 512 pixels to 272 with every owed row's flush step due
  as a lookahead line 16j+12 ends, and that frame pair comes out exact with no
  event. The other runs use widths of 256 and 368 pixels.
* Alignment events that come within about four ring cycles of each other are
  merged by the toggle crossing, and STATUS shows them as one, with every cause
  among them in release 1.2. Software reads STATUS as "at least one event of
  each set cause since the last clear" and does not count events with it. A
  full-queue event never comes within 15 lookahead lines of a step overrun, so
  at 50 MHz the three causes never share one change of the crossing, and the
  bench merges two of them in one change and the third just before it.
* An event that waits behind an earlier change when a pixel reset begins is
  lost, and an event while a ring reset acts is dropped or set after the reset
  by whether the ring side's copy of the toggle is 0 or 1 (the same in release
  1.1). A four-state simulation that reads STATUS gives the alignment toggle a
  value at time 0, since it has no reset.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final,
hold-repaired database, and ``make check-views`` reads each one back with the
tool that consumes it. Each timing model comes from a session with its corner
alone loaded, under the functional-mode constraints and without the ports'
driving cells.

The GDS, LEF, netlist, SPEF and timing models serve both grades. A model holds
no clock period, so the models are written once, under the functional-mode
constraints with ``clk_pix`` at 769.2 ps. The functional mode has an SDC view
at the period of each grade.

=========================  ====================================  =====================
file                       content                               corner or mode
=========================  ====================================  =====================
rosella_dls.gds            layout                                all
rosella_dls.lef            abstract; M1 to M4 obstructed except  all
                           over the monitor keep-out, M5 to M9
                           obstructed
rosella_dls_ss.lib         timing model                          SS, 0.63 V, 100 C
rosella_dls_ff.lib         timing model                          FF, 0.77 V, 0 C
rosella_dls.v              final netlist, scan stitched,         all
                           without taps, decap and fill
rosella_dls.spef           parasitics from the platform's        SS and FF (and TT)
                           single set of RC rules
rosella_dls_func_1188.sdc  functional constraints as written     functional mode,
                           by the timer, reference pins filled   841.7 ps
rosella_dls_func_1300.sdc  functional constraints as written     functional mode,
                           by the timer, reference pins filled   769.2 ps
rosella_dls_shift.sdc      shift constraints as written by the   shift mode
                           timer, reference pins filled
=========================  ====================================  =====================

The platform has one set of extraction rules, so one SPEF serves both timing
corners. The SRAMs have a typical view only, which timing uses at SS and FF with
a 10% derate, so the block's internal paths through an SRAM are estimates. The
models have no arc on ``scan_en`` and ``test_mode``, because functional mode
holds both at 0, and they list ``VDD`` and ``VSS`` as plain pins. The written
SDCs carry the mean-arrival reference pins as names, so they can be read
without the sign-off tool that ``constraints/rosella_dls.sdc`` sources.

The shift-mode view holds ``test_mode`` at 1 and leaves ``scan_en`` free. Held
at 1, ``scan_en`` reaches the test enable of every clock gate, and OpenSTA with
the kit's ICG model then disables the gate's clock arcs but the falling one
(``report_disabled_edges`` gives ``constant SE=1``). No rising edge then reaches
the registers behind the gates, which is what the shift view of release 1.0 did
in OpenSTA: 6,906 clock pins without their edge and 13,347 unconstrained
endpoints. ``make check-views`` states the unclocked registers and the
unconstrained endpoints of each mode, and fails on any unclocked register and
on more than two unconstrained endpoints (the first stages of the reset
synchronizers, which sample a constant). The spare flops, whose clock is tied,
are counted apart. On run N6's layout it found 0 unclocked registers and those
two endpoints in the functional view of each grade and in the shift view, and
shift-mode hold of +22.7 ps at SS and +6.0 ps at FF. A level above that times
shift in OpenSTA reads the view as it is.

What these notes rest on
------------------------

The tables marked as generated are written by ``make records`` from the final
database of run N6, its SPEF, the kit's Liberty at SS, TT and FF, and the
sign-off constraints of the functional mode, one corner per tool session. The
other figures come from run N6's sign-off reports at both grades, its own
checks and its view checks. ``make release`` must rebuild that layout to
the sha256 in ``runs/layout_n6.sha256``. The
monitor's supply figures rest on a resistance calculation, not on an IR run with
the monitor's load. A layout at K other than 4 was not run.
