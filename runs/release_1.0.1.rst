Release 1.0.1, run R5
=====================

Release 1.0.1 keeps the layout of release 1.0 (run R4, commit 5c46ef5) and
corrects the hand-off: shift-mode constraints that clock every register in
OpenSTA (``shift_constraints.rst``), integration notes and plan figures from
run R4's layout alone, worst-path records (``worst_paths_r4.rst``), the
mutant survivors with what was shown for each, and a sign-off record written
again for the shift mode's timed endpoints (``signoff_record_r4.txt``).

Run R5 is ``make release THREADS=8`` in a fresh clone of commit d18e5d9, with an
empty build folder, an empty HOME and the locked files beside the clone. It
started at 21:27:32 and ended at 22:54:42 UTC with exit status 0 after 5,230 s,
in SIGNOFF PASS with the release bars: 29 checks passed, record 24 of 24
included, frozen, antenna, rebuilt, levels and faults not applicable
(``release_r5.txt``).

Layout
------

The release target compares the synthesized netlist and the final DEF with
run R4's by ``sha256sum --strict -c runs/layout_r4.sha256`` (``make
check-layout``), and fails on a DEF with one cell moved (``make
check-layout-fails``). Both passed in R5:

======================  ================================================================  ============================
file                    sha256                                                            runs
======================  ================================================================  ============================
build/flow/1_synth.v    2f13e4501bdbeed50ab7e73ab589517441812f935a76a22ad3386e924bdada90  R4 (release 1.0), R5 (1.0.1)
build/flow/9_final.def  ef62472c34cbdfee3180e8be7b9ba923add6adbb3a71612e7162224a8b13e3f3  R4 (release 1.0), R5 (1.0.1)
======================  ================================================================  ============================

The final netlist (``9_final.v``), the abstract and the SS timing model of the
views are equal to R4's byte for byte. The SPEF differs only in its ``*DATE``
line. The GDS files differ in 654 bytes and KLayout's ``LayoutDiff`` finds
them identical (111 cells each). The OpenDB files differ in their bytes and
were not compared further.

Stages and checks
-----------------

Every stage reported run R4's figures (``flow_runs.csv``): 1,103 hold buffers
after the tree and 1,038 at global route, detailed routing to 0 violations in
seven passes (2,669 s), the same three scan-input buffers swapped to RVT at the
ECO, and 42,111 cells.

==============================  ==========================================
check                           run R5
==============================  ==========================================
check-layout and its bad input  pass, fails on a moved cell
idle / full power (TT)          14.30% (limit 15%)
partial / full power (TT)       57.86% (limit 60%)
flops behind clock gates        95.79% (limit 92%)
SLVT cells                      0.66% (limit 32%)
four-state reset run            XCHECK PASS
scan shift, 16 chains           SCAN PASS
shift timing, enables free      hold +12.2 ps SS, +3.9 ps FF
floorplan, operands             pass
check-views, func and shift     pass, 0 unclocked registers, 2
                                unconstrained endpoints in each mode,
                                shift hold +12.3 ps SS, +3.9 ps FF
check-records                   8 fragments in doc/generated match
each own check's bad input      fails, as it must
signoff run --release           SIGNOFF PASS, 29 passed, record 24 of 24
==============================  ==========================================

Sign-off's figures are those of run R4 with the shift mode's new constraints:
setup +63.9 ps at SS, hold +12.2, +7.7 and +3.9 ps at SS, TT and FF in both
modes, 37,689 timed endpoints and 11 exceptions.

Not run
-------

CI (``.ci/run``) ran on a clean clone of commit d18e5d9 with an empty HOME
and passed. ``make worst-paths`` is not part of the release target. Run
afterwards on R5's final database and SPEF, it gave the three tables of
``worst_paths_r4.rst`` unchanged, and ``make worst-paths-fails`` stopped on
6,892 flops without a rising edge when ``scan_en`` was held at 1 again. The open items of the README stand.
