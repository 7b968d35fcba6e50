Release 1.1, runs R6 and R7
===========================

Release 1.1 is a new layout of the frozen RTL (the synthesized netlist is run
R4's, byte for byte). It gives the chip's monitor a path out of its keep-out,
brings idle power down, gives every input that reaches a register the flow's
hold margin, and holds spare cells and a cell-adding ECO for metal-only
changes. Run R6 built the layout in the working build folder (``make gds
THREADS=8`` with the flow of commit 89e964e), and run R7 is ``make release
THREADS=8`` in a fresh clone of the release commit e1ab1c6 with an empty build
folder and an empty HOME.

Monitor path
------------

Run R4's keep-out was open on M1 to M4 but enclosed by the block's cells and
wires on every side, and the abstract obstructed M5 to M9 over it, so the chip
could place its monitor there and not connect it. The floorplan now reserves a
path of 40 sites from the keep-out's lower edge to the south die edge, with a
placement blockage, rows cut at its edges and obstructions on M1 to M3, and the
abstract shows it open and the M5 stripes over the keep-out as supply pins
(plan, Monitor access). A review of the revised floorplan found that the
abstract script stopped on the second obstruction box and, relaxed, would
still have closed the path, that the supply pins lay under the whole-die M5
obstruction, and that no supply limit was stated (design review M1 to M3).
Each is fixed and covered by ``make check-views`` and its bad inputs.

Idle power
----------

``make power-groups`` split run R4's idle power (2.37 mW, 14.3% of full load)
by clock structure (``idle_power_r4.rst``): the free-running flops and their
branches took 48%, the tree ahead of the gates 32%, and the 91 delay buffers
that balanced the gated branches ahead of their gates 13.6%. Three layouts were
judged at global route, each by ``make check-power`` on parasitics estimated
from placement. Run R4's own global-route database read 13.27% that way
against 14.30% on its final SPEF.

=====  ====================================================  =========  =========  ======
run    change                                                idle (mW)  full (mW)  idle
=====  ====================================================  =========  =========  ======
R4     as released                                           2.0969     15.7966    13.27%
G1     delay buffers behind the gates                        1.7350     15.6388    11.09%
G2     G1 without the builder's dummy loads                  1.6194     14.8863    10.88%
G3     G2 without the builder's delay buffers                2.1649     15.4461    14.02%
=====  ====================================================  =========  =========  ======

Behind a gate the delay buffers toggle only while it is enabled. The builder
hung 624 dummy loads on the tree, 46 of them on branches that toggle in
every cycle, so G2 builds without them. G3 also took out the builder's own 30
delay buffers ahead of the gates, but the free-running flops then came early
and took 463 delay buffers of their own, which run in every cycle, so G3 was
rejected. G2 also passed ``-delay_buffer_derate 0``, which changed nothing:
without it, run R6 built the same tree (96 delay buffers, the same arrivals).
Run R6 is G2 with the spare cells.

On run R6's final SPEF, idle power is 1.89 mW, 12.14% of the full load's
15.57 mW, against 2.37 mW and 14.30% of 16.61 mW in run R4, so the target of
12.0% for this release is missed by 0.14 points. The estimate at global route
had read 10.9%, and the clock nets' extracted capacitance raised idle switching
power from 0.36 to 0.63 mW. The split by group (``make power-groups``, TT, the
same bench windows as run R4) is:

====================================  ======  ===========  ===========  ===========  ===========
group                                 cells   R4 idle      R6 idle      R4 full      R6 full
====================================  ======  ===========  ===========  ===========  ===========
clock tree ahead of the gates         72      0.7696       0.7989       0.7696       0.7989
delay buffers ahead of the gates      0       0.3228       --           0.3228       --
port-register leaf and delay buffers  4       0.0171       0.0232       0.0171       0.0232
register and SRAM clock gates         148     0.0664       0.0678       0.1781       0.1752
clock buffers after the gates         985     0.0122       0.0064       4.8475       4.2582
flops behind gates                    6,892   0.0209       0.0209       5.9313       5.8931
free-running flops                    303     0.4254       0.4254       0.4398       0.4401
buffers of free-running branches      70      0.6956       0.5039       0.6956       0.5039
hold buffers                          2,090   0.0031       0.0030       0.3592       0.4044
spare cells                           418     --           0.0005       --           0.0005
other logic                           30,838  0.0412       0.0412       3.0460       3.0754
total                                         2.3744       1.8911       16.6071      15.5728
====================================  ======  ===========  ===========  ===========  ===========

Cells are run R6's. What is left of idle power is the tree ahead of the gates
(42%, the builder's 28 delay buffers 16% of idle) and the 303 free-running
flops with their branches (49%). G3 showed that the builder's delay buffers
cannot go without moving the same delay onto the free-running branches, and
the free-running flops are set by the frozen RTL, so a further cut needs a
shallower tree or fewer free registers. Three layouts were judged and the best
(G2) was released, as the job allows for a missed target.

Input hold margin
-----------------

The flow's constraints gave the extra 20 ps of hold only to ``la_*`` and
``dp_*``, so in run R4 the scan inputs kept the block's worst hold (+3.9 ps at
FF from ``scan_in[13]``) and three scan-input buffers needed an RVT swap at the
ECO. ``constraints/flow.sdc`` now gives the margin to every input that reaches a
register: the streams, ``scan_in`` (the ring chain's on ``clk_ring``),
``scan_en``, ``test_mode`` and ``ring_in_*``. The resets reach only
synchronizers and carry no hold check, so they get none. In run R6 the ECO
stage swapped no cell, ``scan_in`` keeps +20.6 ps at FF (hold at FF per port
group in the integration notes), and no input port is among the ten worst hold
endpoints at FF in either mode (``worst_paths_r6.rst``). Hold repair took 2,090
buffers, against 2,141 in run R4.

Spare cells and the cell-adding ECO
-----------------------------------

``flow/spares.tcl`` places 38 sets of 11 cells after global placement, one at
the free spot nearest the centre of each tile of 19.7 x 20.25 um, which leaves
no row site more than 14.8 um from a set (plan, Spare cells). The first clean
CI run of the change failed ``make check-flow``: the spare cells were made
``dont_touch`` before the supply connection, which then left 760 supply pins
open, and the 38 spare flops, whose clock is tied, counted as unclocked
registers. The supplies are now joined first, and the spare flops stand apart
in the flow's check, the view check, the shift-timing check and the worst-path
count, as they do in the gating and scan-chain checks. Sign-off found nothing to
report about them (structure, equivalence and LVS passed).

The cause of DRT-1231 is in ``eco_cells.rst``: on a routed database the
router's later passes rebuild each net from its wire, and where a wire joint
sits on a gcell line inside an M2 pin bar whose access points lie in the other
gcell, the worker finds the pin without an access point. The ECO now takes the
wires off those nets too. On a copy of run R6's routed database,
``scripts/eco_cells.tcl`` added three hold buffers ahead of flop inputs and
hung a spare ``BUFx4f`` (``spare_12_bufx4f_8``) on a scan input's net, and
routed 9 changed nets and 28 nets that met a pin off its access points again:
detailed routing ended with 0 markers and an empty DRC report (1,045, 956,
929, 6, 2, 2 and 0 markers by pass, 67 minutes at 6 threads beside run R7).
Hold at FF on the edited pins rose from +6.1 to +7.4 ps to +16.7 to +26.6 ps.
``drt::check_drc`` on the result ran out of memory and gave no count, and
sign-off was not run on it (``eco_cells.rst``).

What failed on the way
----------------------

* G3 (the builder's delay buffers taken out) raised idle power to 14.0% on
  estimated parasitics and was rejected.
* Run R6's first start placed spare cells without supplies, and it was
  stopped in detailed routing once the clean CI run showed it.
* The sign-off of run R6 failed its record check on run R4's figures (setup
  +38.0 against +63.9 ps, power 26.3 against 27.3 mW), and the first start of
  run R7 was stopped for it. ``runs/signoff.csv`` was written again by
  ``signoff run --record`` on run R6's layout.
* ``make own-checks`` on run R6 failed ``check-gating-fails``: its bad-input
  script swapped the Vt of every cell and stopped on the ``dont_touch`` spare
  cells (ODB-0368). It now leaves them alone, and the second start of run R7
  was stopped for it.

Before and after
----------------

Sign-off figures of run R4 (release 1.0.1's run R5 gave the same) and run R6,
and the own checks of each.

============================================  ==================  ==================
figure                                        run R4              run R6
============================================  ==================  ==================
setup WNS, SS, functional                     +63.9 ps            +38.0 ps
hold WNS, SS, TT, FF, functional and shift    +12.2, +7.7, +3.9   +15.1, +10.3, +5.7
                                              ps                  ps
worst hold endpoint at FF                     ``scan_in[13]``     SRAM write data
port-register skew, clk_pix, SS               14.7 ps             20.6 ps
port-register skew, clk_ring, SS              17.0 ps             6.7 ps
port-register skew, shift mode                26.3 ps             37.7 ps
clock skew                                    39.3 ps             61.4 ps
clock-pin slew at TT                          47.4 ps             48.1 ps
static IR drop, VDD and VSS                   1.20%, 1.53%        1.22%, 1.51%
cells placed                                  42,111              41,821
hold buffers                                  2,141               2,090
clock delay buffers (own, builder's)          123, 30             96, 30
dummy loads of the tree                       624                 0
spare cells                                   0                   418 in 38 sets
Vt swaps at the ECO                           3                   0
SLVT cells                                    0.66%               0.02%
idle power, share of full load                2.37 mW, 14.30%     1.89 mW, 12.14%
partial-load power, share of full load        9.61 mW, 57.86%     8.85 mW, 56.82%
full-load standard-cell power                 16.61 mW            15.57 mW
flops behind clock gates                      95.79%              95.79%
DRC (router, sign-off)                        0, pass             0, pass
monitor path                                  none                59 M3 tracks
============================================  ==================  ==================

The setup margin fell from 63.9 to 38.0 ps. The worst paths moved from the
record queue beside the keep-out to iteration stage 3, whose left-edge flag is
clocked 33 ps after its neighbour registers, which the wider clock skew of a
tree without dummy loads allows. The port-register skew rose from 14.7 to
20.6 ps, within its 42.1 ps limit.

Release run
-----------

Run R7 is ``make release THREADS=8`` in a fresh clone of commit e1ab1c6, with an
empty build folder, an empty HOME and the locked files beside the clone. It
started at 03:42:49 and ended at 05:25:51 UTC with exit status 0 after
6,182 s, and ended in SIGNOFF PASS with the release bars (29 checks passed; ``release_r7.txt``). A run beside
it at 6 threads slowed its detailed routing to 3,038 s.

======================  ================================================================  ===============
file                    sha256                                                            runs
======================  ================================================================  ===============
build/flow/1_synth.v    2f13e4501bdbeed50ab7e73ab589517441812f935a76a22ad3386e924bdada90  R4, R5, R6, R7
build/flow/9_final.def  5edbbc61745bf4addbe41d4b716265db427c009f5d6476cdf1b79cb054829634  R6, R7
======================  ================================================================  ===============

The synthesized netlist is run R4's, since the RTL and synthesis did not
change. ``make check-layout`` held run R7's netlist and DEF to run R6's
(``layout_r6.sha256``) and failed on a DEF with one cell moved. The final
netlist of run R7 equals run R6's byte for byte, its SPEF equals run R6's but
for the ``*DATE`` line, and KLayout's ``LayoutDiff`` finds the GDS files
identical (97 cells each). Every own check, view read-back and figure check
passed on run R7's layout and failed on its bad input, with run R6's figures.
