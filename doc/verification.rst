Rosella-DLS verification
========================

The reference model (``model/``) is a bit-exact Python description of the block
at any K from 3 to 6. It generates the stimulus and the expected outputs of short
programmed frames, one folder a run, for the ``clk_pix`` period at which the
bench will run them. The SystemVerilog testbench (``tb/rosella_dls_tb.sv``,
release 1.2's bench, locked) drives the stimulus cycle by cycle, compares every
output cycle with the expected file and checks the ring answers. Its runs are
listed in ``design.json`` and ``design_1300.json``, and each ends with
``BENCH PASS`` or ``BENCH FAIL``.

Case files
----------

Every case folder holds four text files. Numbers are hexadecimal unless stated,
and a line starting with ``#`` is a comment (the generator writes the command that
made the file there, ``--period-ps`` included).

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
  ``clk_pix`` cycles apart, so no two share a ring cycle at either period.
  ``PIXRESET N`` holds ``rst_pix_n`` low in stimulus cycles CYCLE to CYCLE+N-1.
  ``RINGRESET N`` holds ``rst_ring_n`` low for N ``clk_ring`` cycles from the
  first ``clk_ring`` edge after CYCLE. A word listed right after a ``RINGRESET``
  with the same CYCLE is presented in the first ring cycle after that reset
  ends, which is the third ``clk_ring`` edge with ``rst_ring_n`` high, once the
  synchronizer has released the ring logic.

``case.txt``
  ``key value`` lines: ``iterations``, ``width``, ``height``, ``cycles`` (the
  run's length), ``ring_period_ns``, and a free ``about`` line. A case that
  places events against ``clk_ring`` edges also gives ``ring_offset_ps`` and
  ``pixel_period_ps``. The bench then starts ``clk_ring`` at that offset after
  the edge of cycle 0, and stops at setup if its own ``clk_pix`` period is not
  ``pixel_period_ps``.

Cycle 0 follows the bench's initial reset of both domains, synchronizers
included, so ring words are served from cycle 0 on. A ``sof`` always comes with
``sol`` (control digit 7).

Speed grades
------------

Each grade has its own design file and case folder, and the bench runs at the
design file's ``clk_pix`` period:

=========  ==================================  ====================  =========  ====================
grade      sign-off configuration              design file           clk_pix    cases
=========  ==================================  ====================  =========  ====================
1.188 GHz  ``signoff/rosella_dls.toml``        ``design.json``       0.8417 ns  ``tests/cases``
1.30 GHz   ``signoff/rosella_dls_1300.toml``   ``design_1300.json``  0.7692 ns  ``tests/cases_1300``
=========  ==================================  ====================  =========  ====================

The bench makes ``clk_pix`` from two half periods of round(period x 500) ps, so
the runs see 842 and 770 ps. ``make cases`` writes ``tests/cases`` for 842 ps
and ``tests/cases_1300`` for 770 ps.

The locked bench takes ``+test``, ``+cases``, ``+layout_revision`` and
``+period_ns``. Its default case folder is release 1.2's build copy, which the
tree no longer makes, and its default revision is 1, so every run names
``+cases`` and ``+layout_revision=2``. The bench has a known fault. For every
revision other than 1 it prints ``layout revision N expected: STATUS compared in
bit 0 and INFO in bits 7:0 only``, which describes the masking of revision 0,
while at revision 2 it still compares every bit of STATUS and INFO. The line is
wrong and the comparison is right, and since the bench is locked the line
stays.

The ring clock is 20 ns at both grades, so every wait that the model counts in
ring cycles has a length in ``clk_pix`` cycles that depends on the period. The
model derives them from the period (``Clocks`` in ``model/rosella_model.py``):

==========================================  ======================  ========  ========
constant                                    rule                    842 ps    770 ps
==========================================  ======================  ========  ========
ring cycle, in ``clk_pix`` cycles           20 ns over the period,  24        26
                                            rounded up
ready delay                                 10 ring cycles          240       260
snapshot and STATUS margin                  25 ring cycles          600       650
tail of a run after its last ring word      4 ring cycles           96        104
``clk_ring`` offset in aligned cases        half a period           421 ps    385 ps
==========================================  ======================  ========  ========

A run ends at least 100 cycles after the later of its last output and that
tail. The period tests of ``model/test_model.py`` hold these values at both
periods and place ring events against the bench's clock at each, and they fail
on a model with the other period's ring cycle.

The model takes a write as applied on the pixel side at most one snapshot
margin after its cycle, and the generator keeps every lookahead start of frame
and every reset end away from that window, so the frame that a write reaches is
never in doubt.

A ``PIXRESET`` follows the Resets section of the interface, with C the reset's
cycle and R = C+N the first cycle with ``rst_pix_n`` high. The model drops the
display pairs from cycle C-14 on and ignores every start of frame up to R+3. It
accepts one in cycle R+4 only after a reset at least as long as the ready delay
with no ring reset in that time, and otherwise the snapshot margin holds before
the next start of frame that it accepts. A pixel reset of 250 cycles is
therefore ready in R+4 at 842 ps but not at 770 ps.

A STATUS read is checked only where no alignment event, clearing write or ring
reset lies within the STATUS margin of the read or of the last clear before it.
A reset of either side is not an alignment event.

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
abandon        a width change from 768 to 256 pixels with short lookahead lines,
               so that a flush step is abandoned and the flag set, and one from
               512 to 272 pixels with flush steps due next to step lines
extremes       white, near-white and black blocks, extreme step and floor
gradient       single bright blocks at gradient steps 0, 1 and 1023
snapshot       pixel resets at offsets from 8 to 500 cycles into a snapshot
=============  ==================================================================

The flush step that ``abandon`` gives up is that of row 2 of the wide frame. That
row is lost, so the display of the wide frame stops after line 23, before its
first read.

Alignment causes
~~~~~~~~~~~~~~~~

The model predicts STATUS bits 0 to 3 and INFO 11:8 for every ring read. Where
an event lies near a read, a clear or the start of a reset, the case file gives
the set of values that the read may return (``0000|0003``) instead of one. The
model does not run the step scheduler, so each step overrun is listed by the
case generator, which places it by the plan's step timing and asserts that
bound. A sweep moves a clearing write one ring cycle later in each trial after
an event placed just after a ring edge. Exactly one trial must meet the event's
ring cycle and read the event's causes with the others cleared, the earlier ones
read 0 and then the event, and the later ones 0. These phases lie inside the
twelve runs, and all but the 512-to-272 cut came with release 1.2:

==============  ============================================================  ===========
run             phase                                                         STATUS
==============  ============================================================  ===========
misaligned      no record, full queue, and both five lines apart              3, 5, 7
misaligned      each cause alone after the other's bit, clearing-write sweep  3 or 5
misaligned      a write of 0x000E while STATUS holds a cause                  unchanged
misaligned      full queue and no record in one cycle, and 30 cycles apart    7
abandon         the 768-to-256 cut, whose flush step is abandoned             9
abandon         7,680 pixels to 256, whose lookahead steps overrun            9
abandon         full queue at a wide frame, then no record in the cycle of    5, then F
                an abandoned flush
abandon         four abandoned flushes, each after a no-record event,         9
                clearing-write sweep
abandon         512 pixels to 272, each owed row's flush step due as          0
                lookahead line 16m+12 ends, the step line 273 cycles later
resets_flight   no record, then a pixel reset of 1,300 cycles with a          0 or 3,
                clearing write during it                                      then 0
resets_flight   no record, then a ring reset of six ring cycles               0 or 3,
                                                                              then 0
ring            INFO reads, the bench's own after each ring reset included    INFO 0204
==============  ============================================================  ===========

In release 1.2 every sweep met the event's ring cycle at the third ``clk_ring``
edge after the edge that samples the event, and on release 1.1's RTL the
pixel-reset phase of ``resets_flight`` showed release 1.1's reset loop, with
STATUS coming back after the clearing write in 10 reads. Eight altered copies of
release 1.2's RTL, made by hand once and not kept, each failed the bench: the
clear winning over a same-cycle event, a same-cycle clear that keeps the other
causes, pending causes left out of the held causes, the no-record and
full-queue wires swapped, the overrun cause tied low, revision 0, the toggle
copying the ring side during a reset, and held causes cleared by the pixel
reset. The model's ten tests of these causes each fail on a wrong model of
their own.

Netlists and own checks
-----------------------

Sign-off's ``gatesim`` runs the twelve runs on the synthesized and on the final
netlist of its configuration (24 of 24 for release 1.2 in runs R8 and R9, and
in a run of the 1.30 GHz configuration on release 2.0's run N2 layout).

The project's own checks take the grade from ``GRADE`` (1188 or 1300, 1300 by
default), which sets the sign-off configuration whose functional mode gives the
period, and the case folder. Every bench that they run gets ``+period_ns`` of
that period, ``+cases`` of that folder and ``+layout_revision=2``. A check runs
at one grade as ``make CHECK-1188`` or ``make CHECK-1300`` and at both as
``make CHECK-grades``, with each grade's results in a folder of its own. The
checks whose result depends on the period run at both grades:

=============================================  ===============================================
check                                          targets at both grades
=============================================  ===============================================
standard-cell power of idle and partial load   ``check-power-grades``, ``check-power-fails-grades``
against full load, from the bench's activity
operand hold in ``idle`` and ``partial`` on    ``check-operands-grades``,
the final netlist                              ``check-operands-fails-grades``
the workload at K = 3, 5 and 6                 ``bench-k-grades``, ``bench-k-fails-grades``
=============================================  ===============================================

The power check must also fail when one grade's activity is timed at the other
grade's period. The gated-flop and SLVT count, the four-state reset, the scan
shift, shift-mode timing and the floorplan check do not depend on the period
and run once. ``make own-checks`` runs power, operand hold and the
period-independent checks with their bad inputs on the final layout, and
``make signoff`` and ``make release`` run it after both configurations.

At K = 3, 5 and 6, ``scripts/bench_k.sh`` copies the top and the bench with
``ITERATIONS`` changed and runs the model's ``kK_workload`` case of the grade's
folder. On commit 772f7c6 ``make bench-k-grades`` passed every K at 842 and at
770 ps (latency 17 cycles, 2 pixels a cycle), and ``make bench-k-fails-grades``
failed every bad input at both grades.

RTL assertions
--------------

The assertions run in every bench run. Those added with release 2.0's RTL
changes hold the conditions that the shorter logic relies on:

=========================  ======================  ==================================================
assertion                  module                  guards
=========================  ======================  ==================================================
``write_after_take``       ``dls_record_queue``    a push writes the slot that a take decided first
                                                   would leave for it, the free slot or the oldest
                                                   of a full queue
``picks_one_block``        ``dls_row_window``      at stage 4 of a block token every pick is one-hot
                                                   and names a field of block ``dilated_pick``, so
                                                   the compare results stand for the picked fields
``code_copy_held``         ``dls_row_window``      ``code_2`` equals ``code_1`` at stage 4 of a block
                                                   token, so the compares on ``code_1`` hold for the
                                                   selected ``code_2``
``right_load_held``        ``dls_row_window``      ``right_load_4``, registered a cycle ahead, equals
                                                   a stage 4 block token away from the right edge
``held_column_outside``    ``dls_dilation``,       a block inside the output row never reads the
                           ``dls_iteration``       column held at a right edge from the centre or
                                                   the left of the window
``column_selects_held``    ``dls_row_window``      now also ``left_edge_2`` against the token's
                                                   slot at stage 4, so the left edge applied at the
                                                   shift is that of the output block
=========================  ======================  ==================================================

Each was seen to fail once on a copy with one edit: the write slot tied to
``oldest`` (in ``misaligned`` and ``abandon``), ``lower_pick`` on the other
block, ``code_2`` loaded from ``dilated_1``, the right load ignoring the edge,
an output block inside the row one block past the edge, and the left edge one
column late. Two proofs were run once for commit 8da946c and are not kept as
checks. A Yosys equivalence (``equiv_induct``) shows the old and the new
record queue equal in all 155 registers and outputs, and fails on the copy with
the tied write slot. A SAT proof shows that ``column_maximum`` and
``column_outer`` equal ``largest3()`` of the three rows and the outer compare
under the conditions of ``picks_one_block`` and ``code_copy_held``, and fails
without the latter.

Mutants
-------

We ran the bench, coverage and mutant checks of ``signoff`` (version 1.6d,
default draw) alone on commit db9953e, which holds the flush rule from lookahead
line 16j+12. The mutant check catches 26 of 30 mutants over all modules and 15
of 20 in control logic. Its draw sets one control mutant aside by its SRAM rule,
the upsampler END accepted with no row open, which survived the draws on
commit 8da946c (14 of 20) and on run R4's RTL (commit b62ca2f). The 1.30 GHz
configuration's draw on run N6 keeps it and catches 14 of 20. Coverage is
99.6% of lines and 99.5% of branches. No legal input can show any of the ten
mutants below at an output with an outcome that the specification fixes. For
three of them this is proven, and for the others it rests on an argument from
the RTL:

===============================  =========  ==============================================
survivor                         shown by   reason
===============================  =========  ==============================================
iteration 2, code 512 for        argument   such codes reach stage 3 only for blocks
blocks outside the output row               beyond the width of their row, and stage 3
                                            uses a column of a row only for output blocks
                                            of the same frame, where the window holds its
                                            right column at the last block, so no block of
                                            the row reads the column past it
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
