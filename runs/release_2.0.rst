Release 2.0, runs N1 to N3
==========================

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

The 1.188 GHz configuration was not run with ``--release`` on N4. The clean
``make release THREADS=8`` of the release commit from a fresh clone has not
run.
