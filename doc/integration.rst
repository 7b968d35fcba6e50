Rosella-DLS integration notes
=============================

Rosella-DLS is delivered as one flat ASAP7 hard block, ``rosella_dls``, built
with ``ITERATIONS`` = 4 and ``RING_NODE`` = 0 and placed once on the chip. In
run R2 the die is 159.786 x 123.660 um around a core of 157.626 x 121.500 um.
The seven SRAMs stand in a row along the north edge and the display path fills
the area below them. The streams enter on the west edge and the outputs leave
on the east edge.

The block is signed off. Run R3 (commits 911212c and 1cbc368) gave SIGNOFF
PASS, and every project check passed on its layout; run R4, one clean
``make signoff`` of commit 5c46ef5, gave the same layout, byte for byte, and
the same figures. Its floorplan, placement
and pins are those of run R2 (commit 43d0286), to the byte, and it differs from
R2 from the clock tree on: balanced gated branches, port registers on leaf
buffers of their own, chains stitched again in clock-leaf order, fewer hold
buffers and an ECO by Vt swap. The figures of R3 that the level above needs
are in the next table. The other figures in these notes come from R2, and the
clock arrivals, port slacks, chain order and chain pins changed with R3's tree.
Figures that rest on the SRAMs' abstract, typical-only models are marked as
estimates.

=================================  ===================  =====================
figure                             runs R3 and R4       run R2
=================================  ===================  =====================
mean clock arrival, ``clk_pix``    317.1 ps SS,         301.1 ps SS,
                                   229.7 ps TT,         172.2 ps FF
                                   180.8 ps FF
mean clock arrival, ``clk_ring``   163.3 ps SS,         162.3 ps SS,
                                   92.2 ps FF           91.7 ps FF
port registers from the mean       17.0 ps              26.4 ps
clock skew                         39.3 ps              --
clock-pin slew at TT               47.4 ps              35.4 ps
setup slack, SS                    +63.9 ps             +99.3 ps
hold slack, SS, TT, FF             +12.2, +7.7, +3.9    -4.9 ps at FF
                                   ps
static IR drop, worst rail         1.53% (estimate)     1.52% (estimate)
power at TT, sign-off              27.3 mW, 13.1 mW     27.0 mW
                                   SRAM (estimate)
cells placed                       42,111               45,119
=================================  ===================  =====================

Outline and pins
----------------

Coordinates are in um from the lower-left corner of the die, which is also the
origin of the LEF. The west and east pins are on M4, the north pins on M5, and
no pin is on the south edge. Each signal pin is 24 nm wide and 84 nm deep.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - region of the group
     - positions in R2
   * - ``la_*``
     - 75
     - west
     - M4
     - y 61.830 to 78.580
     - y 61.836 to 68.940
   * - ``dp_*``
     - 75
     - west
     - M4
     - y 2.000 to 61.830
     - y 17.196 to 52.332
   * - ``front_*``
     - 75
     - east
     - M4
     - y 2.000 to 36.544
     - y 10.092 to 36.396
   * - ``rear_*``
     - 27
     - east
     - M4
     - y 2.000 to 36.544
     - y 30.540 to 36.492
   * - ``clk_pix``
     - 1
     - north
     - M5
     - x 59.880 to 61.880
     - x 61.836
   * - ``clk_ring``
     - 1
     - north
     - M5
     - x 4.000 to 155.786
     - x 20.652
   * - ``rst_ring_n``, ``rst_pix_n``
     - 2
     - north
     - M5
     - x 4.000 to 155.786
     - x 17.196, x 80.460
   * - ``ring_in_*``
     - 27
     - north
     - M5
     - x 4.000 to 155.786
     - x 20.556 to 33.516
   * - ``ring_out_*``
     - 27
     - north
     - M5
     - x 4.000 to 155.786
     - x 19.692 to 35.340
   * - ``scan_in``, ``scan_out``
     - 32
     - north
     - M5
     - x 4.000 to 155.786
     - x 4.812 to 139.884 (see Scan)
   * - ``scan_en``, ``test_mode``
     - 2
     - north
     - M5
     - x 4.000 to 155.786
     - x 155.724, x 155.628

The floorplan script fixes the region of each group. Placement orders the pins
inside their region, so a pin can move within it from one layout to the next.
The east regions end 2 um below the 256x128, which stands in the north-east
corner from y 38.544 up, and the lookahead region ends 2 um below the SRAM row.
``clk_pix`` enters over the SRAM channel nearest the middle of the north edge.

Clocks
------

==========  ==========  ========  ==============  ==============  =====================  =====================
clock       functional  shift     uncertainty     mean arrival,   register arrivals,     register arrivals,
                                  (setup, hold)   SS and FF (R2)  SS (R2)                FF (R2)
==========  ==========  ========  ==============  ==============  =====================  =====================
clk_pix     1.188 GHz   100 MHz   25 ps, 8 ps     301.1, 172.2    266.7 to 329.8 ps      152.9 to 195.3 ps
clk_ring    50 MHz      100 MHz   400 ps, 8 ps    162.3, 91.7     159.5 to 173.1 ps      89.5 to 100.0 ps
==========  ==========  ========  ==============  ==============  =====================  =====================

The arrivals are the tree's insertion delay from the clock pin to the clock
pins of the registers (7,072 on ``clk_pix``, 123 on ``clk_ring``), each taken
midway between its early and late path. The means come from R2's sign-off
timing. The ranges come from a read of R2's final database with its SPEF and
the functional constraints, one corner per session, which gave the same means.

The port budgets count from the mean arrival at the registers, not from the
clock pin. The constraints take as reference the register whose arrival is
nearest the mean. The level above therefore treats each clock pin of the block
as a sink whose insertion delay is the mean arrival at that corner. For example,
a display-stream input may reach its pin 380 ps after the edge reaches the
block's registers, which at SS in R2 is 681 ps after the edge at ``clk_pix``.
The timing models state the tree's latency on both clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path``, and their port arcs
include it.

In R2 the registers on port paths lie within 26.4 ps of the mean arrival,
against sign-off's limit of 5% of the period (42.1 ps). The clock-pin slew is
at most 35.4 ps at TT (limit 60 ps).

The two clocks are asynchronous. The crossings inside the block pass a two-flop
synchronizer or the qualified snapshot and are bounded by 0.8 ns, so the level
above needs no phase relation between the clocks.

Resets
------

============  ========  =====================  ===========================================
reset         clock     shortest low pulse     acts until
============  ========  =====================  ===========================================
rst_pix_n     clk_pix   4 cycles (3.4 ns)      two ``clk_pix`` cycles after the pin rises
rst_ring_n    clk_ring  4 cycles (80 ns)       two ``clk_ring`` cycles after the pin rises
============  ========  =====================  ===========================================

* Both resets are active low and may be asserted and released asynchronously.
  Each passes a two-flop synchronizer in its own domain and then acts
  synchronously, because the ASAP7 scan flops have no asynchronous reset. Its
  clock must therefore run while it is low. The level above needs no reset
  synchronizer.
* Sign-off times each reset pin only by a bound of 0.8 ns to its synchronizer,
  with no port budget (R2 slack +650 ps at SS).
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

The budgets are the specification's limits. Each input is timed with a
``BUFx2_ASAP7_75t_R`` driver and each output with a 5 fF load, the clock pins
included. The minimum of each budget is 0 ps, so an input may change from the
edge at the mean arrival on, and an output holds its value until that point.

=============  =========  ==================  ==================  ==================
ports          clock      budget              worst setup slack,  worst hold slack,
                                              SS (R2)             FF (R2)
=============  =========  ==================  ==================  ==================
la_*           clk_pix    input 380 ps        +201.6 ps           +10.6 ps
dp_*           clk_pix    input 380 ps        +180.6 ps           -4.9 ps
front_*        clk_pix    output 340 ps       +239.5 ps           +28.9 ps
rear_*         clk_pix    output 420 ps       +159.8 ps           +73.5 ps
ring_in_*      clk_ring   input 8 ns          +11.04 ns           +11.4 ps
ring_out_*     clk_ring   output 8 ns         +11.39 ns           +48.6 ps
=============  =========  ==================  ==================  ==================

The slacks come from R2's functional-mode sign-off timing. The ``dp_*`` hold
miss covers seven ``dp_data`` inputs (the worst is ``dp_data[32]``), so on R2
the reader must hold the display stream 4.9 ps past the edge at FF. No port
path passes an SRAM, so none of these figures is an estimate.

Power hookup
------------

The block takes VDD and VSS only at its M9 straps, which are its supply pins in
the LEF. Each net has 15 vertical straps, 1.6 um wide, on a pitch of 10.8 um
over the full core height. Below them lie horizontal M8 straps on the same
pitch, M7 stripes that join M6 to M8, M5 and M6 stripes on a pitch of 5.4 um,
and M1 and M2 rails. The SRAM supply pins on M4 are joined by the M5 stripes.

======  =====================================  =================
net     strap centres                          strap extent
======  =====================================  =================
VDD     x = 6.28 + 10.8 k, k = 0 to 14         y 1.071 to 122.589
VSS     x = 3.08 + 10.8 k, k = 0 to 14         y 1.071 to 122.680
======  =====================================  =================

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

======  ======================  ==============================
rail    limit                   static drop (R2, estimate)
======  ======================  ==============================
VDD     2%                      1.20% (8.4 mV)
VSS     2%                      1.52% (10.7 mV)
======  ======================  ==============================

Sign-off computed the drop at TT (0.7 V) with the workload's power of 27.0 mW,
of which 13.1 mW is SRAM power from the abstract models and the specification's
estimates per macro, so both figures are estimates. The 2% per rail is the
block's share, from the M9 straps down. The drops of the two levels add, so the
level above keeps its drop to the straps within the chip's budget less this
share.

Monitor keep-out
----------------

The keep-out is a 20 x 20 um square for the chip's process and thermal monitor,
centred near (0.3 W, 0.3 H) in the lower-left quadrant. In R2 it spans
(38.394, 27.675) to (58.394, 47.675). It carries a placement blockage and
routing obstructions on M1 to M4, and the rows are cut at its edges with a tap
at each end. The display path is split around it.

==========  ========================================  ====================
layers      block's use over the keep-out in R2       for the monitor
==========  ========================================  ====================
M1 to M4    none (no cell, wire or via)               free
M5, M6      grid stripes, signal wires (6 on M5,      not available
            31 on M6)
M7          grid stripes, signals allowed             not available
M8, M9      supply straps                             not available
==========  ========================================  ====================

The monitor and its wiring stay on M1 to M4 inside the square. The block's cells
and wires fill M1 to M4 up to the square's edges and the block reserves no route
out of it, so the monitor's connections to the chip are not provided for.

The abstract that ``make views`` writes obstructs M1 to M4 everywhere but over
the keep-out, and M5 to M9 over the whole outline. ``make check-views`` fails
if any M1 to M4 obstruction or pin shape of the abstract overlaps the keep-out,
or if the block draws a shape there.

Register ring
-------------

The block is one node of the chip's register ring. Each word passes from
``ring_in_*`` to ``ring_out_*`` through one register stage, one word per
``clk_ring`` cycle. A word whose ``ring_in_addr[7:4]`` equals ``RING_NODE`` is
served, and words for other nodes pass unchanged. The registers are listed in
the interface description (Registers).

``RING_NODE`` is a parameter of the RTL, so the node number is fixed in the hard
block. R2 is built with the default, 0. Another node number needs a new
synthesis and layout, for example ``make gds TOP_PARAMETERS="RING_NODE 5"``.

A write reaches ``ring_out`` one ring cycle after it is sampled, and its
snapshot is applied on the pixel side within 10 ring cycles after that. A frame
uses the values of the last snapshot applied before its lookahead start of
frame. Software that changes several registers for one frame therefore has the
last write sampled at least 11 ring cycles (220 ns at 50 MHz) before that
frame's lookahead start of frame.

Latency and lookahead
---------------------

The display path has a fixed latency of 17 cycles at any K, against the
specification's limit of 20. A pair sampled at edge n of ``clk_pix`` drives
``front_*`` and ``rear_*`` from edge n+16 until edge n+17. R2's sign-off bench
measured 17 cycles in all its runs and 2 pixels per cycle sustained.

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
4    112           108 to 128              7       hard block, R2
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
clk_pix, clk_ring    1.188 GHz,      100 MHz each,    shift bench clocks both from
                     50 MHz          in phase         one source
rst_pix_n,           low to reset    1
rst_ring_n
===================  ==============  ===============  ============================

Sign-off times the functional mode and the shift mode with both controls held
at 1. Capture with ``scan_en`` low is timed as the functional mode, since
``test_mode`` drives no logic. The scan ports have budgets set by the project,
counted from the mean arrival like the functional ports: 300 ps on
``scan_in[14:0]`` and ``scan_out[14:0]`` against ``clk_pix``, 3 ns on
``scan_in[15]`` and ``scan_out[15]`` against ``clk_ring``, and 200 ps on
``scan_en`` and ``test_mode`` against ``clk_pix``.

=====  ========  =====  =======  ============  =============
chain  clock     flops  inverts  scan_in (x)   scan_out (x)
=====  ========  =====  =======  ============  =============
0      clk_pix   471    yes      4.812         17.004
1      clk_pix   471    yes      18.540        24.876
2      clk_pix   472    no       33.804        44.268
3      clk_pix   471    yes      49.932        58.380
4      clk_pix   472    no       57.420        59.724
5      clk_pix   471    yes      62.412        64.332
6      clk_pix   472    no       65.676        93.900
7      clk_pix   471    yes      80.748        93.228
8      clk_pix   472    no       90.924        96.684
9      clk_pix   471    yes      98.892        103.788
10     clk_pix   472    no       104.844       108.396
11     clk_pix   471    yes      108.108       110.508
12     clk_pix   472    no       117.132       130.956
13     clk_pix   471    yes      133.836       134.988
14     clk_pix   472    no       138.060       139.884
15     clk_ring  123    yes      17.772        28.812
=====  ========  =====  =======  ============  =============

The chains of R2 hold all 7,195 flops. The longest takes 472 shift cycles,
4.72 us at 100 MHz. Chain order and pin positions change with each layout, so
test patterns are generated from the final netlist.

On R3's final netlist the shift simulation moved all 16 chains for 1,008 cycles
with no wrong bit, and the project's shift timing with the enables free passed
at SS (hold +12.2 ps) and FF (hold +3.9 ps). R3 stitches each chain in the
order of the clock tree's leaves, so its chain order and end positions differ
from R2's table above; the lengths are the same.

Known limits
------------

* A width change to less than about half the previous width can make a flush
  step of the wider frame still meet a lookahead step of the narrower one. The
  lookahead step then abandons the flush step and sets the alignment flag, and
  the rows of that step are lost for the frame. Software keeps each new width
  above half the previous one and makes a larger reduction over several frames. The bench runs use widths of
  256 and 368 pixels only, so no reduction below half has been run.
* Alignment events that come within about three ring cycles of each other are
  merged by the toggle crossing, and STATUS shows them as one. A clearing write
  and a new event in the same ring cycle leave the flag set. Software reads
  STATUS as "at least one event since the last clear" and does not count
  events with it.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final,
hold-repaired database, and ``make check-views`` reads each one back with the
tool that consumes it. Each timing model comes from a session with its corner
alone loaded, under the functional-mode constraints and without the ports'
driving cells.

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
rosella_dls_func.sdc       functional constraints as written     functional mode
                           by the timer, reference pins filled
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

Read in OpenSTA, ``rosella_dls_shift.sdc`` times less than it seems to. It
holds ``scan_en`` and ``test_mode`` at 1, and an ICG whose test enable is held
at 1 passes no clock edge in OpenSTA, so the registers behind clock gates get
no clock there: a probe with ``sta`` on run R4's views at FF left 13,345
endpoints unconstrained in shift mode and 3 in functional mode. The shift-mode
figures of ``make check-views`` (hold +33.4 ps at SS, +11.7 ps at FF) therefore
cover the free-running registers alone, and the view's port budgets name
reference registers picked from that set. Sign-off's shift mode, which times
every register (hold +12.2 ps at SS, +3.9 ps at FF), and
``make check-shift-timing``, which leaves both enables free and finds no
unclocked scan flop, are the shift timing of record. A level above that times
shift in OpenSTA should leave the enables free in the same way.

What these notes rest on
------------------------

We took the figures from R2's sign-off report, the log of the project's checks
on its layout, its final DEF and its floorplan log. Two reads of R2's final database were made for
these notes: the register clock arrivals with the SPEF and the functional
constraints at SS and at FF, one corner per session, and an abstract written
with the command that ``make views`` uses. The full set of views and the hold
ECO ran in runs R3 and R4, whose figures head these notes; a layout at K other
than 4 was not run.
