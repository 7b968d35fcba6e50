Release 2.0 and 2.0.1, runs N1 to N5, R10 and R11
==================================================

Release 2.0 is a new layout of the RTL with release 1.2's metal-only change
folded in, closed at the 1.30 GHz speed grade (clk_pix 769.2 ps) at SS, 0.63 V,
100 C and signed off at 1.30 GHz and at 1.188 GHz (841.7 ps). The flow closes
the layout at 769.2 ps (``constraints/flow.sdc``); the sign-off configuration of
each grade sets the functional mode's period (``signoff/rosella_dls_1300.toml``,
``signoff/rosella_dls.toml``). Runs N1 to N3 were judged at global route in the
functional mode at 769.2 ps, with scan flops, clock gates, OCV and uncertainty
in, by ``make judge`` (``scripts/judge_stage.tcl``): a timing session of the
global-route database with the sign-off mode's constraints at the grade's
period and propagated clocks (worst setup at SS, worst hold at FF).

Fold and grade
--------------

Release 1.2's RTL, model and constraint patches were applied to ``rtl/``,
``model/`` and ``constraints/``, and the bench is the locked copy of release
1.2's. The locked bench's default case folder is release 1.2's build copy, so
every bench run names ``+cases`` and ``+layout_revision=2``. The model's ring
cycle, ready delay and margins follow the bench's pixel period (24 and 26 pixel
cycles a ring cycle at 842 and 770 ps), and ``make cases`` writes
``tests/cases`` for 842 ps and ``tests/cases_1300`` for 770 ps. On the folded
RTL, signoff's function checks pass at both grades: bench 16 of 16, coverage
99.6% of lines and 99.5% of branches, mutants 26 of 30 and 14 of 20 (commit
e68bcfc).

INFO 11:8 reads 2. Each revision bit is an ASAP7 tie cell in
``rtl/dls_layout_revision.sv`` that drives one gate of the read path, so a later
metal-only change can move a bit by one wire to the nearest spare set's TIELO or
a spare inverter's output.

Every crossing and asynchronous input keeps a bound of 750 ps, below one
pixel-pair period at either grade. The held alignment causes are listed as a
qualified crossing by their RTL names in both configurations.

RTL changes
-----------

==================================================  ===============================  ====================================================
path (run where it led)                             before                           change
==================================================  ===============================  ====================================================
``left_edge_2`` to ``neighbour_6``, iteration       459.3 ps, 15 cells (synthesis);  edge replicated as the window shifts, the right edge
stage 3 (E1: -34.5 ps at 769.2 ps)                  +29.7 ps in N1                   by holding the right register group (commit e3439bf)
``u_la_input`` to ``slot_record``, record queue     +13.3 ps in N2                   write slot chosen from registered state only
(N2)                                                                                 (commit 8da946c)
``level_1`` to ``level_2``, block maximum (N2)      +22.8 ps in N2                   three compares side by side (``largest3``)
``lower_pick`` to ``right_maximum``, column         +23.1 ps in N2                   fields compared as read, picks choose among the
select (N2)                                                                          results (commit 8da946c)
==================================================  ===============================  ====================================================

No register, stage or clock gate was added, latency stays 17 cycles and the
token spacing is unchanged. Each new assumption has an assertion, seen to fail
once on a broken copy; the record queue's change was also proved equal to the
old queue by an equivalence check of its 155 registers and outputs.

Runs at global route
--------------------

===  ===========================  ==================  ===================  =============  ==========  ========
run  RTL and flow                 setup SS (ps)       hold FF (ps)         hold buffers   cells       idle
===  ===========================  ==================  ===================  =============  ==========  ========
N1   folded RTL                   +27.8               +9.6                 1,259 + 1,409  43,591      --
N2   N1 with the window change    +13.3               +9.1                 791 + 977      41,376      10.35%
N2T  N2's placement, new tree     +11.5               +9.2                 714 + 976      41,337      10.52% (1.188)
N3   N2 with the second RTL pass  +17.8               +10.0                912 + 803      41,484      --
     and the new tree
===  ===========================  ==================  ===================  =============  ==========  ========

Hold buffers are those of the tree stage's and the global-route stage's hold
repair; run R6 had 927 and 1,163. Idle is the share of full load from ``make
check-power`` at 1.30 GHz on the global-route database (parasitics estimated
from placement); N2T's figure is at 1.188 GHz, where N2 read 10.38%. In N1 the
worst paths were the old window path and the division lanes; in N2 the record
queue, block maximum and column select; in N2T the record queue again; in N3
the division lane's ``seed10`` to ``estimate_sum11`` (+17.8 ps) and the step
scheduler (+28.9 ps).

Clock tree
----------

The tree balances each clock gate's branch, and the free flops of each leaf, to
the arrival that nine in ten of the flops reach at FF, where hold is decided.
In N2 the window gate of iteration stage 3 (``u_previous_gate``, the gate of
``left_edge_2``) ended 18 ps after that target at the end of the tree stage,
although the balance had left every point within 10 ps: the SRAM clock gates
and the port registers' leaf buffers, hung on the tree after the balance, loaded
its level-2 nets with their long wires. The tree now takes those clocks through
a tap buffer at the chosen net's driver and balances the gated branches a
second time with every load in place (N2T). On N2's placement the second pass
then needed 28 delay buffers, against 117 without the taps.

The plan's targets are a global skew of 40 ps and a local bound of 15 ps
(launch against capture inside one unit). The tree reports the spread of its
balance points' mean arrivals, which is the bound without the derates:

====  ========================  ========================
run   widest unit, SS / FF      block, SS / FF
====  ========================  ========================
N2T   25.0 / 13.2 ps            36.3 / 13.9 ps
N3    25.0 / 11.1 ps            33.7 / 11.1 ps
====  ========================  ========================

The global target is met at both corners and the local bound at FF; at SS the
widest unit spreads 25 ps, since the balance is made at FF and the branches'
delays scale differently from FF to SS. Timing counts a further 10% of the
clock latency that launch and capture do not share as derate (about 30 ps on
paths between a gated and a free branch, which part at the clock root).

Run N3, routed
--------------

Run N3 (commit e68bcfc, ``make gds THREADS=8`` in a build folder of its own)
routed clean and read +57.2 ps of setup at SS at 769.2 ps in the flow's final
report, against +17.8 ps at global route. Its hold ECO swapped 70 inverters
on the stream inputs' paths to their RVT twins. ``signoff run
signoff/rosella_dls_1300.toml`` on its layout passed 27 checks and failed one::

    FAIL  clocks       14 of 16 items passed, 394 s
            fail slew/func/TT: 67.268 ps (at most 60), u_display_path.pixel3[1]$_DFF_P_/CLK; 14 of 7212 pins over
    SIGNOFF FAIL rosella_dls_1300 (not signed off): 27 passed; failed: clocks

=====================================  ==========  ==========
figure (sign-off, 1.30 GHz)            run E1      run N3
=====================================  ==========  ==========
setup slack at SS, 769.2 ps            -34.5 ps    +57.2 ps
hold slack at SS, TT, FF               --          +20.0, +11.2, +0.6 ps
clock skew                             63.9 ps     41.6 ps
port_skew figure (shift mode)          --          24.9 ps
clock latency                          --          291 ps
clock-pin slew at TT                   48.1 ps     67.3 ps
static IR drop                         1.51% (*)   1.72%
total power                            26.4 mW (*) 29.4 mW
wire length                            194,690 um  202,517 um
=====================================  ==========  ==========

(*) at 1.188 GHz. Run E1's setup at 769.2 ps is from its worst path timed at
that period (runs/release_r9.txt).

Cells by kind (``scripts/cell_kinds.tcl``):

================================  ========  ========
kind                              run E1    run N3
================================  ========  ========
flops                             7,195     7,212
clock gates                       148       149
clock buffers                     1,131     1,241
hold buffers                      2,090     1,715
other buffers and inverters       8,638     8,406
logic                             22,200    22,338
tie cells                         0         5
spare cells                       418       418
================================  ========  ========

The 14 pins over the slew limit all hang on one leaf net of the display
path's ``pixel3`` registers, whose buffer the tree builder had placed at
(58.5, 31.9) um while its 16 flops lie between x = 18.8 and 28.2 um, 37.5 um
from their centre. The builder places leaf buffers at points of its tree: in
N3 fifteen leaf buffers stood 31 to 42 um from their sinks. N3 is therefore
not released. The tree now moves a leaf buffer that lies more than 10 um from
the centre of its sinks there before balancing (commit 366a1cf), and run N4
builds the layout with it.

Run N4, the layout of release 2.0
---------------------------------

Run N4 is ``make gds THREADS=8`` of commit 366a1cf in a build folder of its
own. Its synthesized netlist is run N3's (sha256 25a3ebd6…), and the tree moved
102 leaf buffers to their sinks. At global route it read +16.5 ps of setup at
SS at 769.2 ps (``make judge``) and a worst clock-pin slew of 52.3 ps at TT,
where N3's database read 68.5 ps. Idle power at global route rose from 11.77%
(N3) to 11.88% of full load at 1.30 GHz, with 150 and 20 delay buffers in the
tree's two passes. The layout is held by ``runs/layout_n4.sha256``.

``signoff run signoff/rosella_dls_1300.toml --record`` on its layout::

    SIGNOFF PASS rosella_dls_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tree reported its balance points within 23.7 ps in the widest unit and
32.0 ps over the block at SS, and within 10.8 and 11.4 ps at FF.

=====================================  ==============  ==============  ==============
figure (sign-off)                      run E1          run N3          run N4
=====================================  ==============  ==============  ==============
setup slack at SS, 769.2 ps            -34.5 ps        +57.2 ps        +56.6 ps
hold slack at SS, TT, FF, both modes   --              +20.0, +11.2,   +11.5, +6.3,
                                                       +0.6 ps         +0.8 ps
clock skew                             63.9 ps         41.6 ps         44.5 ps
port_skew figure (shift mode)          --              24.9 ps         23.5 ps
clock latency                          --              291 ps          289 ps
clock-pin slew at TT                   48.1 ps         67.3 ps         36.7 ps
static IR drop                         1.51% (*)       1.72%           1.74%
total power at 1.30 GHz                26.4 mW (*)     29.4 mW         29.4 mW
wire length                            194,690 um      202,517 um      202,738 um
clock buffers                          1,131           1,241           1,246
hold buffers                           2,090           1,715           1,844
=====================================  ==============  ==============  ==============

(*) at 1.188 GHz.

``make own-checks`` on run N4's layout gave standard-cell power at TT from the
bench's activity on the final netlist:

=======  ==========  =========  =========  ===========  =========  ============
grade    clk_pix     full (mW)  idle (mW)  partial (mW) idle       partial
=======  ==========  =========  =========  ===========  =========  ============
1.188    841.7 ps    16.2360    2.1003     9.2846       12.94%     57.18%
1.30     769.2 ps    17.7501    2.2913     10.1483      12.91%     57.17%
=======  ==========  =========  =========  ===========  =========  ============

Idle power is within the specification's 15% and above release 1.1's 12.14%:
the tree's second pass, the taps and the moved leaf buffers cost about 1.5
points at global route against run N2 (10.35%).

INFO 11:8's tie cells and the nearest source of the other level of each bit
are in ``runs/revision_bits_n4.csv`` (6.0 to 7.0 um).

Release bars on run N4
----------------------

On run N4's build folder with commit 5560a50 checked out, ``make check-layout
check-layout-fails`` matched ``runs/layout_n4.sha256`` and failed on a moved
cell, ``make check-records check-records-fails`` matched doc/generated and
failed on a changed figure, and ``signoff run signoff/rosella_dls_1300.toml
--release`` gave::

    SIGNOFF PASS rosella_dls_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.188 GHz configuration was not run with ``--release`` on N4 there; the
release run R10 ran both.

Release run R10: release 2.0
----------------------------

Run R10 is ``make release THREADS=8`` in a fresh clone of commit ee91503, with
an empty build folder and an empty HOME (``runs/release_r10.txt``). For part
of its time run N5 (below) ran beside it. It exited 0 after 10,100 s, with
detailed routing 3,703 s of it.

* ``make check-layout``: ``1_synth.v`` and ``9_final.def`` equal run N4's by
  sha256 (25a3ebd6…, 3281b9a5…, ``runs/layout_n4.sha256``), and the check
  failed on a moved cell.
* ``signoff run --release`` of both configurations::

      SIGNOFF PASS rosella_dls_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS rosella_dls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* The own checks at both grades passed, each failing on its bad input: idle
  12.94% and 12.91% of full load, partial 57.18% and 57.17%, operand hold in
  13 units, gating, four-state, scan shift, shift timing at SS and FF,
  floorplan with keep-out and monitor path.
* The views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each
  grade's functional mode and of the shift mode) passed ``make check-views``,
  with its 11 bad inputs failing. ``make check-records`` matched the 10
  fragments of doc/generated and failed on a changed figure. ``make
  worst-paths`` wrote 8 tables from 11 sessions, equal to
  ``runs/worst_paths_n4.rst`` but for the sign-off folder named.

Release 2.0 is commit ee91503 with run R10.

Run N5: hold margin by the ECO stage
------------------------------------

Run N4's hold at FF was +0.8 ps at sign-off, on the scan input of
``u_upsampler.landing_below[2]``, which a flop of division lane 1 drives
directly (launch 156.8 ps, capture 187.0 ps at FF). The flow's hold ECO
(``flow/eco.tcl``) had swapped inverters to RVT where a path was within 5 ps,
but added buffers only below 0 ps, and a flop or a logic gate has no slower
twin, so five endpoints stayed below 6 ps. A chip that times the block flat,
with its own wires beside the block's, may read short paths inside the block
shorter than the block's own sign-off does, so the block keeps a margin.

Commit 2169d89 gives the ECO a margin of 6 ps at SS and FF for the swaps and
for the buffers alike: after the swaps, any endpoint below the margin gets
``repair_timing -hold`` on the routed database, with the new cells placed in
the gaps of the taken-out fill and every routed cell held. That branch had
never run. Its first attempt stopped in ``filler_placement`` with DPL-0050
(no fill for the RVT implant), since the swaps bring RVT cells and the fill
list held LVT and SLVT only; the fill list now holds every flavour that the
database has.

Run N5 is that ECO on run N4's routed database (``make gds THREADS=8`` in a
build folder of its own, the stages up to ``8_routed`` copied from run N4's,
equal by their stamps). It swapped 27 inverters to RVT (N4: 7) and added 4
hold buffers; detailed routing reworked the die in 3,601 s (under the load of
a second run) and ended at 0 markers. Setup at SS stayed at +56.4 ps at
769.2 ps. The layout is held by ``runs/layout_n5.sha256`` (netlist 25a3ebd6…,
as N4; DEF 3da8908f…).

``signoff run --record`` of both configurations on run N5::

    SIGNOFF PASS rosella_dls_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rosella_dls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ============================  ============================
hold slack at sign-off, both modes    run N4                        run N5
====================================  ============================  ============================
SS                                    +11.5 ps (``rear11[7]`` to    +21.8 ps (``code_a[1]`` to
                                      ``landing_below[2]``, SI)     ``sol[14]``, SI)
TT                                    +6.3 ps (the same)            +14.9 ps (``newer_row[33]``
                                                                    to ``valid_7``, SI)
FF                                    +0.8 ps (the same)            +6.0 ps (iteration stage 1's
                                                                    SRAM write data, ``wd_in[14]``)
====================================  ============================  ============================

The flow's own final report (``9_final``), which keeps the flow's 20 ps of
extra hold on the stream inputs, read -1.9 ps at FF on N5 and -1.2 ps on N4;
sign-off times those inputs by the specification's budgets. The reworked
routing moved the clock arrivals by at most 0.4 ps and the port slacks by at
most 0.5 ps (``doc/generated``). The ECO's fill put 52 RVT fill and decap cells
beside the swapped inverters; the flow's netlist ``9_final.v`` lists them,
while the netlists of the own checks and of the views leave them out, as they
do the LVT fill. Sign-off's equivalence, LVS and gate-level runs passed on it.

Release run R11: release 2.0.1
------------------------------

Run R11 is ``make release THREADS=8`` in a fresh clone of commit 2169d89, with
an empty build folder and an empty HOME (``runs/release_r11.txt``). It exited
0 after 12,585 s; detailed routing took 3,910 s and the hold ECO 2,903 s.

* ``make check-layout``: ``1_synth.v`` and ``9_final.def`` equal run N5's by
  sha256 (25a3ebd6…, 3da8908f…, ``runs/layout_n5.sha256``), and the check
  failed on a moved cell.
* ``signoff run --release`` of both configurations::

      SIGNOFF PASS rosella_dls_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS rosella_dls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* The own checks at both grades, the views with their 11 bad inputs, ``make
  check-records`` against doc/generated and ``make worst-paths`` passed, each
  failing on its bad input. ``runs/worst_paths_n5.rst`` is the run's worst-path
  tables.

Release 2.0.1 is commit 2169d89 with run R11.

Before and after, against run E1
--------------------------------

Run E1 is release 1.2's layout (release 1.1's run R6 with the metal-only ECO);
N4 is release 2.0's layout and N5 release 2.0.1's. Sign-off figures are from
``signoff run`` of each configuration; power, gating and idle figures from
``make own-checks``; cells from ``scripts/cell_kinds.tcl``.

=========================================  ==================  ==================  ==================
figure                                     run E1              run N4 (2.0)        run N5 (2.0.1)
=========================================  ==================  ==================  ==================
setup slack at SS, 841.7 ps                +38.0 ps            +129.1 ps           +128.9 ps
setup slack at SS, 769.2 ps                -34.5 ps (*)        +56.6 ps            +56.4 ps
hold slack at SS, both modes               +15.1 ps            +11.5 ps            +21.8 ps
hold slack at TT, both modes               +10.4 ps            +6.3 ps             +14.9 ps
hold slack at FF, both modes               +5.4 ps             +0.8 ps             +6.0 ps
clock skew                                 63.9 ps             44.5 ps             44.7 ps
port-register skew, clk_pix, func, SS      20.6 ps             13.9 ps             14.1 ps
port-register skew, shift mode, SS         40.1 ps             23.5 ps             23.7 ps
insertion delay, clk_pix registers, SS     282.7 ps            289.5 ps            289.5 ps
clock-pin slew at TT                       48.1 ps             36.7 ps             36.7 ps
flops                                      7,195 (**)          7,212               7,212
clock gates                                148 (**)            149                 149
clock buffers                              1,131               1,246               1,246
hold buffers                               2,090               1,844               1,848
other buffers and inverters                8,638               8,406               8,406
logic                                      22,200              22,338              22,338
tie cells                                  0                   5                   5
spare cells                                418                 418                 418
static IR drop, worst rail, 1.188 GHz      1.51%               1.59%               1.60%
static IR drop, worst rail, 1.30 GHz       --                  1.74%               1.74%
power at TT, 1.188 GHz / 1.30 GHz          26.4 mW / --        26.9 / 29.4 mW      26.9 / 29.4 mW
idle power, share of full load             12.25%              12.94% / 12.91%     12.94% / 12.91%
flops behind clock gates                   95.64%              95.58%              95.58%
DRC (sign-off deck)                        0                   0                   0
wire length                                194,694 um          202,738 um          202,801 um
=========================================  ==================  ==================  ==================

(*) run E1's worst path timed at 769.2 ps (runs/release_r9.txt). (**) as in
the table of run N3 above: the 11 registers of release 1.2's ECO are spare
flops, which ``scripts/cell_kinds.tcl`` counts as spare cells (runs/eco1.rst
counts 7,206 registers). Idle power is given at 1.188 and 1.30 GHz.

The RTL changes and their effect are in the table of section RTL changes: the
window's edge replication removed E1's worst path (-34.5 ps at 769.2 ps), and
the second pass moved the record queue, block maximum and column select off
the top of the list at global route. The tree's taps, second balance and
moved leaf buffers took the clock skew from 63.9 to 44.5 ps and the clock-pin
slew from 48.1 to 36.7 ps, while idle power rose from 12.25% to 12.94% of full
load. Run N5's ECO raised hold at every corner and changed nothing else by more
than 0.2 ps of slack or skew.
