Display stage 3 and the iteration windows
=========================================

After the input registers, placement passed at SS with 62 ps to spare, but two
groups of internal paths had under 80 ps of slack with ideal clocks, which the
clock tree and routing would take:

* ``u_stream_timing.dp_line[3]`` to ``u_display_path.u_upsampler.code_d[3]``,
  722 ps of arrival: stage 3 worked out the block rows, their ring slots and
  the cache word from the line counter and then selected the block codes.
* ``slot_1`` to ``right_maximum``, ``next_outer`` and ``blur_sum_6`` in
  ``dls_row_window``, about 725 ps: the column field selects were decoded in
  the same stage as the 3 x 3 maxima and the blur sum.

Line-constant selects (rows, slots as one-hot selects) are now registered one
line ahead, per-pair flags and the next code's selects one pair ahead, and the
row window registers its column selects in stage 2. Assertions compare every
precomputed value with the direct formula in every bench run. Latency and the
ports of ``rosella_dls`` are unchanged.

==========================================  ========  ========
path (arrival, ideal clocks, SS)            before    after
==========================================  ========  ========
dp_line to code_*                           722 ps    524 ps
to next_code                                685 ps    551 ps
row window to right_maximum                 721 ps    636 ps
row window to next_outer                    729 ps    636 ps
worst setup slack of the design             62.3 ps   131.7 ps
==========================================  ========  ========

Figures from placements of commit 3f1f673 (before) and of the change in commit
"Stage 3 and iteration windows" (after), both with ``make place``; the second
ran in a separate build folder at 4 threads.
