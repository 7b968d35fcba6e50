Rosella-DLS design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its severity,
the fix now in the specification and the test or run that covers it. Bench runs
are named by their ``+test`` plusarg, and runs of the flow by their record in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back frames at K = 4: the flush of frame f's last rows meets step
       m of frame f+1 on one unit, and either the accumulator row or frame f's
       rows are overwritten (final row 269 reads 0 under a bright row 268).
     - high
     - Block rows numbered in one sequence, frame tags per unit, one step ends
       a frame and starts the next in one read-modify-write, scheduler flush
       steps only where no lookahead step is due, W and H multiples of 16,
       H >= 16(K+3).
     - ``workload`` (four frames back to back, no blanking), ``blanking``
       (vertical blank not a multiple of 16 lines), ``make bench-k`` at K = 3,
       5 and 6 (``k3_workload``, ``k5_workload``, ``k6_workload``, each three
       differing frames back to back without blanking, where the first K+1
       lookahead steps of each frame push out the rows owed by the one before).
   * - R2
     - A height or width change lands between the lookahead's and the
       display's start of frame, so the two streams apply it to different
       frames and ring rows drift apart for good.
     - high
     - Frame record latched at the lookahead start of frame and handed to the
       display through a queue of two. A display start of frame without a
       record is not processed and sets the alignment flag. The floor travels
       with the pixel.
     - ``ring`` (writes of width, height, step and floor inside the window),
       ``resets`` (pixel reset inside the window).
   * - R3
     - A white block rounds up to code 1024, saturates to 1023 (level 4092) and
       the rear falls below the target.
     - high
     - Store ``floor(m/4)`` and read it back as ``4c+3``.
     - ``extremes`` (white and 4093 to 4095), model test of the code rule.
   * - R4
     - The package's unsigned difference wraps: a step of 512/1024 under a
       neighbour of 256/1024 lights dark areas fully, and a model with the same
       rule agrees.
     - high
     - The gradient term is ``n > s ? n - s : 0``.
     - ``gradient`` (steps 0, 1 and 1023), hand-worked model tests.
   * - R5
     - A reset of the pixel side alone after an even number of writes leaves
       request and acknowledge equal, no snapshot follows and the pixel side
       runs on defaults.
     - medium
     - Four-phase handshake, a request level from the pixel side after its
       reset, a snapshot from the ring side after its reset, no stream until
       the first snapshot is applied.
     - ``snapshot`` (after even and odd writes, in several cycles of the
       handshake), ``resets``.
   * - R6
     - The accumulator's first-line writes and a dilation step's reads meet on
       the 256x32 whenever the line blanking makes the offsets coincide.
     - medium
     - On the last line of a block row the accumulator passes each finished
       block code straight to the dilation, so the 256x32 has one user.
     - ``blanking`` (every remainder modulo 16), RTL assertion on every SRAM
       port.
   * - R7
     - At K >= 5 the north macro row is longer than the outline, and the
       256x128 had no channel.
     - medium
     - Row width stated per K. For K >= 5 the 256x128 stands below the east
       end of the row.
     - Floorplan script and the floorplan check in CI.
   * - R8
     - The 10 um channels cannot hold both units' logic and the SRAM hold
       buffers (87% at the channel between iterations 1 and 2).
     - medium
     - Channels hold only SRAM pin registers and hold buffers, unit logic sits
       in a band below the row, SRAMs are clocked about 60 ps early.
     - Placement P2: channels between the SRAMs at 14 to 33% utilization.
       First full pass F1: 5,339 hold buffers in all, 140 of them on SRAM
       write data (``runs/first_full_pass.rst``).
   * - R9
     - A stage has about 655 ps of logic, not 690 ps.
     - low
     - Stages planned for 650 ps, a reserve cycle for whichever single-cycle
       stage misses.
     - Placement P1 missed by 125 ps at the input pins, which took one
       reserve cycle (``runs/input_registers.rst``). Sign-off of F1: setup
       +47 ps at SS.
   * - R10
     - Shift-mode case analysis in the flow hides the gated flops from hold
       repair.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, only the
       sign-off modes hold them.
     - Sign-off of F1: shift-mode hold +3.6 ps at FF, and the project's
       shift timing script with the enables free.
   * - R11
     - Idle power reads 19 to 21% of full load with a smooth image.
     - medium (estimate)
     - Large gates of about 64 flops, gated SRAM clocks, a fixed textured
       full-load image.
     - Power script on F1's final netlist and parasitics with bench
       activity: idle 11.8% and partial load 56.6% of full load.
   * - R12
     - The upsampler margin is about 7 lines, not 9.
     - low
     - The specification states 7 lines less the step's crossing time.
     - RTL assertion that every final row is written before it is read,
       active in every bench run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``rear_data`` was not stated to carry the floored level. With target 64
       and floor 256 the lanes output 1024/4096 while a rear of 67 would show
       about 17 instead of 64, and a model with the same reading agrees.
     - high
     - ``rear_data`` carries ``max(R, F)``, the value that feeds the
       reciprocal.
     - ``extremes`` (floor 4095), model test of front times rear below the
       floor.
   * - S2
     - Sign-off's shift mode holds ``scan_en`` at 1, so no shift timing is
       checked on the gated flops, and a hold miss on a chain would pass.
     - medium
     - An own script times shift mode with the enables free on the final
       netlist and parasitics, at SS and FF.
     - ``make check-shift-timing`` on the final netlist and parasitics at SS
       and FF, which fails on any violation or unclocked scan flop.
   * - S3
     - One dropped display frame leaves every later display frame on the
       previous frame's record, two ring rows off, until reset.
     - high
     - Records carry their age in lookahead lines. A display start of frame
       takes the oldest record aged ``LEAD-4 .. LEAD+16`` and drops it and all
       older ones, so the next frame after a drop takes its own record.
     - ``misaligned`` (one dropped display frame, then recovery).

Monitor access review
---------------------

The revised floorplan, with the path from the monitor keep-out to the south
edge and the monitor's supply from the block's M5 stripes, was reviewed in the
same way against the requirements, on a floorplanned and gridded database of
the revised flow and on run R4's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The abstract script expects one box of obstructions on M1 to M4 and
       stops on the revised floorplan. Relaxed, the opened abstract still
       writes M1 to M4 over the die less the keep-out, and its rectangle
       (0, 0) to (159.786, 27.675) um covers the whole path, so a chip router
       finds M1 to M3 blocked from the keep-out to the edge.
     - high
     - The views find the keep-out and the path by query and open M1 to M3
       over the path, with M4 kept blocked there. The drawn-shape check
       covers the path's layers and cuts too.
     - ``make views check-views``, which states the path open from the
       keep-out to the die edge, and ``make check-views-fails`` with an
       abstract whose path is closed on M3.
   * - M2
     - The abstract's M5 obstruction covers the whole die, so the planned
       supply pins over the keep-out (for example VDD at x 50.112 to
       50.232 um) lie inside a block obstruction that belongs to no net, and
       a chip V4 landing on them reads as a short.
     - high
     - The M5 obstruction is cut exactly around the eight stripe segments
       over the keep-out, and V4 is open under them.
     - ``make check-views``, which fails when an M5 supply pin over the
       keep-out overlaps an M5 obstruction.
   * - M3
     - The plan set no limit on the monitor's supply. At 1 mA per rail from
       one stripe tapped halfway between M6 straps with a two-cut V4, the
       monitor adds about 18 mV per rail (2.6% of 0.7 V), over the 2% limit,
       and no sign-off analysis includes the monitor.
     - medium
     - The plan and the integration notes limit the monitor to 1 mA a rail,
       taken from all four stripes of each net at the M6 crossings with at
       least two V4 cuts a landing (about 4.5 mV).
     - A resistance calculation of the grid from M5 to M9 with the kit's
       sheet and via resistances. No IR run with the monitor's load was made.
