Rosella-DLS integration notes
=============================

Rosella-DLS is delivered as one hardened ASAP7 block, ``rosella_dls``, with
``ITERATIONS`` = 4 and ``RING_NODE`` = 0. The chip has one instance. This note
lists what the level above must provide and what it gets.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
database of the flow:

=====================  ===================================================
file                   content
=====================  ===================================================
rosella_dls.gds        layout, streamed with the platform's layer map
rosella_dls.lef        abstract, pins and obstructions on M1 to M7
rosella_dls_ss.lib     timing model at SS, 0.63 V, 100 C
rosella_dls_ff.lib     timing model at FF, 0.77 V, 25 C
rosella_dls.v          final netlist, scan stitched
rosella_dls.spef       parasitics of the final layout
rosella_dls.sdc        functional-mode constraints as read by the timer
=====================  ===================================================

Each timing model is written in a session with one corner loaded, and without
the ports' driving cells, so that the level above times its own nets into the
ports. The SRAMs have a typical view only, so figures that rest on them are
estimates with a 10% derate.

Clocks and resets
-----------------

``clk_pix`` enters at the middle of the north edge and ``clk_ring`` beside it.
The two are asynchronous, and every crossing inside the block is bounded by
0.8 ns. The resets are asynchronous at the pins and are synchronized in their
own domain, so the level above needs no reset synchronizer. Each reset must be
held low for at least 4 cycles of its clock and ends two cycles after its pin
rises.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, which the
timing models state as the clock pin's insertion delay.

=============  ==========  ===================================================
ports          edge        budget
=============  ==========  ===================================================
la_*, dp_*     west        inputs valid 380 ps after the clock
front_*        east        outputs needed 340 ps before the next clock
rear_*         east        outputs needed 420 ps before the next clock
ring_*         north       8 ns each way, on clk_ring
scan_*         north       shift mode, 100 MHz
=============  ==========  ===================================================

Each input is planned for a ``BUFx2_ASAP7_75t_R`` driver and each output for a
5 fF load.

Power
-----

The block draws from VDD and VSS, fed from the top on the M9 straps, with M8
below them. The static drop inside the block is limited to 2% per rail. The
level above must budget its own drop on top of that.

Test
----

Full scan has 16 chains: chains 0 to 14 on ``clk_pix`` and chain 15 on
``clk_ring``. ``scan_en`` and ``test_mode`` are held high in shift mode and low
in functional mode. Scan flops of ASAP7 have an inverting output, so every
chain inverts the bits that pass an odd number of flops.

The monitor keep-out
--------------------

A 20 x 20 um area in the lower-left quadrant carries no cells and no wires on
M1 to M4, for the chip's process and thermal monitor. M5 to M7 of the block may
cross it, and the monitor's own wiring must stay on M1 to M4 there.
