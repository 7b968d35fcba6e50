# Rosella-DLS

Rosella-DLS is the dual-layer split solver of a dual-cell LCD monitor processor.
It takes two copies of the same frame, two pixels a cycle: a lookahead copy,
from which it builds a map of 16 x 16 block maxima, dilates it and smooths it
over K iteration stages, and a display copy K+3 block rows later, for which it
interpolates a rear-panel level per pixel and divides the pixel by it to give
the front-panel value. The block is hardened flat in ASAP7 with K = 4, seven
SRAM macros, full scan (16 chains) and fine clock gating, in two speed grades
of one layout: 1.30 GHz and 1.188 GHz at SS, 0.63 V, 100 C.

![routed layout](runs/layout.png)

The routed layout of run N5, release 2.0.1's layout: the SRAM row along the
north edge (block maximum, dilation, four iteration stages, and the
upsampler's 256x128 at the east end), the monitor keep-out in the lower-left
quadrant with its path to the south edge, the display path below the row. The
picture is generated: flow/picture.tcl (`make picture-final`) on run N5's
final database, scaled to 520 pixels with 128 colours (ImageMagick `convert
-resize 520x -colors 128`).

## Status

Release 2.0 is released: a new layout of the RTL with release 1.2's change
folded in, closed at 1.30 GHz (769.2 ps) and signed off at both grades. Its
release run R10, `make release THREADS=8` of commit ee91503 in a fresh clone
with an empty build folder and HOME, exited 0 in 10,100 s. It rebuilt run N4's
netlist and DEF by sha256 (runs/layout_n4.sha256), and `signoff run --release`
gave SIGNOFF PASS for `signoff/rosella_dls_1300.toml` (29 passed, setup +56.6 ps
at SS at 769.2 ps) and for `signoff/rosella_dls.toml` (29 passed, setup
+129.1 ps at 841.7 ps). Its own checks, views, records and worst paths passed,
each failing on its bad input (runs/release_2.0.rst, runs/release_r10.txt).

Release 2.0.1 is released: release 2.0's layout with the hold ECO given a
6 ps margin at SS and FF (commit 2169d89; run N5 in the working build, whose
records runs/signoff.csv holds). Hold is +21.8, +14.9 and +6.0 ps at SS, TT and
FF, where release 2.0 has +11.5, +6.3 and +0.8 ps. Its release run R11, `make
release THREADS=8` of commit 2169d89 in a fresh clone with an empty build
folder and HOME, exited 0 in 12,585 s, rebuilt run N5's netlist and DEF by
sha256 (runs/layout_n5.sha256), and gave SIGNOFF PASS with the release bars for
both configurations (29 passed each), with its own checks, views, records and
worst paths passing (runs/release_2.0.rst, runs/release_r11.txt).

## Targets and results

Both grades' figures are run N5's sign-off (`signoff run` of each
configuration on the same layout) and `make own-checks` on it; release 1.2's
are runs E1 and R9's. Release 2.0 (run N4) differs from N5 only in hold (+11.5,
+6.3, +0.8 ps), by at most 0.2 ps in setup and skew, and by 4 hold buffers
(runs/release_2.0.rst).

| target | limit | release 1.2 at 1.188 GHz (runs E1, R9) | N5 at 1.188 GHz | N5 at 1.30 GHz | source |
| --- | --- | --- | --- | --- | --- |
| throughput | 2 pixels a cycle | 2.0 | 2.0 | 2.0 | bench `workload` |
| latency, display input to outputs | at most 20 cycles (17 in the bench and model) | 17 | 17 | 17 | bench, every run |
| bench runs, bit-exact against the model | all | 12 of 12, 24 of 24 on the netlists | 12 of 12 at 842 ps, 24 of 24 on the netlists | 12 of 12 at 770 ps, 24 of 24 on the netlists | signoff `bench`, `gatesim` |
| K = 3, 5, 6 | runs | not run on the patched RTL | pass | pass | `make bench-k-grades` |
| coverage, lines and branches | 90% | 99.6%, 99.5% | 99.6%, 99.5% | 99.6%, 99.5% | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | signoff `mutants` |
| die area | 19,750 to 19,770 um2 | 19,759 um2 | 19,759 um2 | 19,759 um2 | signoff `goals` |
| setup slack, SS, functional | at least 0 | +38.0 ps | +128.9 ps | +56.4 ps | signoff `slack` |
| hold slack, SS, TT, FF, both modes | at least 0 | +15.1, +10.4, +5.4 ps | +21.8, +14.9, +6.0 ps | +21.8, +14.9, +6.0 ps | signoff `slack` |
| clock-pin slew at TT | at most 60 ps | 48.1 ps | 36.7 ps | 36.7 ps | signoff `clocks` |
| port-register skew | within 5% of the period | 20.6 ps | 14.1 ps on clk_pix (limit 42.1 ps) | 14.1 ps on clk_pix (limit 38.5 ps) | signoff `clocks` (doc/integration.rst); sign-off's port_skew figure, over every register in shift mode, is 23.7 ps |
| clock skew | plan: 40 ps | 63.9 ps | 44.7 ps | 44.7 ps | signoff `clocks` |
| static IR drop | at most 2% per rail | 1.51% | 1.60% | 1.74% | signoff `ir` |
| total power (SRAMs from the specification's figures) | -- | 26.4 mW | 26.9 mW | 29.4 mW | signoff `power` |
| DRC, LVS, routing, equivalence, crossings | clean | pass | pass | pass | signoff |
| idle power | at most 15% of full load | 12.25% | 12.94% (2.10 of 16.24 mW) | 12.91% (2.29 of 17.75 mW) | `make check-power-grades` |
| partial-load power | at most 60% of full load | 56.9% | 57.18% | 57.17% | `make check-power-grades` |
| operand toggles in stages without a pixel | none | 0 in 369 operand flops | 0 in 13 units | 0 in 13 units | `make check-operands-grades` |
| flops behind clock gates | at least 92% | 95.6% | 95.58% | 95.58% | `make check-gating` |
| SLVT cells | at most 32% | 0.02% | 0.00% | 0.00% | `make check-gating` |
| hold buffers | fewer than run R6's 2,090 | 2,090 | 1,848 | 1,848 | `scripts/cell_kinds.tcl` |
| scan shift, four-state, shift timing, floorplan | pass | pass | pass | pass | `make own-checks` |

Every figure that touches an SRAM is an estimate, since the SRAM views are
typical only. Clock-pin slew is sign-off's `clocks` check; the project has no
check of its own for it.

## Releases

| release | commit | run | what changed | rebuilt by |
|---|---|---|---|---|
| 1.0 | 5c46ef5 | R4, `make signoff`; then `signoff run --release` on its build: SIGNOFF PASS, 29 passed (runs/release_r4.txt) | the first signed-off layout | `git checkout 5c46ef5 && make signoff THREADS=8` |
| 1.0.1 | d18e5d9 | R5, `make release` from a clean checkout: SIGNOFF PASS, 29 passed, exit 0 in 5,230 s (runs/release_1.0.1.rst) | layout unchanged (run R4's netlist and DEF by sha256); shift-mode constraints, view checks, records, worst paths | `git checkout d18e5d9 && make release THREADS=8` |
| 1.1 | e1ab1c6 | R7, `make release` from a clean checkout: SIGNOFF PASS, 29 passed, exit 0 in 6,182 s (runs/release_1.1.rst) | new layout of the frozen RTL (run R6): monitor path and supply pins, idle 12.1% of full load, hold margin on every input, 38 spare sets | `git checkout e1ab1c6 && make release THREADS=8` |
| 1.2 | 849b6e5 | R9, `make release` from a clean checkout: SIGNOFF PASS for 1.2 (30 passed) and for 1.1 (29 passed), exit 0 in 7,294 s (runs/release_1.2.rst) | metal-only ECO of release 1.1 (run E1): STATUS 3:1 give each alignment event's cause, a pixel reset sets STATUS at most once, INFO 11:8 read revision 1 | `git checkout 849b6e5 && make release THREADS=8`, in a clone of its own |
| 2.0 | ee91503 | R10, `make release` from a clean clone: run N4's layout by sha256, SIGNOFF PASS at 1.30 GHz and at 1.188 GHz (29 passed each), exit 0 in 10,100 s (runs/release_2.0.rst, runs/release_r10.txt) | new layout of the RTL with release 1.2 folded in, closed at 1.30 GHz (769.2 ps) and signed off at 1.30 and 1.188 GHz | `git checkout ee91503 && make release THREADS=8` |
| 2.0.1 | 2169d89 | R11, `make release` from a clean clone: run N5's layout by sha256, SIGNOFF PASS at 1.30 GHz and at 1.188 GHz (29 passed each), exit 0 in 12,585 s (runs/release_2.0.rst, runs/release_r11.txt) | release 2.0's layout with the hold ECO's 6 ps margin: 27 inverters to RVT, 4 hold buffers, hold at FF from +0.8 to +6.0 ps | `git checkout 2169d89 && make release THREADS=8` |

## Using it

The tools are the ones installed on the machine: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest,
and the `signoff` command, which is the project's sign-off and which the
project needs.

The test command, which CI runs, is

    make ci

It runs the model's tests, signoff's function checks on the RTL with the bench
(lock, design, bench, coverage, mutants at 1.188 GHz; lock, design and bench at
1.30 GHz), the flow through placement with its own checks, the floorplan check
and `signoff run --early` of both grades on the placed database. Other targets:

| target | result |
|---|---|
| `make place` | placed database, build/flow/6_placed.odb |
| `make judge` | functional-mode timing of a stage's database (JUDGE_STAGE, default 8_global_route) at the grade's period, with the worst paths' launch and capture latencies |
| `make gds` | routed, hold-repaired and extracted layout, build/flow/9_final.{odb,gds,v,spef} |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode |
| `make check-views` | each view read back by the tool that consumes it |
| `make own-checks` | the project's own checks on the final layout, each with its bad input |
| `make bench-k` | the workload at K = 3, 5 and 6 on copies of the top and bench |
| `make signoff` | a clean build of the layout, `signoff run` of both grades, the own checks and the views |
| `make release` | the same clean build, held to the signed-off run's sha256 (`make check-layout`), judged by `signoff run --release` of both grades, with the own checks, views, records and worst paths |
| `make check-power-grades`, `make check-operands-grades` | power and operand hold at both grades (`GRADE=1188` or `1300` for one) |
| `make eco-route`, `make check-eco-route` | the metal-only route of a later change made on spare cells (ECO_EDIT), holding every other wire, and its check |
| `make power-groups` | standard-cell power of the checked layout split by clock structure, from `make check-power`'s inputs |
| `make records` | the layout figures of the integration notes in build/records, from build/flow; `make check-records` compares them with doc/generated |
| `make worst-paths` | the ten worst setup paths at SS at both grades and hold paths at SS, TT and FF in both modes, in build/records/worst_paths.rst |
| `make cases` | regenerates tests/cases (842 ps) and tests/cases_1300 (770 ps) from the model |
| `scripts/eco_cells.tcl` | a cell or spare-cell ECO on a copy of a routed database, routed incrementally (runs/eco_cells.rst) |

Stages rerun when the content of their inputs changes, and build/ is a
disposable folder.

## Outline

The outline is written into the floorplan script as numbers: a core of
157.626 x 121.500 um in a die of 159.786 x 123.660 um (19,759 um2, the
specification's goal is 19,750 to 19,770 um2), kept from release 1.1
(runs/cell_count.rst). Release 2.0's RTL starts at 54.0% utilization.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `rosella_dls` |
| sim/ | simulation models of the SRAM macros, the clock gate and the tie cells |
| model/ | bit-exact Python reference model, case generator, model tests |
| tests/cases/, tests/cases_1300/ | generated stimulus and expected outputs, one folder a bench run, for 842 and 770 ps |
| tb/ | self-checking testbench, four-state and scan-shift benches |
| constraints/ | SDC: shared, functional mode, shift mode, flow |
| flow/ | Tcl flow library and stage scripts |
| scripts/, mk/ | the project's own checks, views and K runs, and their make rules |
| signoff/ | sign-off configuration of each grade, locked limits, pending items |
| doc/ | specification, interface, verification, design review, integration |
| runs/ | run table and run records |

## Open items

- The clock tree meets the plan's local bound of 15 ps at FF but not at SS:
  in run N4 its balance points spread 23.7 ps inside the widest unit at SS and
  10.8 ps at FF (block: 32.0 and 11.4 ps). The balance is made at FF, where
  hold is decided (runs/release_2.0.rst).
- Release 2.0 (run N4) has +0.8 ps of hold at FF, on a scan input driven
  directly by a flop; release 2.0.1 (run N5) keeps 6.0 ps by the ECO's margin.
  A level above that times the block flat may read short paths inside it
  shorter than the block's sign-off does; 6 ps is the margin left for that,
  not a measured figure.
- The ECO stage's fill puts 52 RVT fill and decap cells beside the swapped
  inverters, and the flow's netlist build/flow/9_final.v lists them (the own
  checks' and the views' netlists leave them out, as they leave out the LVT
  fill); sign-off's equivalence, LVS and gate-level runs passed on it.
- Idle power rose from release 1.1's 12.14% to 12.9% of full load: the tree's
  second balance, its taps and the moved leaf buffers cost about 1.5 points at
  global route (runs/release_2.0.rst). The specification's limit is 15%.
- The division lanes' `seed10` to `estimate_sum11` path was the worst at global
  route in runs N3 and N4 (+17.8 and +16.5 ps); it was not restructured.
- Synthesis maps for delay whatever `ABC_PERIOD_PS` says, since the ABC script
  does not read the delay target (doc/design_review.rst, V4).
- The locked bench prints, for any layout revision other than 1, a line that
  describes revision 0's masking, while it compares every bit; the runs use
  `+layout_revision=2`.
- INFO's revision bits are recorded by `scripts/revision_bits.tcl` (tie cell,
  gate, nearest source of the other level); no check with a bad input holds
  them.
- The stated limits E7 and E9 of release 1.2 stand in release 2.0's RTL: an
  event waiting behind a change when a pixel reset begins is lost, and an event
  while a ring reset acts is dropped or set by the parity of the earlier
  changes (doc/design_review.rst).
- The alignment toggle has no reset, so a four-state simulation that reads
  STATUS must give it a value at time 0 (doc/plan.rst, Alignment events).
- The monitor's supply limit (1 mA a rail) rests on a resistance calculation;
  sign-off's IR analysis does not include the monitor.
- The metal-only route stage and the cell-adding ECO (`scripts/eco_cells.tcl`)
  were not run on release 2.0's or 2.0.1's layout.
- A width change to less than about half the previous width can make a flush
  step meet a lookahead step, which sets the alignment flag and loses rows of
  that frame (doc/plan.rst, Block-row steps).
- Alignment events within about four ring cycles of each other are merged by
  the toggle crossing; STATUS 3:1 show every cause among them and STATUS counts
  no events (doc/integration.rst).
- The mutants check passes at its bars exactly (26 of 30, 14 of 20); the
  survivors are argued in doc/verification.rst.
- The SRAM figures (timing through the macros, their power and IR share) rest
  on typical-only abstract views and are estimates.
- `make check-records` compares the generated figures as text, so a tool
  version that moves a slack or an arrival by 0.1 ps fails it.
