Release 1.2, runs E1, R8 and R9
===============================

Release 1.2 is the metal-only functional ECO of release 1.1: STATUS 3:1 give
the cause of each alignment event, a pixel reset sets STATUS at most once and
a clearing write during it stays cleared, and INFO 11:8 read the layout
revision, 1 (doc/interface.rst, Registers; doc/plan.rst, Alignment events). It
is built on release 1.1's routed database from 73 spare cells and 150 nets
routed again, with every other cell, wire, via and fill held. Run E1 made the
ECO in the working build (``runs/eco1.rst``: mapping, route, new registers'
timing, before-and-after table against run R6, what failed on the way). Runs R8
and R9 are ``make release THREADS=8`` in a fresh clone, with an empty build
folder, an empty HOME and the locked files beside the clone: run R8 of commit
5a080d1, and run R9 of the release commit 849b6e5, whose own checks of the
ECO's layout include operand hold (Operand hold, below). Release 1.2 is signed
off on run R9.

Run R8
------

Run R8 started at 11:15:53 and ended at 13:19:54 UTC with exit status 0 after
7,441 s (``release_r8.txt``). In order, it built release 1.1's layout
(``make gds``, 3,878 s of stages, detailed routing 2,782 s), then the ECO
(``make eco-gds``: resynthesis of the patched RTL 35 s, mapping 16 s, route
451 s, final report and GDS 58 s), ran the layout, configuration and route
checks, the own checks, views, records and worst paths on the ECO's layout,
each with its bad input, and signed off both configurations with the release
bars:

========================================  ======================================  ==============
configuration                             verdict                                 time
========================================  ======================================  ==============
``signoff/rosella_dls.toml`` (1.1)        SIGNOFF PASS, 29 passed                 646 s
``signoff/rosella_dls_eco1.toml`` (1.2)   SIGNOFF PASS, 30 passed                 831 s
========================================  ======================================  ==============

Sign-off of release 1.2 passed its ``frozen`` check (17 items: ports, pins,
pin order, outline, placement, base layers, the clock tree with the 11 new
sinks excepted, and V0, V6, M7, V7, M8, V8, M9, V9 and Pad held to release
1.1's final database) and its ``goals`` (9 items: the specification's four, and cells added,
removed, moved and resized at 0 and 150 nets rerouted against at most 150).
Its ``bench`` ran the twelve runs with the new phases on the patched RTL, and
its ``gatesim`` ran them on the resynthesized netlist and on the ECO's final
netlist (24 of 24, each from four initial states). Release 1.1's configuration
passed on release 1.1's layout as in run R7.

======================================  ================================================================  ===============
file                                    sha256                                                            runs
======================================  ================================================================  ===============
build/flow/1_synth.v                    2f13e4501bdbeed50ab7e73ab589517441812f935a76a22ad3386e924bdada90  R4 to R9
build/flow/9_final.def                  5edbbc61745bf4addbe41d4b716265db427c009f5d6476cdf1b79cb054829634  R6 to R9
build/eco/flow/9_final.v                dd8a362074ff558c169a363001403ef5acb25da712c40c7c386187e1220e8dc7  E1, R8, R9
build/eco/flow/9_final.def              78c90e7628232d52bfd08ffa296c3005683ac2f235ec65c1f759c412a3e16804  E1, R8, R9
======================================  ================================================================  ===============

``make check-layout`` held run R8's release 1.1 netlist and DEF to run R6's
(``layout_r6.sha256``) and ``make eco-check-layout`` the ECO's netlist and DEF
to run E1's (``layout_eco1.sha256``); each failed on a DEF with one cell
moved. The mapping and revision tables of run R8 equal ``eco1_mapping.csv`` and
``eco1_revision.csv`` byte for byte, and the route took the same 150 nets in
one pass with 0 markers. The hand-off views of run R8 equal run E1's: LEF,
netlist, both Liberty models and both mode SDCs byte for byte, the SPEF but for
its ``*DATE`` line, and KLayout's ``LayoutDiff`` finds the GDS files identical
(97 cells each). The worst-path table equals ``worst_paths_eco1.rst`` but for
its title.

Run R9
------

Run R9, ``make release THREADS=8`` in a fresh clone of commit 849b6e5, started
at 13:27:31 and ended at 15:29:05 UTC with exit status 0 after 7,294 s
(``release_r9.txt``). It built release 1.1's layout in 3,591 s of stages
(detailed routing 2,539 s) and the ECO in 530 s, ran every check of run R8 and
the operand-hold check on the ECO's final netlist, which passed (0 operand
toggles without a pixel in 13 units) and failed on both bad inputs, and ended
in SIGNOFF PASS with the release bars for both configurations: release 1.1's
with 29 checks passed (657 s), release 1.2's with 30 passed (752 s). Its four
layout files have run R8's sha256 (the table above), every figure of both
sign-off reports equals run R8's, and its mapping and revision tables,
worst-path table (but for the title), views (as for run R8) and operand table
equal run E1's.

Figures
-------

Sign-off and own checks of runs R8 and R9 on the ECO's layout, which give run E1's
figures (``signoff_eco1.txt``, ``own_checks_eco1.txt``; before and after
against run R6 in ``eco1.rst``). The floorplan check reads the cells' places
from release 1.1's placed database, which the ECO leaves as they are (sign-off's
frozen placement: 0 changes), and the wires from the ECO's final database.

==========================================  ==========================
figure                                      runs R8 and R9
==========================================  ==========================
setup WNS, SS                               +38.0 ps
hold WNS at FF (sign-off)                   +5.4 ps
standard-cell area                          6,007.2 um2
power (sign-off, full load)                 26.36 mW
idle and partial load, share of full load   12.25%, 56.87%
flops behind clock gates                    95.64%
SLVT cells                                  0.02%
shift timing, hold at SS and FF             +15.1 ps, +5.4 ps
operand toggles without a pixel             0 in 369 operand flops (run R9)
scan                                        7,206 flops on 16 chains, shifted
                                            with no wrong bit
monitor path and keep-out                   no wire of the 42,131 routed nets
                                            on M1 to M3 in the path or M1 to M4
                                            in the keep-out
==========================================  ==========================

Operand hold
------------

``make eco-own-checks`` of commit 5a080d1 left out the operand-hold check, so
run R8 did not run it on the ECO's layout. Commit 849b6e5 adds it (``make
eco-operands``, with the patched bench and cases). On run E1's final netlist
in the working build, whose sha256 equals run R8's, it passed: no operand
toggle in cycles without a pixel in any of the 13 units (369 operand flops),
in the ``idle`` and ``partial`` runs, each of which ended in BENCH PASS on the
netlist. It failed on both bad inputs (a gate's enable tied to 1, and every
gate on lane 0's pixel path tied open). A clean release run of the commit
that holds it is run R9, which passed it.

Release 1.1 stays buildable from its commit: ``git checkout e1ab1c6 && make
release THREADS=8`` builds and signs off release 1.1 alone, as run R7 did.
At 5a080d1 and later, ``make release`` builds both and signs off both, and
``git checkout 849b6e5 && make release THREADS=8`` rebuilds release 1.2 as run
R9 did.

What is open
------------

The stated limits of the change (doc/design_review.rst, E7 and E9): an event
that waits behind an earlier change when a pixel reset begins is lost, and an
event while a ring reset acts is dropped or set after the reset by the parity
of the earlier changes. Release 1.1's open items (idle power 12.14% against
the 12.0% targeted, the setup margin of +38 ps, the monitor's supply by
calculation, mutants at their bars, the SRAM estimates) stay as they were; the
README lists them.
