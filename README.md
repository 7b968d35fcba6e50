# Rosella-DLS

Rosella-DLS is the dual-layer split solver of a dual-cell LCD monitor processor.
It takes two copies of the same frame, two pixels a cycle: a lookahead copy,
from which it builds a map of 16 x 16 block maxima, dilates it and smooths it
over K iteration stages, and a display copy K+3 block rows later, for which it
interpolates a rear-panel level per pixel and divides the pixel by it to give
the front-panel value. The block is hardened flat in ASAP7 at 1.188 GHz
(SS, 0.63 V, 100 C) with K = 4, seven SRAM macros, full scan and fine clock
gating.

![placed layout](runs/layout.png)

The picture is the placed design (see runs/ for the run that made it): the
SRAM row along the north edge, the monitor keep-out in the lower-left quadrant,
the display path below the row.

## Targets and results

Status: not signed off. The design is placed at full size; the clock tree,
routing and the whole sign-off run are open (see "Open items").

| target | limit | measured | source |
|---|---|---|---|
| throughput | 2 pixels a cycle | 2.0 | bench `workload`, signoff `bench` |
| latency | at most 20 cycles | 17 | bench, every run |
| bench runs bit-exact against the model | all | 10 of 10 | signoff `bench` |
| coverage (lines, branches) | 90% | pass | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 25, 13 | signoff `mutants` (open) |
| cells | about 48,000 (limit 96,000) | see runs/ | placement |
| setup at SS, placed | within 5% of the period | see runs/ | placement |
| idle power | at most 15% of full load | not measured | |
| partial-load power | at most 60% of full load | not measured | |
| flops behind clock gates | at least 92% | not measured | |
| SLVT share | at most 32% | 0% | placement |
| static IR drop | at most 2% | not measured | |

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
database. `make place` builds the placed database in build/flow. Stages rerun
when the content of their inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `rosella_dls` |
| sim/ | simulation models of the SRAM macros and the clock gate |
| model/ | bit-exact Python reference model, case generator, model tests |
| tests/cases/ | generated stimulus and expected outputs, one folder a bench run |
| tb/ | self-checking testbench |
| constraints/ | SDC: shared, functional mode, shift mode, flow |
| flow/ | Tcl flow library and stage scripts |
| scripts/ | project checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, verification, design review |
| runs/ | run table and run records |

## Open items

- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14.
- Clock tree, routing, GDS and the whole sign-off run in both modes.
- Power (idle, partial, full), gated-flop share and IR drop measurements.
- Scan shift simulation, four-state simulation and shift-mode timing scripts.
