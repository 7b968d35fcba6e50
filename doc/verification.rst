Rosella-DLS verification
========================

The reference model (``model/``) is a bit-exact Python description of the block
at any K from 3 to 6. It generates the stimulus and the expected outputs of short
programmed frames into ``tests/cases/``, one folder a run. The SystemVerilog
testbench (``tb/``) drives the stimulus cycle by cycle, compares every output
cycle with the expected file and checks the ring answers. Its runs are listed in
``design.json`` and each ends with ``BENCH PASS`` or ``BENCH FAIL``.

Case files
----------

Every case folder holds four text files. Numbers are hexadecimal unless stated,
and a line starting with ``#`` is a comment (the generator writes the command that
made the file there).

``stimulus.hex``
  One line a ``clk_pix`` cycle, counted from the first cycle after the bench's
  initial reset: ``LA_CTRL LA_DATA DP_CTRL DP_DATA``. A control digit holds
  ``{sof, sol, valid}`` in bits 2:0, and a data field is 18 hexadecimal digits.

``expected.hex``
  One line for every cycle in which ``front_valid`` must be high:
  ``CYCLE CTRL FRONT REAR``, with CYCLE in decimal (the stimulus cycle of the
  output, which is the input cycle plus 16, since the cycle of a line is the edge
  that samples it and the output registers load 16 edges later), CTRL as ``{sof, sol, 1}``, FRONT 18
  digits and REAR 6 digits. In every other cycle both valids must be low.

``ring.txt``
  Ring words and resets in time order, ``CYCLE WHAT ...`` with CYCLE in decimal
  ``clk_pix`` cycles. ``W ADDR DATA`` and ``R ADDR EXPECT`` present one ring word
  at the first ``clk_ring`` edge after that cycle. EXPECT is the value that a
  read of this node must return, and ``-`` where the answer is not checked. A
  word for another node is not checked against EXPECT, since it comes back
  unchanged with whatever data and ack the bench drove. Words lie at least 30
  ``clk_pix`` cycles apart, so no two share a ring cycle.
  ``PIXRESET N`` holds ``rst_pix_n`` low in stimulus cycles CYCLE to CYCLE+N-1.
  ``RINGRESET N`` holds ``rst_ring_n`` low for N ``clk_ring`` cycles from the
  first ``clk_ring`` edge after CYCLE. A word listed right after a ``RINGRESET``
  with the same CYCLE is presented in the first ring cycle after that reset
  ends, which is the third ``clk_ring`` edge with ``rst_ring_n`` high, once the
  synchronizer has released the ring logic.

``case.txt``
  ``key value`` lines: ``iterations``, ``width``, ``height``, ``cycles`` (the
  run's length), ``ring_period_ns``, and a free ``about`` line.

Cycle 0 follows the bench's initial reset of both domains, synchronizers
included, so ring words are served from cycle 0 on. A ``sof`` always comes with
``sol`` (control digit 7).

The model takes a write as applied on the pixel side at most 600 ``clk_pix``
cycles after its cycle, and the generator keeps every lookahead start of frame
and every reset end away from that window, so the frame that a write reaches is
never in doubt.

A ``PIXRESET`` follows the Resets section of the interface, with C the reset's
cycle and R = C+N the first cycle with ``rst_pix_n`` high. The model drops the
display pairs from cycle C-14 on and ignores every start of frame up to R+3. It
accepts one in cycle R+4 only after a reset of at least 240 cycles (10 ring
cycles) with no ring reset in that time, and otherwise the 600-cycle margin
holds before the next start of frame that it accepts.

A STATUS read is checked only where no alignment event, clearing write or ring
reset lies within 600 ``clk_pix`` cycles of the read or of the last clear before
it. A reset of either side is not an alignment event.

Runs
----

=============  ==================================================================
run            what it covers
=============  ==================================================================
workload       continuous pairs on both streams, throughput and latency
idle           one frame pair, then every valid low
partial        frames each followed by a blank of the same length
blanking       random horizontal blanking through every remainder modulo 16,
               vertical blanking that is not a multiple of 16 lines
resets         each reset alone and both together in mid-traffic, a lookahead
               start of frame 3 cycles after a pixel reset, ring words right
               after each ring reset
resets_flight  display pairs in flight at pixel resets of 4 and 300 cycles,
               starts of frame of both streams 2, 3 and 4 cycles after them, and
               a pixel reset together with a ring reset in mid-line
ring           every register, other nodes, unmapped addresses, writes between
               the two starts of frame, clamped sizes
misaligned     display starts of frame across the record window, dropped
               display frames, full record queues, late step lines
abandon        a width change from 512 to 256 pixels with short lookahead lines,
               so that a flush step is abandoned and the flag set
extremes       white, near-white and black blocks, extreme step and floor
gradient       single bright blocks at gradient steps 0, 1 and 1023
snapshot       pixel resets at offsets from 8 to 500 cycles into a snapshot
=============  ==================================================================

The flush step that ``abandon`` gives up is that of row 2 of the wide frame. That
row is lost, so the display of the wide frame stops after line 23, before its
first read.

Release 1.2 bench
-----------------

The model, the case generator and the bench of release 1.2 are patches
(``eco/model.patch``, ``eco/tb.patch``) that ``make eco-sources`` applies to a
copy under ``build/eco/src``, where it also writes the cases. The released
files stay as they are, and the bench keeps its twelve runs. The model
predicts STATUS bits 0 to 3 and INFO 11:8 for every ring read. Where an event
lies near a read, a clear or the start of a reset, the case file gives the set
of values that the read may return (``0000|0003``) instead of one. The model
does not run the step scheduler, so each step overrun is listed by the case
generator, which places it by the plan's step timing and asserts that bound.

The bench takes two more plusargs. ``+cases=DIR`` names the case folder (the
copy's by default), and ``+layout_revision=0`` compares only release 1.1's
fields, STATUS bit 0 and INFO 7:0, so that the same cases run on release 1.1.
A case may align ``clk_ring`` to a stated phase of ``clk_pix``
(``ring_offset_ps``, ``pixel_period_ps``). A sweep moves a clearing write one
ring cycle later in each trial after an event placed just after a ring edge.
Exactly one trial must meet the event's ring cycle and read the event's causes
with the others cleared, the earlier ones read 0 and then the event, and the
later ones 0.

==============  ============================================================  ===========
run             phase                                                         STATUS
==============  ============================================================  ===========
misaligned      no record, full queue, and both five lines apart              3, 5, 7
misaligned      each cause alone after the other's bit, clearing-write sweep  3 or 5
misaligned      a write of 0x000E while STATUS holds a cause                  unchanged
misaligned      full queue and no record in one cycle, and 30 cycles apart    7
abandon         the 512-to-256 cut, whose flush step is abandoned             9
abandon         7,680 pixels to 256, whose lookahead steps overrun            9
abandon         full queue at a wide frame, then no record in the cycle of    5, then F
                an abandoned flush
abandon         four abandoned flushes, each after a no-record event,         9
                clearing-write sweep
resets_flight   no record, then a pixel reset of 1,300 cycles with a          0 or 3,
                clearing write during it                                      then 0
resets_flight   no record, then a ring reset of six ring cycles               0 or 3,
                                                                              then 0
ring            INFO reads, the bench's own after each ring reset included    INFO 0104
==============  ============================================================  ===========

Every sweep met the event's ring cycle at the third ``clk_ring`` edge after the
edge that samples the event. ``make eco-loop-r11`` runs the pixel-reset phase
of ``resets_flight`` on release 1.1's RTL with ``+layout_revision=0``, where
STATUS comes back after the clearing write during the reset in 10 reads.
Eight altered copies of the patched RTL, made by hand once and not kept, each
failed the bench: the clear
winning over a same-cycle event, a same-cycle clear that keeps the other
causes, pending causes left out of the held causes, the no-record and
full-queue wires swapped, the overrun cause tied low, revision 0, the toggle
copying the ring side during a reset, and held causes cleared by the pixel
reset. The model's ten new tests each fail on a wrong model of their own.

On the ECO's layout, sign-off's ``gatesim`` of the release 1.2 configuration
runs the twelve runs with these phases on the resynthesized patched netlist
and on the ECO's final netlist, each from four initial states (24 of 24 in
runs R8 and R9), and ``make eco-operands`` runs the ``idle`` and ``partial``
runs of the patched bench on the final netlist with the operand probes
(BENCH PASS in both, run R9).

Mutants
-------

We ran the bench, coverage and mutant checks of ``signoff`` (version 1.6d,
default draw) alone on commit b62ca2f, whose RTL, bench and cases are those of
run R4. The mutant check catches 26 of 30 mutants over all modules and 14 of 20
in control logic, and coverage is 99.4% of lines and 99.2% of branches, the
same figures as run R4. No legal input can show any of the ten survivors at an
output with an outcome that the specification fixes. For three of them this is
proven, and for the others it rests on an argument from the RTL:

===============================  =========  ==============================================
survivor                         shown by   reason
===============================  =========  ==============================================
iteration 2, code 512 for        argument   such codes reach stage 3 only for blocks
blocks outside the output row               beyond the width of their row, and stage 3
                                            uses a column of a row only for output blocks
                                            of the same frame, where the column past the
                                            last block is replaced by the replicated edge
upsampler cache gate of slot 3   argument   the word is complete from the edge that
clocked on the falling edge                 raises the registered load enable, so the
                                            cache takes the same word half a cycle
                                            early, and the display last reads that slot
                                            24 lines before the step that rewrites it
upsampler SRAM request held      argument   the macro repeats the last access every
high                                        cycle, and with no new access in between a
                                            repeated write stores the same word and a
                                            repeated read reloads the same value
iteration 3, bit 0 of the        proof      see below
larger centre column
neighbour stuck at 0
END of an abandoned step sent    argument   the early END overtakes only the last token
at once                                     of the abandoned step, so it changes only the
                                            rows that the step loses for its frame, and
                                            the next HEAD still follows 8 cycles later
upsampler line start fetch       proof      the flag is W > 12 blocks, and a processed
flag held high                              frame takes its width from a snapshot, which
                                            is clamped to at least 16 blocks
upsampler END accepted with no   proof      the write position leaves 0 only on a code
row open                                    of an open row and returns to 0 at every HEAD
                                            and at the END of an open row, so with no row
                                            open an END finds nothing to close and
                                            changes no register of the writer
snapshot pending flag never      argument   transfers run back to back and reload the
cleared                                     shadow registers with unchanged values, and a
                                            write waits at most one transfer, as it does
                                            when it meets a running transfer, for a
                                            snapshot time that the interface leaves open
dilation and iteration 4,        argument   the flag is read only at a HEAD, and the
newer_done set outside an END               cycles between the END before it and that
                                            HEAD set it from the same rows as the END,
                                            while after a reset no newer row is held
===============================  =========  ==============================================

The argument for the two ``newer_done`` survivors assumes that tokens come at
least 8 cycles apart, which the row window asserts. The argument for the held
SRAM request covers the cycles after the first access. Before it, the macro
would repeat an access with undefined address and data, which is harmless only
because every row is written before it is read.

Centre column neighbour of stage 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An iteration stage forms the largest neighbour of block C from the larger of
the blocks above and below C (``next_outer``) and the largest block of the left
and right columns. Let I be the input of the stage, I' the input of the stage
before, n the larger of the blocks above and below, V that block and s the
gradient step. Clearing bit 0 of n changes the stage value only when n is odd,
larger than the six side blocks and larger than s, and n - s is larger than both
D and the blur of I at C. From stage 2 on, n is never both odd and larger than
the six side blocks unless the blur at C is at least n - s:

* In the first and last block columns the side column is the centre column
  itself, so n never exceeds the side blocks.
* If n is D of V, every block that sets D of V lies in the 3 x 3 of the block
  left or right of V, which is a side block with I at least D.
* If n is the gradient term of V, from a block Z of I', then Z also neighbours
  one of the six side blocks, whose gradient term is then at least n.
* Otherwise n is the blur of I' at V. Every block X of the 3 x 3 of C has
  I(X) >= I'(X + e) - s, where e is the step from C to V, because X + e
  neighbours X (or is X itself where the frame edge is replicated). The
  kernel at C shifted by e is the kernel at V, so the weighted sum at C is at
  least that at V less 16 s. On the first and last rows, where V is C itself,
  the same bound follows by pairing the weights of the edge row with those of
  the row next to it. Rounding is monotone, and an odd n is never a rounded
  tie, because ties round to even. So the blur at C is at least n - s.

At stage 1, I is D itself and only the second case applies. The stage value is
therefore the same with bit 0 cleared for every input. The model test
``test_odd_centre_column_neighbour_never_decides`` checks this bound at stage 3
on 120 random block maps, where 39 blocks meet the condition, and it fails on a
model without the gradient term.
