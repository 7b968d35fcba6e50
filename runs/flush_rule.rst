Flush rule from lookahead line 16j+12, runs N6 and R12
======================================================

Cause
-----

A flush step of an owed frame issues that frame's width, NB+8 slots one every
8 cycles, and a lookahead step that falls due while it runs closes it and sets
STATUS bit 3. The scheduler held flush steps off on lookahead lines 16j+13 to
16j+15 only, so a flush step could start as line 16j+12 ended and then had two
lines of the new width before the next step line. For a cut from 512 pixels to
272, which the software rule allows, that is 272 cycles against the 40 slots
(320 cycles) of the 512-pixel row: the step was abandoned, the flag and bit 3
were set, and the display of the wider frame read stale rows.

Fix
---

``la_near_step`` in ``rtl/dls_stream_timing.sv`` now covers lines 16j+12 to
16j+15 (commit db9953e). A flush step then starts on line 16j+11 at the latest
and has the three lines 16j+12 to 16j+14, at least 3W'/2 cycles, before the
next step line, which is more than the W/2 + 112 cycles it needs for every
W' >= W/2 (doc/plan.rst, Block-row steps). A row whose flush step is skipped is
pushed by the next lookahead step, at most four lines late.

Test
----

The last phase of the ``abandon`` run (commit dc7209d) cuts 512 pixels to 272
with no blanking. For m = 0 to 4, the display line at which the flush step of
row m+3 of the wider frame falls due starts in the cycle that ends lookahead
line 16m+12 of the narrower frame, and line 16m+15 starts 273 cycles later.
Both frames are displayed in full, and STATUS is read as 0 after them. The
run's earlier trials cut exactly half before, which no longer abandons a flush
step, so they now cut 768 pixels to 256.

On Verilator benches at K = 4 built with ``scripts/bench_k.sh``:

=====================  =================================================================  ==========
RTL                    842 ps                                                             770 ps
=====================  =================================================================  ==========
before (commit         ``BENCH FAIL 11 mismatches, first: cycle 910195 front_data``       the same,
bee7d39)                                                                                  cycle 910189
after (commit db9953e) ``BENCH PASS``, and the other eleven runs pass                     the same
=====================  =================================================================  ==========

The first mismatch is at display line 40 of the wider frame, the first read of
row 3. The phase alone at K = 5 and 6, generated outside the committed cases,
also failed before the fix and passed after it at both periods. These trial
cases are not kept.

Layout
------

Run N6 is ``make gds THREADS=8`` of commit db9953e in an empty build folder.
Its stages took 3,783 s, 2,614 s of it in detailed routing, which ended with 0
markers. The hold ECO swapped 15 drivers to their RVT twins and added no
buffer. The flow's figures::

    8_global_route: ss setup WNS 13.3 ps, TNS 0 ps, hold WNS 27.0 ps, TNS 0 ps
    8_global_route: ff setup WNS 199.2 ps, TNS 0 ps, hold WNS 8.5 ps, TNS 0 ps
    8_eco: 15 cells swapped to a slower twin, 0 endpoints below 0 ps and 0 below 6.0 ps of hold left
    9_final: ss setup WNS 29.3 ps, TNS 0 ps, hold WNS 18.0 ps, TNS 0 ps

``signoff run --record`` of each configuration on the layout::

    SIGNOFF PASS rosella_dls_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rosella_dls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  ==============  ==============
figure                                    N5 (2.0.1)      N6
========================================  ==============  ==============
setup at SS, 769.2 ps                     +56.4 ps        +29.3 ps
setup at SS, 841.7 ps                     +128.9 ps       +101.8 ps
hold at SS, TT, FF                        +21.8, +14.9,   +22.7, +13.5,
                                          +6.0 ps         +6.0 ps
clock skew                                44.7 ps         34.0 ps
port-register skew, clk_pix, func, SS     14.1 ps         17.0 ps
clock-pin slew at TT                      36.7 ps         33.2 ps
static IR drop, 1.188 and 1.30 GHz        1.60%, 1.74%    1.51%, 1.65%
power, 1.188 and 1.30 GHz                 26.9, 29.4 mW   26.6, 29.0 mW
idle of full load, 1.188 and 1.30 GHz     12.94%, 12.91%  13.02%, 13.00%
cells synthesized, placed                 38,560, 41,622  38,786, 41,902
hold buffers                              1,848           1,841
========================================  ==============  ==============

The worst setup path at both grades runs from ``shift12[1]`` of division lane 1
to its stage-13 sums (``runs/worst_paths_n6.rst``). Mutants: 26 of 30 and 15 of
20 in the 1.188 GHz configuration, whose draw sets the upsampler END with no
row open aside by its SRAM rule, and 26 of 30 and 14 of 20 in the 1.30 GHz
configuration, whose draw keeps it as a survivor.

``make own-checks`` passed with its 12 bad inputs failing, ``make views
check-views check-views-fails`` passed with its 11 bad inputs failing, ``make
bench-k-grades`` passed at K = 3, 5 and 6 at 842 and 770 ps, and ``make
records`` wrote doc/generated from the layout. ``make release`` is held to
``runs/layout_n6.sha256``.

Release run R12
---------------

Run R12 is ``make release THREADS=8`` in a fresh clone of commit e4f8d38, with
an empty build folder and an empty HOME (``runs/release_r12.txt``). It exited
0 after 6,841 s, with detailed routing 2,340 s of it.

* ``make check-layout``: ``1_synth.v`` and ``9_final.def`` equal run N6's by
  sha256 (62a51fa7…, 50b64796…, ``runs/layout_n6.sha256``), and the check
  failed on a moved cell.
* ``signoff run --release`` of both configurations::

      SIGNOFF PASS rosella_dls_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS rosella_dls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* The own checks at both grades, the views, ``check-records`` and the worst
  paths passed, with 27 bad inputs failing as they must.

Release 2.1 is commit e4f8d38 with run R12.

Not run
-------

The metal-only route stage and ``scripts/eco_cells.tcl`` were not run on N6.
The 6 ps hold margin is the flow's choice, not a figure measured at a level
above.
