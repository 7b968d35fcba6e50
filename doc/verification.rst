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
  output, which is the input cycle plus 16), CTRL as ``{sof, sol, 1}``, FRONT 18
  digits and REAR 6 digits. In every other cycle both valids must be low.

``ring.txt``
  Ring words and resets in time order, ``CYCLE WHAT ...`` with CYCLE in decimal
  ``clk_pix`` cycles. ``W ADDR DATA`` and ``R ADDR EXPECT`` present one ring word
  at the first ``clk_ring`` edge after that cycle (EXPECT is ``-`` for a read
  whose answer is not checked). ``PIXRESET N`` and ``RINGRESET N`` pull the reset
  low for N cycles of its own clock.

``case.txt``
  ``key value`` lines: ``iterations``, ``width``, ``height``, ``cycles`` (the
  run's length), ``ring_period_ns``, and a free ``about`` line.

The model takes a write as applied on the pixel side at most 600 ``clk_pix``
cycles after its cycle, and the generator keeps every lookahead start of frame
and every reset end away from that window, so the frame that a write reaches is
never in doubt. After a ``PIXRESET`` the same margin holds before the next start
of frame of either stream.
