# Rosella-DLS

Rosella-DLS is the dual-layer split solver of a dual-cell LCD monitor processor.
It takes two copies of the same frame, two pixels a cycle: a lookahead copy,
from which it builds a map of 16 x 16 block maxima, dilates it and smooths it
over K iteration stages, and a display copy K+3 block rows later, for which it
interpolates a rear-panel level per pixel and divides the pixel by it to give
the front-panel value. The block is hardened flat in ASAP7 at 1.188 GHz
(SS, 0.63 V, 100 C) with K = 4, seven SRAM macros, full scan (16 chains) and
fine clock gating.

![routed layout](runs/layout.png)

The routed layout of run E1, release 1.1's layout with the metal-only ECO of
release 1.2: the SRAM row along the north edge (block maximum, dilation, four
iteration stages, and the upsampler's 256x128 at the east end), the monitor
keep-out in the lower-left quadrant with its path to the south edge, the
display path below the row. The picture is generated: flow/picture.tcl
(`make eco-picture`) on run E1's build/eco/flow, scaled to 520
pixels with 128 colours (ImageMagick `convert -resize 520x -colors 128`).

## Status

Release 1.2 is signed off on run R9. It is a metal-only functional ECO of
release 1.1 that reports the cause of each alignment event in STATUS 3:1,
stops a pixel reset from setting the flag again and again, and reads the
layout revision (1) in INFO 11:8 (doc/interface.rst, doc/plan.rst). The RTL,
model, bench and constraint changes are patches in `eco/` that `make
eco-sources` applies to a copy under build/eco/src; rtl/, model/, constraints/
and tb/ stay as released. `flow/eco1_map.tcl` maps the patched logic onto 73
spare cells of release 1.1's routed database, and `flow/eco1_route.tcl` routes
the 150 changed nets while every other wire is held. Run E1 made the ECO in the
working build (runs/eco1.rst). Run R9, `make release THREADS=8` of the release
commit 849b6e5 in a fresh clone with an empty build folder and an empty HOME,
rebuilt release 1.1's layout (run R6's netlist and DEF by sha256) and the ECO
(run E1's netlist and DEF by sha256), passed every own check (operand hold
among them), view check, layout, configuration and route check on the ECO's
layout, each failing on its bad input, and ended with exit status 0 after
7,294 s in SIGNOFF PASS with the release bars for both configurations:
`signoff/rosella_dls_eco1.toml` on the ECO's layout (30 checks passed, its
`[frozen]` table and targets among them: no cell added, removed, moved or
resized, 150 nets routed again, V0, V6 to M9 and Pad unchanged) and
`signoff/rosella_dls.toml` on release 1.1's layout (29 passed)
(runs/release_1.2.rst, runs/release_r9.txt). Run R8, the same target at commit
5a080d1 before operand hold joined the ECO's own checks, gave the same files
and figures (runs/release_r8.txt).

Release 1.1 is a new layout of the frozen RTL, built by run R6 (`make gds
THREADS=8` in the working build with the flow of commit 89e964e) and held by `make release` to its sha256 (runs/layout_r6.sha256). On
run R6's layout, `signoff run` passed every check but the record, whose
figures were run R4's (runs/signoff_r6.txt); `signoff run --record` then wrote
runs/signoff.csv from run R6's layout. Run R7, `make release THREADS=8` of
commit e1ab1c6 in a fresh clone with an empty build folder and an empty HOME,
rebuilt run R6's layout byte for byte (netlist and DEF by sha256) and ended in SIGNOFF PASS with the release bars
(29 checks passed), with exit status 0 after 6,182 s
(runs/release_1.1.rst, runs/release_r7.txt). Release 1.1 is signed off on run R7.
It stays buildable from its commit: `git checkout e1ab1c6 && make release
THREADS=8` builds and signs off it alone and holds it to runs/layout_r6.sha256,
and `make release` of release 1.2 builds it first and signs it off with its own
configuration (run R9: SIGNOFF PASS, 29 passed).

Release 1.1 gives the chip's monitor a path from its keep-out to the south
edge and supply pins over the keep-out, balances the gated branches behind the
gates, gives every input that reaches a register the flow's hold margin, and
holds 38 sets of spare cells and a cell-adding ECO that routes clean. Idle
power came down from 14.3% to 12.1% of full load, against a target of 12.0%
for this release (the specification's limit is 15%), so that target is missed
by 0.14 points (Open items).

Release 1.0.1 is signed off on run R5, `make release THREADS=8` in a clean
clone of commit d18e5d9, which rebuilt run R4's layout (release 1.0) byte for
byte (runs/release_1.0.1.rst). It stays buildable from its commit: `git
checkout d18e5d9 && make release THREADS=8` builds it and holds it to
runs/layout_r4.sha256 of that commit.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 5c46ef5 | R4, `make signoff`; then `signoff run --release` on its build: SIGNOFF PASS, 29 passed (runs/release_r4.txt) | the first signed-off layout |
| 1.0.1 | d18e5d9 | R5, `make release` from a clean checkout: SIGNOFF PASS, 29 passed, exit 0 in 5,230 s (runs/release_1.0.1.rst) | layout unchanged (netlist and DEF held to run R4's sha256, runs/layout_r4.sha256); shift-mode constraints leave scan_en free, so that OpenSTA clocks every register (runs/shift_constraints.rst); check-views states unclocked registers and unconstrained endpoints of each mode; reset-pin crossing entry covers both modes; integration notes and plan carry run R4's figures alone, written by `make records` and held by `make check-records`; worst-path records (runs/worst_paths_r4.rst); the stage-3 mutant survivor shown equivalent; runs/signoff.csv written again on run R4's layout for the shift mode's timed endpoints |
| 1.1 | e1ab1c6 | R7, `make release` from a clean checkout: SIGNOFF PASS, 29 passed, exit 0 in 6,182 s (runs/release_1.1.rst) | new layout of the frozen RTL (run R6, runs/layout_r6.sha256; 1_synth.v unchanged): monitor path and supply pins, delay buffers behind the gates and no dummy loads (idle 12.1% of full load), hold margin on every input, 38 spare sets, cell-adding ECO clean in DRC (runs/release_1.1.rst) |
| 1.2 | 849b6e5 | R9, `make release` from a clean checkout: SIGNOFF PASS for 1.2 (30 passed) and for 1.1 (29 passed), exit 0 in 7,294 s (runs/release_1.2.rst; run R8 of 5a080d1 the same) | metal-only ECO of release 1.1 (run E1, runs/eco1.rst): STATUS 3:1 give each alignment event's cause, a pixel reset sets STATUS at most once, INFO 11:8 read the layout revision; 73 spare cells, 150 nets routed again, every other wire held (runs/layout_eco1.sha256); `git checkout 849b6e5 && make release THREADS=8` rebuilds it |

## Targets and results

| target | limit | release 1.1 (run R6) | release 1.2 (runs E1, R8, R9) | source |
| --- | --- | --- | --- | --- |
| throughput | 2 pixels a cycle | 2.0 | 2.0 | bench `workload` |
| latency, display input to outputs | at most 20 cycles | 17 | 17 | bench, every run |
| bench runs, bit-exact against the model | all | 12 of 12, and 24 of 24 on the netlists | 12 of 12 with the new phases, and 24 of 24 on the netlists | signoff `bench`, `gatesim` |
| K = 3, 5, 6 | runs | pass, 3 frames back to back each | not run on the patched RTL | `make bench-k` (RTL only) |
| coverage, lines and branches | 90% | 99.4%, 99.2% | 99.6%, 99.5% | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff `mutants` |
| cells | about 48,000, at most 96,000 | 41,821 placed (418 of them spare), 37,169 logic | 41,821 placed (345 spare unused), 37,248 logic | signoff `placement`, `size` |
| die area | 19,750 to 19,770 um2 | 19,759 um2 | 19,759 um2 | signoff `goals` |
| setup slack, SS, functional | at least 0 | +38.0 ps | +38.0 ps | signoff `slack` |
| hold slack, SS, TT, FF, both modes | at least 0 | +15.1, +10.3, +5.7 ps | +15.1, +10.4, +5.4 ps | signoff `slack` |
| clock-pin slew at TT | at most 60 ps | 48.1 ps | 48.1 ps | signoff `clocks` |
| port-register skew | within 5% of the period (42.1 ps) | 20.6 ps on clk_pix (6.7 ps on clk_ring, limit 1 ns; 37.7 ps in shift mode, limit 500 ps) | 20.6 ps on clk_pix (8.2 ps on clk_ring; 40.1 ps in shift mode) | signoff `clocks` |
| static IR drop | at most 2% per rail | 1.51% | 1.51% | signoff `ir` |
| DRC, LVS, routing, equivalence, crossings | clean | pass | pass | signoff |
| metal-only change (release 1.2 only) | no cell added, removed, moved or resized; at most 150 nets rerouted; V0, V6 to M9, Pad unchanged | -- | 0, 0, 0, 0; 150; unchanged | signoff `goals`, `frozen` |
| idle power | at most 15% of full load (12.0% targeted for release 1.1) | 12.14% (1.89 of 15.57 mW) | 12.25% (1.91 of 15.60 mW) | `make check-power` |
| partial-load power | at most 60% of full load | 56.8% (8.85 of 15.57 mW) | 56.9% (8.87 of 15.60 mW) | `make check-power` |
| operand toggles in stages without a pixel | none | 0 in 369 operand flops | 0 in 369 operand flops (E1 and R9) | `make check-operands`, `make eco-operands` |
| flops behind clock gates | at least 92% | 95.8% (spare flops apart) | 95.6% (the 11 new flops counted) | `make check-gating` |
| SLVT cells | at most 32% | 0.02% | 0.02% | `make check-gating` |
| control outputs known after reset | all | pass | pass | `make check-xcheck` (Icarus) |
| scan shift through every chain | 16 chains | pass | pass (chains 1 and 3: 475 flops, 15: 126) | `make check-scan` |
| shift timing, enables free, SS and FF | no violation | hold +15.1 ps SS, +5.7 ps FF | hold +15.1 ps SS, +5.4 ps FF | `make check-shift-timing` |
| floorplan, keep-out, monitor path, pins, chains | as planned | pass, no cell or wire of the block in the path | pass, no wire of the ECO in the path or the keep-out | `make check-floorplan` |
| views read back | every view, every register clocked, monitor path open | pass, 0 unclocked registers in both modes | pass, from the ECO's layout | `make check-views` |
| input ports among the ten worst hold endpoints at FF | none | none in either mode (`scan_in` +20.6 ps) | none in either mode | `make worst-paths` (runs/worst_paths_r6.rst, runs/worst_paths_eco1.rst) |
| cell-adding ECO on the routed database | routes clean | 0 markers, empty DRC report: 3 hold buffers and a spare BUFx4f on a copy of run R6's routed database, 37 nets rerouted (sign-off not run on it) | -- | `scripts/eco_cells.tcl` (runs/eco_cells.rst) |

Release 1.1's sign-off figures come from the `signoff run` of run R6
(runs/signoff_r6.txt), its own checks from `make own-checks` on run R6's layout
with its extracted parasitics (runs/own_checks_r6.txt), and the power split by
group from `make power-groups` (runs/release_1.1.rst). Release 1.2's come from
`signoff run signoff/rosella_dls_eco1.toml` and `make eco-own-checks` on run
E1's layout (runs/signoff_eco1.txt, runs/own_checks_eco1.txt); run R8 rebuilt
that layout byte for byte and gave the same sign-off figures
(runs/release_1.2.rst), and run R9 again, with operand hold on the ECO's
netlist. Power is standard-cell
power at TT from the bench's activity on the final netlist, for 256 x 128
frames at K = 4. Every figure that touches an SRAM is an estimate, since the
SRAM views are typical only; sign-off's total of 26.3 mW includes 13.1 mW of
SRAM power taken from the specification's stated figures.

Run R4's figures, the layout of releases 1.0 and 1.0.1, are kept in
runs/signoff_r4.txt, runs/own_checks_r4.txt and runs/worst_paths_r4.rst.

## Closure

| figure | run R2 | run R3 and R4 | run R6 |
|---|---|---|---|
| gated branches, spread at FF | 184.0 to 213.9 ps | 202.2 to 215.5 ps (122 delay buffers ahead of the gates) | 180.9 to 194.9 ps (84 delay buffers behind the gates, 12 on free leaves) |
| hold buffers after the tree | 5,009 | 1,103 | 927 |
| hold buffers at global route | 266 | 1,038 | 1,163 |
| Vt swaps in the ECO | -- | 3 | 0 |
| port registers from the mean arrival (sign-off, clk_pix) | 26.4 ps | 14.7 ps | 20.6 ps |
| clock skew (sign-off) | 107 ps (second pass) | 39.3 ps | 61.4 ps |
| setup WNS at SS (sign-off) | +99.3 ps | +63.9 ps | +38.0 ps |
| hold WNS at FF (sign-off) | -4.9 ps | +3.9 ps | +5.7 ps |
| idle power, share of full load | 12.3% | 14.3% | 12.1% |
| cells | 45,119 | 42,111 | 41,821 (418 spare) |

The records of this work are runs/clock_tree.rst, runs/idle_power_r4.rst and
runs/release_1.1.rst; the run table is runs/index.rst and runs/flow_runs.csv.

## Using it

The tools are the ones installed on the machine: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest,
and the `signoff` command, which is the project's sign-off and which the
project needs.

The test command, which CI runs, is

    make ci

It runs the model's tests, signoff's function checks on the RTL with the bench
(lock, design, bench, coverage, mutants), the patched model's tests and the
release 1.2 configuration's lock, design and bench checks on the patched
copies, the flow through placement with its own checks, the floorplan check
and `signoff run --early` on the placed database. Other targets:

| target | result |
|---|---|
| `make place` | placed database, build/flow/6_placed.odb |
| `make gds` | routed, hold-repaired and extracted layout, build/flow/9_final.{odb,gds,v,spef} |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode |
| `make check-views` | each view read back by the tool that consumes it |
| `make own-checks` | the project's own checks on the final layout, each with its bad input |
| `make bench-k` | the workload at K = 3, 5 and 6 on copies of the top and bench |
| `make signoff` | a clean build of release 1.1's layout and of the metal-only ECO on it, `signoff run` of both configurations, and the route check, own checks, timing of the new registers and views of the ECO's layout |
| `make release` | the same clean build, with release 1.1's layout held to run R6's sha256 (`make check-layout`) and the ECO's to run E1's (`make eco-check-layout`), the generated figures to the ECO's layout, judged by `signoff run --release` of both configurations |
| `make eco-sources` | the patched copy of rtl/, model/, tb/ and constraints/ in build/eco/src, with its cases and design.json |
| `make eco-function` | signoff's function checks of the release 1.2 configuration on the patched copies |
| `make eco-map`, `make eco-gds` | the ECO's mapping onto spare cells, then its route, final views and GDS, in build/eco/flow |
| `make check-eco-route` | every net that the ECO did not route again keeps its released shapes; the changed layers |
| `make eco-own-checks`, `make eco-timing`, `make eco-views` | the own checks (operand hold among them, also alone as `make eco-operands`), the new registers' clock and slack at SS and FF, and the hand-off views, of the ECO's layout |
| `make eco-loop-r11` | the patched bench's pixel-reset phase on release 1.1's RTL, which shows release 1.1's reset loop |
| `make power-groups` | standard-cell power of the checked layout split by clock structure, from `make check-power`'s inputs |
| `make records` | the layout figures of the integration notes in build/records, from build/flow; `make check-records` compares them with doc/generated |
| `make worst-paths` | the ten worst setup paths at SS and hold paths at FF in both modes, in build/records/worst_paths.rst |
| `make cases` | regenerates tests/cases from the model |
| `scripts/eco_cells.tcl` | a cell or spare-cell ECO on a copy of a routed database, routed incrementally (runs/eco_cells.rst) |

Stages rerun when the content of their inputs changes, and build/ is a
disposable folder.

## RTL and outline

The RTL is frozen at run R2's commit. The outline is written into the
floorplan script as numbers: a core of 157.626 x 121.500 um in a die of
159.786 x 123.660 um (19,759 um2, the specification's goal is 19,750 to
19,770 um2), from the frozen RTL's synthesized area at 54% utilization
(runs/cell_count.rst).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `rosella_dls` |
| sim/ | simulation models of the SRAM macros and the clock gate |
| model/ | bit-exact Python reference model, case generator, model tests |
| tests/cases/ | generated stimulus and expected outputs, one folder a bench run |
| tb/ | self-checking testbench, four-state and scan-shift benches |
| constraints/ | SDC: shared, functional mode, shift mode, flow |
| flow/ | Tcl flow library and stage scripts |
| scripts/, mk/ | the project's own checks, views and K runs, and their make rules |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, verification, design review, integration |
| runs/ | run table and run records |

## Open items

- In release 1.2, an event that waits behind an earlier change when a pixel
  reset begins is lost, and an event while a ring reset acts is dropped or set
  after the reset by the parity of the earlier changes, as in release 1.1
  (doc/design_review.rst, E7 and E9). The three causes never meet in one
  change of the crossing at 50 MHz, so the bench merges two of them in one
  change and the third just before it.
- The alignment toggle of release 1.2 has no reset, so a four-state simulation
  that reads STATUS must give it a value at time 0 (doc/plan.rst, Alignment
  events).
- Idle power is 12.14% of full load (1.89 of 15.57 mW), against the 12.0%
  targeted for release 1.1 (the specification allows 15%). Three layouts were
  judged and the best released (runs/release_1.1.rst): the rest is the tree
  ahead of the gates, its builder's 28 delay buffers among it, and the 303
  free-running flops with their branches, which the frozen RTL sets.
- The setup margin at SS fell from +63.9 ps (run R4) to +38.0 ps. The worst
  paths lie in iteration stage 3, whose left-edge flag is clocked 33 ps after
  its neighbour registers (runs/worst_paths_r6.rst).
- The monitor's supply limit (1 mA a rail, taken from all four stripes of each
  net) rests on a resistance calculation. No IR run with the monitor's load was
  made, and sign-off's IR analysis does not include the monitor.
- The cell-adding ECO reroutes the whole die (about 13 minutes a pass at 8
  threads), since the routed database reads 339 to 350 markers in
  `drt::check_drc` where the router's last pass read none. Sign-off was not run
  on an ECO result. The check that finds nets meeting a pin off its access
  points looks at the preferred access point and gcell lines only.
- A width change to less than about half the previous width can make a flush
  step meet a lookahead step, which sets the alignment flag and loses rows of
  that frame (doc/plan.rst, Block-row steps).
- Alignment events that come within about four ring cycles of each other are
  merged by the toggle crossing, so STATUS shows them as one; in release 1.2
  STATUS 3:1 show every cause among them, and STATUS still counts no events
  (doc/integration.rst).
- Known limit of releases 1.0 to 1.1: a pixel reset that begins while an
  alignment event is in the crossing sets the flag again in two of every three
  ring cycles until the pixel side's first snapshot is applied, so a clearing
  write during the reset is undone (`make eco-loop-r11`: 10 STATUS reads return
  the flag after the clearing write). Release 1.2 fixes it (doc/interface.rst,
  doc/design_review.rst E1).
- The mutants check passes at its bars exactly (26 of 30, 14 of 20). Of the
  ten survivors, three are shown unobservable by proof (the stage-3
  centre-column neighbour among them) and seven by an argument from the RTL
  that was not simulated (doc/verification.rst).
- The SRAM figures (timing through the macros, their power and IR share) rest
  on typical-only abstract views and are estimates.
- `make check-records` compares the generated figures as text, so a tool
  version that moves a slack or an arrival by 0.1 ps fails it.
