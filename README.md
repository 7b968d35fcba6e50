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

The routed layout of run R2: the SRAM row along the north edge (block maximum,
dilation, four iteration stages, and the upsampler's 256x128 at the east end),
the monitor keep-out in the lower-left quadrant, the display path below the
row.

## Targets and results

Status: not signed off. Run R2 of the frozen RTL reached GDS and passed every
sign-off check but one: hold at FF and TT misses by up to 4.9 ps on seven input
paths at the west edge. The ECO stage that repairs them on the routed database
is written, and its routing run had not finished when these figures were
taken. Both misses stand in signoff/pending.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 2 pixels a cycle | 2.0 | bench `workload` |
| latency, display input to outputs | at most 20 cycles | 17 | bench, every run |
| bench runs, bit-exact against the model | all | 10 of 10 | signoff `bench` |
| coverage, lines and branches | 90% | pass | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | pass | signoff `mutants` |
| cells | about 48,000, at most 96,000 | 45,119 placed, 37,169 logic | signoff `placement`, `size` |
| setup slack, SS, functional | at least 0 | +99.3 ps | signoff `slack` |
| hold slack, FF | at least 0 | -4.9 ps, 7 input paths (open) | signoff `slack` |
| clock-pin slew at TT | at most 60 ps | 35.4 ps | signoff `clocks` |
| port-register skew | within 5% of the period | 26.4 ps against 42.1 ps | signoff `clocks` |
| static IR drop | at most 2% per rail | 1.52% | signoff `ir` |
| DRC, LVS, routing | clean | pass | signoff `drc`, `lvs`, `routing` |
| idle power | at most 15% of full load | 12.3% | `make check-power` |
| partial-load power | at most 60% of full load | 56.9% | `make check-power` |
| flops behind clock gates | at least 92% | 95.8% | `make check-gating` |
| 0.6% cells | at most 32% | 0.6% | `make check-gating` |
| control outputs known after reset | all | pass | `make check-xcheck` (Icarus) |
| scan shift through every chain | 16 chains | pass | `make check-scan` |
| shift timing, enables free, SS and FF | no violation | SS pass, FF hold -4.9 ps (open) | `make check-shift-timing` |

Figures come from run R2 before its ECO (`runs/second_pass_eco.rst`), on the
RTL and flow of commit "Reset the control outputs, hold ECO on the routed
database, hand-off views": signoff figures from its full `signoff run`
(recorded in runs/signoff.csv), power and the other own checks from
`make own-checks` on the same layout with its extracted parasitics at TT.
Power figures rest on bench activity on the final netlist, and every figure
that touches an SRAM is an estimate, since their views are typical only.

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
| `make views` | hand-off views in build/views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | everything from a clean build to GDS, the own checks and the whole `signoff run` |
| `make cases` | regenerates tests/cases from the model |

Stages rerun when the content of their inputs changes, and build/ is a
disposable folder.

## RTL freeze

The RTL is frozen at the commit that carries run R2's figures. The outline is
still derived by the floorplan script from the synthesized area (a core of
157.6 x 121.5 um in run R2), and is to be written in as numbers.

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
| scripts/, mk/ | the project's own checks and their make rules |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, verification, design review, integration |
| runs/ | run table and run records |

## Open items

- Hold at FF and TT on seven input paths (up to 4.9 ps), and the project's
  shift timing on the same paths: the ECO stage is written, its routing run is
  open.
- The tree step places the free-running port registers by the nets near them;
  one pass of the older RTL missed the port-register skew by 5.8 ps that way.
- Hold repair adds about 5,800 buffers, 3.6 times the plan's shift budget,
  because the gated branches of the tree spread by 55 to 95 ps.
- The outline is derived from the synthesized area, not yet written in as
  numbers.
- A width change to less than about half the previous width can make a flush
  step meet a lookahead step, which sets the alignment flag and loses rows of
  that frame (doc/plan.rst, Block-row steps).
- Alignment events that come within about three ring cycles of each other are
  merged by the toggle crossing, so STATUS shows them as one.
- The hand-off views (`make views`) were written once from a pre-ECO layout of
  run R2 for the FF corner only; no full set is kept.
