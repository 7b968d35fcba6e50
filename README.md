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

The routed layout of run N6, release 2.1's layout: the SRAM row along the
north edge (block maximum, dilation, four iteration stages, and the
upsampler's 256x128 at the east end), the monitor keep-out in the lower-left
quadrant with its path to the south edge, the display path below the row. The
picture is generated: flow/picture.tcl (`make picture-final`) on run N6's
final database, scaled to 520 pixels with 128 colours (ImageMagick `convert
-resize 520x -colors 128`).

## Status

Release 2.1 is released: a new layout of the RTL, run N6 of commit db9953e,
in which flush steps are held off from lookahead line 16j+12, so that every
width cut to half the previous width or more keeps every frame exact
(doc/plan.rst, Block-row steps). Its release run R12, `make release THREADS=8`
of commit e4f8d38 in a fresh clone with an empty build folder and HOME, exited
0 in 6,841 s. It rebuilt run N6's netlist and DEF by sha256
(runs/layout_n6.sha256), and `signoff run --release` gave SIGNOFF PASS for
`signoff/rosella_dls_1300.toml` (29 passed, setup +29.3 ps at SS at 769.2 ps)
and for `signoff/rosella_dls.toml` (29 passed, setup +101.8 ps at 841.7 ps).
Its own checks, views, records and worst paths passed, each failing on its bad
input (runs/flush_rule.rst, runs/release_r12.txt).

Release 2.0 (run N4) is the first layout of the RTL with release 1.2's change
folded in, closed at 1.30 GHz and signed off at both grades by its release run
R10. Release 2.0.1 (run N5) is its layout with the hold ECO given a 6 ps margin
at SS and FF, signed off by its release run R11 (runs/release_2.0.rst). In
both, a flush step can be abandoned after a cut to just over half the width.

## Targets and results

Run N6's figures are its sign-off at each grade (`signoff run` of each
configuration on the same layout), `make own-checks`, `make bench-k-grades`
and `scripts/cell_kinds.tcl` on it. Release 2.0.1's are run N5's, as recorded
in runs/release_2.0.rst.

| target | limit | N5 (release 2.0.1) at 1.30 GHz | N6 at 1.188 GHz | N6 at 1.30 GHz | source |
| --- | --- | --- | --- | --- | --- |
| throughput | 2 pixels a cycle | 2.0 | 2.0 | 2.0 | bench `workload` |
| latency, display input to outputs | at most 20 cycles (17 in the bench and model) | 17 | 17 | 17 | bench, every run |
| bench runs, bit-exact against the model | all | 12 of 12 at 770 ps, 24 of 24 on the netlists | 12 of 12 at 842 ps, 24 of 24 on the netlists | 12 of 12 at 770 ps, 24 of 24 on the netlists | signoff `bench`, `gatesim` |
| K = 3, 5, 6 | runs | pass | pass at 842 ps | pass at 770 ps | `make bench-k-grades` |
| coverage, lines and branches | 90% | 99.6%, 99.5% | 99.6%, 99.5% | 99.6%, 99.5% | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 (one set aside by its SRAM rule) | 26 of 30, 14 of 20 | signoff `mutants` |
| size | about 48,000 cells (estimate) | 38,560 synthesized, 41,622 placed | 38,786 synthesized, 41,902 placed | 38,786 synthesized, 41,902 placed | signoff `size` figure synth_cells, the flow's `9_final` |
| die area | 19,750 to 19,770 um2 | 19,759 um2 | 19,759 um2 | 19,759 um2 | signoff `goals` |
| setup slack, SS, functional | at least 0 | +56.4 ps | +101.8 ps | +29.3 ps | signoff `slack` |
| hold slack, SS, TT, FF, both modes | at least 0 | +21.8, +14.9, +6.0 ps | +22.7, +13.5, +6.0 ps | +22.7, +13.5, +6.0 ps | signoff `slack` |
| clock-pin slew at TT | at most 60 ps | 36.7 ps | 33.2 ps | 33.2 ps | signoff `clocks` |
| port-register skew | within 5% of the period | 14.1 ps on clk_pix (limit 38.5 ps) | 17.0 ps on clk_pix (limit 42.1 ps) | 17.0 ps on clk_pix (limit 38.5 ps) | signoff `clocks` in the functional mode (doc/integration.rst); its shift-mode figure, over every register, is 17.4 ps |
| clock skew | plan: 40 ps | 44.7 ps | 34.0 ps | 34.0 ps | signoff `clocks` |
| static IR drop | at most 2% per rail | 1.74% | 1.51% | 1.65% | signoff `ir` |
| total power (SRAMs from the specification's figures) | -- | 29.4 mW | 26.6 mW | 29.0 mW | signoff `power` |
| DRC, LVS, routing, equivalence, crossings | clean | pass | pass | pass | signoff |
| idle power | at most 15% of full load | 12.91% | 13.02% (2.06 of 15.80 mW) | 13.00% (2.25 of 17.28 mW) | `make check-power-grades` |
| partial-load power | at most 60% of full load | 57.17% | 57.25% | 57.24% | `make check-power-grades` |
| operand toggles in stages without a pixel | none | 0 in 13 units | 0 in 13 units | 0 in 13 units | `make check-operands-grades` |
| flops behind clock gates | at least 92% | 95.58% | 95.58% | 95.58% | `make check-gating` |
| SLVT cells | at most 32% | 0.00% | 0.00% | 0.00% | `make check-gating` |
| hold buffers | fewer than run R6's 2,090 | 1,848 | 1,841 | 1,841 | `scripts/cell_kinds.tcl` |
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
| 2.1 | e4f8d38 | R12, `make release` from a clean clone: run N6's layout by sha256, SIGNOFF PASS at 1.30 GHz and at 1.188 GHz (29 passed each), exit 0 in 6,841 s (runs/flush_rule.rst, runs/release_r12.txt) | new layout of the RTL with flush steps held off from lookahead line 16j+12 | `git checkout e4f8d38 && make release THREADS=8` |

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

## ECO scripts

| script | what it does | where it runs |
|---|---|---|
| flow/eco.tcl (stage 8_eco of `make gds`) | hold on the routed database: Vt swaps, then hold buffers for any endpoint below the 6 ps margin | every layout; in run N6 it swapped 15 drivers and added no buffer |
| flow/eco_route.tcl, `make eco-route`, `make check-eco-route` | the metal-only route of a spare-cell change, holding every other wire | release 1.2 on release 1.1's layout, at commit 849b6e5 (then flow/eco1_route.tcl); outside the build and CI |
| scripts/eco_cells.tcl | a cell or spare-cell ECO on a copy of a routed database | on copies of run R4's database at commit 2e93b1a (runs/eco_cells.rst); outside the build and CI |
| release 1.2's patches (eco/*.patch, flow/eco1_map.tcl) | release 1.2's RTL, model, bench and constraint change as patches on a copy | commit 849b6e5, by `make release` there; folded into the sources at commit ea43211 |

No ECO serves release 2.1, whose change is in the RTL.

## Open items

- Releases 2.0, 2.0.1 and 2.1 all read layout revision 2 in INFO 11:8, which
  tells register behaviours apart, not layouts; INFO does not show whether
  release 2.1's flush rule is in place (doc/interface.rst, Registers). Releases
  2.0 and 2.0.1 can abandon a flush step after a cut to just over half the
  width, which sets STATUS bit 3 and loses rows of the wider frame.
- A width change to less than half the previous width can make a flush step
  meet a lookahead step, which sets the alignment flag and loses rows of that
  frame (doc/plan.rst, Block-row steps). Software keeps each new width above
  half the previous one.
- Setup at 769.2 ps is +29.3 ps in run N6, against +56.4 ps in run N5. The
  worst path runs from division lane 1's `shift12` to its stage-13 sums, and
  it is launched 57.2 ps after its capture (324.7 against 267.5 ps at SS,
  runs/worst_paths_n6.rst). The division lanes were not restructured.
- Releases 2.0 and 2.0.1 (runs N4 and N5) miss the plan's global clock-skew
  target of 40 ps at 44.5 and 44.7 ps; run N6 meets it at 34.0 ps.
- The clock tree meets the plan's local bound of 15 ps at FF but not at SS: in
  run N6 its balance points spread 23.7 ps inside the widest unit at SS and
  12.7 ps at FF (block: 28.9 and 12.7 ps). The balance is made at FF, where
  hold is decided.
- The hold ECO keeps 6 ps at SS and FF. A level above that times the block
  flat may read short paths inside it shorter than the block's sign-off does;
  6 ps is the margin left for that, not a measured figure.
- Idle power is 13.0% of full load in run N6 (limit 15%), against release
  1.1's 12.14%: the tree's second balance, its taps and the moved leaf buffers
  cost about 1.5 points (runs/release_2.0.rst).
- Synthesis maps for delay whatever `ABC_PERIOD_PS` says, since the ABC script
  does not read the delay target (doc/design_review.rst, V4).
- The locked bench prints, for any layout revision other than 1, a line that
  describes revision 0's masking, while it compares every bit; the runs use
  `+layout_revision=2`.
- INFO's revision bits are recorded by `scripts/revision_bits.tcl` (tie cell,
  gate, nearest source of the other level); no check with a bad input holds
  them.
- The stated limits E7 and E9 of release 1.2 stand in the RTL: an event
  waiting behind a change when a pixel reset begins is lost, and an event
  while a ring reset acts is dropped or set by the parity of the earlier
  changes (doc/design_review.rst).
- The alignment toggle has no reset, so a four-state simulation that reads
  STATUS must give it a value at time 0 (doc/plan.rst, Alignment events).
- The monitor's supply limit (1 mA a rail) rests on a resistance calculation;
  sign-off's IR analysis does not include the monitor.
- The metal-only route stage and the cell-adding ECO (`scripts/eco_cells.tcl`)
  were not run on a layout of release 2.0 or later.
- Alignment events within about four ring cycles of each other are merged by
  the toggle crossing; STATUS 3:1 show every cause among them and STATUS counts
  no events (doc/integration.rst).
- The mutants check passes at its control bar exactly in the 1.30 GHz
  configuration (14 of 20), and one above it in the 1.188 GHz configuration,
  whose draw sets one mutant aside (15 of 20); the survivors are argued in
  doc/verification.rst.
- The SRAM figures (timing through the macros, their power and IR share) rest
  on typical-only abstract views and are estimates.
- `make check-records` compares the generated figures as text, so a tool
  version that moves a slack or an arrival by 0.1 ps fails it.
