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

The routed layout of run R4: the SRAM row along the north edge (block maximum,
dilation, four iteration stages, and the upsampler's 256x128 at the east end),
the monitor keep-out in the lower-left quadrant, the display path below the
row. The picture is generated: `make picture-final` on run R4's build, scaled
to 520 pixels with 128 colours (ImageMagick `convert -resize 520x -colors 128`).

## Status

`rosella_dls` is signed off on run R4, one uninterrupted `make signoff
THREADS=8` in a clean clone of commit 5c46ef5 with an empty build folder. It
built synthesis to GDS with the ECO stage, ran every own check with its bad
input, wrote and read back the views, and ended in SIGNOFF PASS (29 checks
passed, record 24 of 24 included; frozen, antenna, rebuilt, levels and faults
not applicable), with exit status 0 after 5,054 s (runs/signoff_r4.txt,
runs/own_checks_r4.txt). Run R4 repeated run R3 exactly, and nothing stands in
signoff/pending.

Release 1.0.1 is signed off on run R5, one `make release THREADS=8` in a clean
clone of commit d18e5d9 with an empty build folder and an empty HOME. It
ended in SIGNOFF PASS with the release bars (29 checks passed, record 24 of
24), with every own check, view read-back and figure check passing and
failing on its bad input, and with exit status 0 after 5,230 s
(runs/release_1.0.1.rst, runs/release_r5.txt). Its synthesized netlist and DEF
are run R4's, byte for byte, by sha256 (runs/layout_r4.sha256), so the layout
of release 1.0.1 is that of release 1.0.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 5c46ef5 | R4, `make signoff`; then `signoff run --release` on its build: SIGNOFF PASS, 29 passed (runs/release_r4.txt) | the first signed-off layout |
| 1.0.1 | d18e5d9 | R5, `make release` from a clean checkout: SIGNOFF PASS, 29 passed, exit 0 in 5,230 s (runs/release_1.0.1.rst) | layout unchanged (netlist and DEF held to run R4's sha256, runs/layout_r4.sha256); shift-mode constraints leave scan_en free, so that OpenSTA clocks every register (runs/shift_constraints.rst); check-views states unclocked registers and unconstrained endpoints of each mode; reset-pin crossing entry covers both modes; integration notes and plan carry run R4's figures alone, written by `make records` and held by `make check-records`; worst-path records (runs/worst_paths_r4.rst); the stage-3 mutant survivor shown equivalent; runs/signoff.csv written again on run R4's layout for the shift mode's timed endpoints |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput | 2 pixels a cycle | 2.0 | bench `workload` |
| latency, display input to outputs | at most 20 cycles | 17 | bench, every run |
| bench runs, bit-exact against the model | all | 12 of 12, and 24 of 24 on the netlists | signoff `bench`, `gatesim` |
| K = 3, 5, 6 | runs | pass, 3 frames back to back each | `make bench-k` (RTL only) |
| coverage, lines and branches | 90% | 99.4%, 99.2% | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 14 of 20 | signoff `mutants` |
| cells | about 48,000, at most 96,000 | 42,111 placed, 37,169 logic | signoff `placement`, `size` |
| die area | 19,750 to 19,770 um2 | 19,759 um2 | signoff `goals` |
| setup slack, SS, functional | at least 0 | +63.9 ps | signoff `slack` |
| hold slack, SS, TT, FF, both modes | at least 0 | +12.2, +7.7, +3.9 ps | signoff `slack` |
| clock-pin slew at TT | at most 60 ps | 47.4 ps | signoff `clocks` |
| port-register skew | within 5% of the period (42.1 ps) | 14.7 ps on clk_pix (17.0 ps on clk_ring, limit 1 ns; 26.3 ps in shift mode, limit 500 ps) | signoff `clocks` |
| static IR drop | at most 2% per rail | 1.53% | signoff `ir` |
| DRC, LVS, routing, equivalence, crossings | clean | pass | signoff |
| idle power | at most 15% of full load | 14.3% (2.37 of 16.61 mW) | `make check-power` |
| partial-load power | at most 60% of full load | 57.9% (9.61 of 16.61 mW) | `make check-power` |
| operand toggles in stages without a pixel | none | 0 in 369 operand flops | `make check-operands` |
| flops behind clock gates | at least 92% | 95.8% | `make check-gating` |
| SLVT cells | at most 32% | 0.7% | `make check-gating` |
| control outputs known after reset | all | pass | `make check-xcheck` (Icarus) |
| scan shift through every chain | 16 chains | pass | `make check-scan` |
| shift timing, enables free, SS and FF | no violation | hold +12.2 ps SS, +3.9 ps FF | `make check-shift-timing` |
| floorplan, keep-out, pins, chains | as planned | pass | `make check-floorplan` |
| views read back | every view, every register clocked | pass, 0 unclocked registers in both modes | `make check-views` |

Sign-off figures come from the `signoff run` of run R4 (runs/signoff_r4.txt).
With release 1.0.1's shift-mode constraints, `signoff run --record` on run R4's
layout at commit af6e93b gave SIGNOFF PASS with the same figures, but for 37,689
timed endpoints and 11 exceptions (30,346 and 12 before), and wrote
runs/signoff.csv (runs/signoff_record_r4.txt). The own checks
come from `make own-checks` on run R4's layout with its extracted parasitics
(runs/own_checks_r4.txt). Run R5, the release run of release 1.0.1, gave the
same sign-off and own-check figures on the same layout (runs/release_1.0.1.rst). Power is
standard-cell power at TT from the bench's activity on the final netlist, for
256 x 128 frames at K = 4 (runs/power_r3.rst; run R4 measured the same
figures). Every figure that touches an
SRAM is an estimate, since the SRAM views are typical only; sign-off's total of
27.3 mW includes 13.1 mW of SRAM power taken from the specification's stated
figures.

Run R3 is `make signoff` in a clean clone of commit 911212c with an empty
build folder, at 8 threads. Its ECO stage, which added buffers and routed them
incrementally, stopped twice in detailed routing with DRT-1231 on a scan input
that it had not touched. The ECO stage now swaps the driver of each short path
to its slower Vt twin and changes no wire (commit 1cbc368), and run R3 went on
from its ECO stage with that script: `make gds`, the own checks, the views and
`signoff run --record`. The project's shift-timing check then failed on the
flow's extra input margin, which it had taken over by mistake; with sign-off's
input delays (commit 66be923) it passed on the same layout. Run R4 then ran
the whole target once, uninterrupted, at commit 5c46ef5, and gave the same
layout and figures.

## Closure

| figure | run R2 | run R3 and R4 |
|---|---|---|
| gated branches, spread at FF | 184.0 to 213.9 ps | 202.2 to 215.5 ps (122 delay buffers) |
| hold buffers after the tree | 5,009 | 1,103 |
| hold buffers at global route | 266 | 1,038 |
| Vt swaps in the ECO | -- | 3 |
| port registers from the mean arrival (sign-off, worst of both clocks) | 26.4 ps | 17.0 ps (clk_ring; 14.7 ps on clk_pix) |
| clock skew (sign-off) | 107 ps (second pass) | 39.3 ps |
| setup WNS at SS (sign-off) | +99.3 ps | +63.9 ps |
| hold WNS at FF (sign-off) | -4.9 ps | +3.9 ps |
| cells | 45,119 | 42,111 |

The record of this work is runs/clock_tree.rst; the run table is runs/index.rst
and runs/flow_runs.csv.

## Using it

The tools are the ones installed on the machine: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest,
and the `signoff` command, which is the project's sign-off and which the
project needs.

The test command, which CI runs, is

    make ci

It runs the model's tests, signoff's function checks on the RTL with the bench
(lock, design, bench, coverage, mutants), the flow through placement with its
own checks, the floorplan check and `signoff run --early` on the placed
database. Other targets:

| target | result |
|---|---|
| `make place` | placed database, build/flow/6_placed.odb |
| `make gds` | routed, hold-repaired and extracted layout, build/flow/9_final.{odb,gds,v,spef} |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode |
| `make check-views` | each view read back by the tool that consumes it |
| `make own-checks` | the project's own checks on the final layout, each with its bad input |
| `make bench-k` | the workload at K = 3, 5 and 6 on copies of the top and bench |
| `make signoff` | a clean build to GDS with its ECO, the own checks, the views and the whole `signoff run` |
| `make release` | the same clean build, with the layout held to run R4's sha256 (`make check-layout`) and the generated figures to the layout (`make check-records`), judged by `signoff run --release` |
| `make records` | the layout figures of the integration notes in build/records, from build/flow; `make check-records` compares them with doc/generated |
| `make worst-paths` | the ten worst setup paths at SS and hold paths at FF in both modes, in build/records/worst_paths.rst |
| `make cases` | regenerates tests/cases from the model |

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

- The flow's extra input hold margin covers `la_*` and `dp_*` but not
  `scan_in`, so the scan inputs carry the block's worst hold: +3.9 ps at FF
  from `scan_in[13]` into division lane 1, in both modes
  (runs/worst_paths_r4.rst), and three scan inputs needed an RVT swap at the
  ECO.
- Idle power is 14.3% of full load against the limit of 15%
  (runs/own_checks_r4.txt), 0.7 points to spare. The delay buffers that
  balance the gated branches add clock power ahead of the gates.
- An ECO that adds cells on the routed database stops in detailed routing
  with DRT-1231 on this layout. Only the Vt-swap ECO is in the flow, so a hold
  miss that needs a new buffer can't be repaired without routing again.
- The monitor keep-out, (38.394, 27.675) to (58.394, 47.675) um, is open on
  M1 to M4 inside the abstract but enclosed by the block's M1 to M4
  obstructions on every side, and M5 to M9 are obstructed over it. The block
  reserves no route out of the square, so the monitor's connections to the
  chip are not provided for, and placing the monitor needs a change of the
  block's floorplan or abstract.
- A width change to less than about half the previous width can make a flush
  step meet a lookahead step, which sets the alignment flag and loses rows of
  that frame (doc/plan.rst, Block-row steps).
- Alignment events that come within about three ring cycles of each other are
  merged by the toggle crossing, so STATUS shows them as one.
- The mutants check passes at its bars exactly (26 of 30, 14 of 20). Of the
  ten survivors, three are shown unobservable by proof (the stage-3
  centre-column neighbour among them) and seven by an argument from the RTL
  that was not simulated (doc/verification.rst).
- The SRAM figures (timing through the macros, their power and IR share) rest
  on typical-only abstract views and are estimates.
- `make check-records` compares the generated figures as text, so a tool
  version that moves a slack or an arrival by 0.1 ps fails it.
