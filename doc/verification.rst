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
never in doubt. After a ``PIXRESET`` the same margin holds before the next start
of frame of either stream, except for a start of frame within 16 cycles after
a reset that has no write or reset within 600 cycles before it. That start of
frame always meets the pixel side before its first snapshot and is ignored. The display stream carries no valid pair in the 24 cycles before a
``PIXRESET``, so that no output near the reset is in doubt.

A STATUS read is checked only where no alignment event, clearing write or ring
reset lies within 600 ``clk_pix`` cycles of the read or of the last clear before
it. A reset of either side is not an alignment event.
