Rosella-DLS specification
=========================

Rosella-DLS splits every pixel pair of an LCD frame into a rear-panel level and a
front-panel value for a dual-cell panel. A lookahead copy of the frame builds a
coarse map of block maxima, dilates it and smooths it over ``ITERATIONS`` (K)
stages. The display copy of the same frame, K+3 block rows later, reads that map
back, interpolates a rear level for every pixel and divides the pixel by it, so
that front times rear reproduces the target. The block is hardened flat in ASAP7
with K = 4, and sustains two pixels per cycle at any K from 3 to 6.

It has two speed grades, both timed at SS (0.63 V, 100 C): ``clk_pix`` at
1.188 GHz (841.7 ps) and at 1.30 GHz (769.2 ps). Release 2.0 is one new layout
of the RTL, with release 1.2's change folded in, which is closed at 769.2 ps and
must pass sign-off at both periods (Clocks and modes).

Port, register and ring-word details are in the Rosella-DLS interface
description. This document gives the function, the arithmetic, the timing of
the block-row steps, resets, workloads, floorplan and clocking.

Frame geometry
--------------

Both streams carry the same frame, two pixels a cycle. A frame is W pixels wide
and H lines high, both multiples of 16, with

* 256 <= W <= 7680, so a line holds ``NB = W/16`` blocks (16 to 480);
* 16(K+3) <= H <= 4320, so a frame holds ``NR = H/16`` block rows (K+3 to 270).

The lookahead stream leads the display stream by ``LEAD = 16(K+3)`` lines (112
at K = 4). While both streams are inside frames, the lead moves by at most 4
lines from its value when the later of them started its frame. A pixel pair
never straddles a block, since blocks start at multiples of 16. Pixels are
numbered x = 0 .. W-1 and lines y = 0 .. H-1, and block (i, j) covers pixels 16i
.. 16i+15 of lines 16j .. 16j+15.

The active size is programmed through the WIDTH and HEIGHT registers in blocks
and block rows. Values below the minimum or above the maximum are clamped when a
frame record is latched.

A stream must be well formed: ``sof`` on the first pair of a frame (with ``sol``,
which ``sof`` implies), ``sol`` on the first pair of every line, exactly W/2
valid pairs per line and H lines per frame. Pairs beyond W/2 in a line and lines
beyond H are not processed. Valid may be low in any cycle, inside or between
lines (horizontal and vertical blanking of any length, zero included). Data of a
malformed frame is unspecified, and the next ``sof`` restarts both streams.

Number formats
--------------

All arithmetic follows the conventions of the IEEE fixed-point package (VHDL
``fixed_pkg``, "fixed_generic_pkg" declarations): a format is written
``ufixed(high downto low)``, a sum of ``ufixed(a downto b)`` and
``ufixed(c downto d)`` is ``ufixed(max(a,c)+1 downto min(b,d))``, a product is
``ufixed(a+c+1 downto b+d)``, and a narrowing resize rounds to nearest with ties
to even and saturates. Every narrowing step below is such a resize and is named
as ``round(x)`` to the stated format. In integer terms ``round(v / 2^n)`` keeps
``v >> n`` and adds one when the dropped bits exceed half an LSB, or equal half
an LSB and the kept LSB is one.

========================  ==========================  =================================
quantity                  format                      integer range
========================  ==========================  =================================
channel (R, G, B)         ufixed(-1 downto -12)       0 .. 4095
block code c              ufixed(-1 downto -10)       0 .. 1023
block level 4c+3          ufixed(-1 downto -12)       3 .. 4095
gradient step s           ufixed(-1 downto -10)       0 .. 1023
weight (2u+1)/32          ufixed(-1 downto -5)        1 .. 31, odd
rear level R, floor F     ufixed(-1 downto -12)       0 .. 4095
normalized rear m         ufixed(0 downto -11)        2048 .. 4095
seed y0                   ufixed(-1 downto -10)       514 .. 1016
reciprocal y1             ufixed(-1 downto -16)       0 .. 65535
front value               ufixed(-1 downto -12)       0 .. 4095
========================  ==========================  =================================

Block maximum
-------------

For every pixel the largest of R, G and B is taken, and for every 16 x 16 block
the largest of those, ``m``. The block is stored as the 10-bit code
``c = floor(m / 4)``. When a code is widened again it stands for the level
``4c + 3``, so the level never falls below any target of the block, and a white
block (4095) keeps its full level. Ceiling to 10 bits is not used because
``ceil(4095/4) = 1024`` needs an eleventh bit.

Dilation
--------

The dilated code of block (i, j) is the largest code in the 3 x 3 blocks around
it. Outside the frame the nearest edge block is used (edge replication), both at
the sides and at the first and last block rows of a frame. Maximum commutes with
the code rule, so the dilation works on codes.

Iteration stages
----------------

Stage k (1 .. K) computes ``I_k`` from ``I_(k-1)``, with ``I_0 = D``, the dilated
codes. For every block

``I_k = max(D, blur(I_(k-1)), grad(I_(k-1)))``

* blur is the 3 x 3 binomial filter with weights 1 2 1 / 2 4 2 / 1 2 1. The
  weighted sum of codes is ``ufixed(3 downto -10)`` (at most 16 x 1023) and the
  result is ``round(sum / 16)`` to ``ufixed(-1 downto -10)``.
* grad is ``max(n - s, 0)``, where n is the largest code of the eight neighbours
  and s is the GRAD_STEP register. It is formed by a compare, ``n > s ? n - s : 0``,
  because an unsigned difference of the package wraps.

Neighbours outside the frame are edge-replicated as in the dilation. The final
code of a block is ``I_K``, and its level is ``4 I_K + 3``.

Rear level
----------

The display reads the final levels back and interpolates a rear level for every
pixel. Block centres lie at 16i + 7.5. For pixel x,

* ``i = floor((x - 8) / 16)`` (so i = -1 for x < 8) and ``u = x - 8 - 16i``
  (0 .. 15);
* the left and right blocks are ``clamp(i, 0, NB-1)`` and ``clamp(i+1, 0, NB-1)``;
* the right weight is ``(2u+1)/32`` and the left weight ``(31-2u)/32``.

Lines use the same rule with y, giving rows ``j``, ``j+1`` (clamped to 0 .. NR-1)
and the weight ``(2v+1)/32``. With the levels A (j, left), B (j, right),
C (j+1, left) and Dv (j+1, right):

* ``top = A (31-2u) + B (2u+1)`` and ``bottom = C (31-2u) + Dv (2u+1)``, each a sum
  of two ``ufixed(-1 downto -17)`` products, ``ufixed(0 downto -17)``, exact;
* ``full = top (31-2v) + bottom (2v+1)``, ``ufixed(1 downto -22)``, exact;
* ``R = round(full / 1024)`` to ``ufixed(-1 downto -12)``.

R is a weighted mean of four levels, each at least the largest channel of the
pixel's block (the four blocks lie inside its 3 x 3 neighbourhood), and rounding
to nearest cannot go below an integer lower bound, so R never falls below the
pixel's largest channel.

The floored rear level is ``Rf = max(R, F)``, where F is the REAR_FLOOR of the
frame. ``rear_data`` carries Rf, the same value that the reciprocal uses, so that
front times rear reproduces the target also where the floor acts.

Division
--------

Every pixel is divided by Rf, one pixel a cycle in each of two lanes.

1. Normalization. Rf is at least 3. Let p be the position of its leading one
   (1 .. 11) and ``m = Rf << (11 - p)``, a 12-bit value with bit 11 set,
   read as ``ufixed(0 downto -11)``.
2. Seed. ``y0 = SEED[m[10:5]]``, from a 64-entry table with
   ``SEED[i] = round(131072 / (129 + 2i))``, the reciprocal of the interval's
   midpoint ``1 + (2i+1)/128`` to ``ufixed(-1 downto -10)``. No entry is a tie.
   The table starts 1016, 1001, 986, 971 and ends 526, 522, 518, 514.
3. Newton step.

   * ``P = m * y0``, ``ufixed(0 downto -21)``, exact;
   * ``E = 2 - P``, formed exactly as ``2^22 - P`` (``ufixed(2 downto -21)``,
     no wrap since P < 2), then ``t = round(E / 64)`` to ``ufixed(0 downto -15)``;
   * ``Y = y0 * t``, ``ufixed(0 downto -25)``, then ``y1 = round(Y / 512)`` to
     ``ufixed(-1 downto -16)``.

4. Channel products. For each channel value T, ``Q = T * y1``,
   ``ufixed(-1 downto -28)``, exact.
5. Denormalization. ``front = round(Q / 2^(p+4))``, saturated to 4095.

The front value approximates ``4096 T / Rf`` and saturates at full scale where
T equals Rf.

Display path latency
--------------------

The latency from the display inputs to both outputs is exactly 17 cycles: a pair
sampled at rising edge n of ``clk_pix`` passes 17 register stages and drives
``front_*`` and ``rear_*`` from edge n+16 until edge n+17. The latency figure
counts the edges from n to n+16, both included. Both outputs belong to the same
pair in the same cycle, and hold their last value while their valid is low. The
stage plan is:

=====  ==============================================================
cycle  stage
=====  ==============================================================
1      input register, nothing but flops behind the pins
2      framing: pair and line counters, record match, processed flag
3      block position, weights, prefetched block levels
4-5    horizontal products
6-7    vertical products, rounding to R
8      rear floor, leading-one position
9      normalization, seed table
10-11  P and t
12-13  Y and y1
14-15  channel products
16     denormalization, rounding, saturation
17     output register
=====  ==============================================================

The plan started from 16 stages with four in reserve. The framing decision took
one reserve cycle, because the input ports arrive 380 ps into the cycle and the
record match with its fanout did not fit in the remaining 410 ps at placement.
Both speed grades keep exactly these 17 stages, which the bench and the model
hold. A stage that misses at 769.2 ps is restructured or gives logic to a
neighbouring stage, and is never split.

Every multiplier takes its operands from registers behind a clock gate enabled
by that stage's valid, so its operands hold while the stage carries no pixel.

Block-row steps
---------------

The units from the dilation to the writer of the upsampler move together, one
block row per step. Block rows are numbered in one sequence across frames, and
each unit outputs one row per step: the row before the one it receives. A step
carries the blocks of one row, 0 .. NB-1, at most one block every 8 cycles, and
each unit passes a block on as soon as the rows above and below it are known.

* A lookahead step starts when the lookahead stream begins the last line of a
  block row (line 16j+15). On that line the accumulator passes every finished
  block code straight to the dilation instead of writing it back, so the 256x32
  has one user.
* The dilation receives block row j and outputs dilated row j-1. Stage k receives
  ``I_(k-1)`` and D of row j and outputs ``I_k`` and D of row j-1. The upsampler
  writes the final row it receives into its ring of four rows, at slot
  ``n mod 4`` for sequence number n.
* A unit that holds the last row of a frame outputs it in the next step, with
  the edge replicated below, whatever the step brings. A unit that receives the
  first row of a frame outputs nothing of that frame in that step. A unit that
  ends one frame and starts the next in the same step does both in one
  read-modify-write of its SRAM word.

After the last lookahead step of a frame, K+1 final rows of it are owed. The
next frame's lookahead steps push them out. Where those come too late, the
scheduler starts flush steps, which carry no new row:

* At the start of each display line y of a processed display frame, a flush step
  starts if a final row r of that frame is owed, ``y >= 16r - 17``, no step is
  running, and the lookahead is not on line 16j+12, 16j+13, 16j+14 or 16j+15
  of an active frame.
* A flush step issues the blocks 0 .. NB-1 of the frame, one every 8 cycles.

Final row r of a frame is first read at display line 16r-8, and its ring slot is
free once row r-4 was last read at display line 16r-41. In steady state the step
that writes row r starts at display line 16r-17, and a flush step starts no
later, which leaves about 7 lines for the step to cross the K+2 units. A row
whose flush step is skipped because the lookahead is near a step line is pushed
by that step instead, at most four lines later. That step ends within
W/2 + 112 cycles, before display line 16r-11, so the row is written at least 3
lines ahead of its first read.

A flush step issues NB+8 slots, one every 8 cycles, and ends after the K+2
units' latency, in at most W/2 + 112 cycles. It starts on lookahead line 16j+11
at the latest, so the three whole lines 16j+12 to 16j+14 pass before the next
step line, at least 3W'/2 cycles at the width W' that the lookahead is on. For
every ``W' >= W/2`` that is more than the flush step needs, since
``W/2 + 112 <= W' + 112 <= 3W'/2`` for any W' of 224 or more. Only a width
change to less than half the previous width can break that bound, as a cut from
768 pixels to 256 does (56 slots, 448 cycles, against 384). A lookahead step
that falls due while a step still runs closes that step where it stands and
raises an alignment event of the step-overrun cause, and the rest of that
step's row is lost for the frame. The running step need not be a flush step. A
lookahead step that carries a row of the owed frame issues its blocks at that
frame's width, in up to W/2 + 112 cycles, while the next step line comes 16
lookahead lines later, 16 x W'/2 cycles and their blanking at the new width W'.
A cut to less than about a sixteenth of the width breaks that bound: a frame
7,680 pixels wide followed by one 256 wide gives lookahead steps that carry the
owed width of the wide frame and still run when the next lookahead step falls
due.

Lookahead units
---------------

The block maximum takes one pixel pair a cycle. Stage 1 keeps the larger
channel of each of three pairs of the six fields (``level_1``), stage 2 the
largest of those three (``level_2``), and stage 3 the largest over the block's
eight pairs of the line, where the 256x32 is also read and written. Stage 2
forms its result with the three compares side by side (``largest3``), because
in release 2.0's run N2 the two compares in series from ``level_1`` to
``level_2`` kept only +22.8 ps at global route.

The dilation and every iteration stage keep their two rows in one row window
(``dls_row_window``), which fetches a column of three blocks for each block
token. A token's registers load at these edges after it enters the unit:

=====  ==========================================  ==========================================
stage  registers                                   logic in front of them
=====  ==========================================  ==========================================
1      token (``slot_1``, ``code_1``), SRAM        token decode, access decision
       request
2      ``code_2``, the picks, the output block's   field and position decode of ``slot_1``
       position and edge flags (``index_2``,
       ``left_edge_2``, ``right_edge_2``), the
       SRAM wrapper's request registers
3      SRAM macro                                  none
4      read word, ``right_load_4``                 none, and ``block_3`` and not
                                                   ``right_edge_2`` for ``right_load_4``
5      window of three columns: right, centre and  compares of the read fields, then the picks
       left
6      dilation: output token                      largest of the three window columns
6      iteration: ``blur_sum_6``, ``neighbour_6``  blur sum and largest neighbour of the
                                                   window registers
7      iteration: ``blur_7``, ``gradient_7``       blur rounding, gradient compare
8      iteration: output token                     largest of D, blur and gradient
=====  ==========================================  ==========================================

Every pick of a token names a field of one block of the read word
(``dilated_pick``), so the column maximum and the outer value (the larger of the
rows above and below) are each the largest of at most three candidates: the
even row's field, the odd row's field and the code of the received row. The row
window compares the fields as read, the even row against the odd row for both
blocks of the word and every field against ``code_1``, and the picks only choose
among the compare results. The selected code is ``code_2``, which holds the same
value as ``code_1`` from stage 2 of a block token on. The window hands
``column_maximum`` and ``column_outer`` to the dilation and the iteration
stages, which still form the column sum from ``column_upper``,
``column_middle`` and ``column_lower``. We compare before the select because in
run N2 the 4:1 field select stood in front of the compares, and the path from
``lower_pick`` to ``right_maximum`` kept only +23.1 ps at global route.

The window replicates the edge columns as it shifts, so that the stage 6
registers (``neighbour_6``, ``blur_sum_6`` and the dilation's ``output_code``)
have nothing but the window registers in front of them:

* At the left edge (``left_edge_2``, output block 0) the left registers load
  the new centre column instead of the old one.
* At the right edge (``right_edge_2``, output block NB-1) the clock gate of the
  right register group stays closed, so the right column keeps the column that
  becomes the new centre. The column past the right edge is lost, and only
  blocks outside the output row would read it.
* The right group's gate takes its enable from ``right_load_4``, a flop of the
  row window loaded with ``block_3`` and not ``right_edge_2``, since the
  window gates see an early clock. In the dilation the window gate is split
  into a right and a centre gate.

We moved the edges into the shift because in run N1 the flag ``left_edge_2``
still led the path through the edge muxes into ``neighbour_6`` of iteration
stage 3, at +29.7 ps at global route after -34.5 ps on run E1's layout at
769.2 ps (Worst path and skew budget).

None of these changes adds a stage. Every unit keeps its latency and the spacing of 8
cycles between tokens, and the display path keeps its 17 cycles. The edge
change adds one flop a unit (five at K = 4) and one clock gate in the
dilation.

Frame records
-------------

At the lookahead's start of frame, the register values (width, height, gradient
step, rear floor) and the frame's first ring slot are latched into a frame
record. The first ring slot of a frame is that of the previous frame plus its
number of block rows, modulo 4, and 0 after a pixel-side reset. All steps of the
frame, flush steps included, use that record even after the next frame has
started.

Records are handed to the display through a queue of two. Each record has an
age: the number of lookahead lines that have started since its start of frame,
not counting that line, counted across later frames and saturating at 8191.
A lookahead line that starts in the same cycle as a display start of frame is
counted first. A display start of frame sampled in the same cycle as a
lookahead start of frame, or in the cycle after it, takes its record first. At
a display start of frame:

* the oldest record whose age lies in ``LEAD - 4 .. LEAD + 16`` is taken for the
  frame, and it and every older record leave the queue;
* if no record matches, the display frame is not processed (its outputs stay
  invalid until the next display start of frame) and the alignment flag is set.

A lookahead start of frame that finds the queue full drops the oldest record and
sets the alignment flag. So a display frame that the reader drops costs one
frame, and the next one takes its own record again. The rear floor of the record
travels with each display pair.

A push writes the free slot, or the oldest slot of a full queue, and that slot
is chosen from the queue's registered state (``slot_valid`` and ``oldest``)
alone. A take in the same cycle frees the oldest slot or empties the queue,
and in either case a push decided after the take would write the same slot.
The slot used to follow the take decode, which in run N2 put the
lookahead line start and the age window in front of every ``slot_record`` bit,
the run's worst path at +13.3 ps.

Registers and snapshot
----------------------

The register file sits on ``clk_ring`` and is reached by the register ring. Every
write is followed by a snapshot of all registers to ``clk_pix`` under a four-phase
handshake: the ring side captures the values into a holding register and raises
its request, the pixel side loads the holding register once the synchronized
request is high and raises its acknowledge, and both then return to low. The
holding register is stable while the request is high. Writes that arrive during a
transfer set a pending flag and are sent by the next one. A snapshot applied
before a lookahead start of frame takes effect for that frame. A write word
reaches ``ring_out`` one ring cycle after it is sampled, and its snapshot is
applied on the pixel side within 10 ring cycles after that. While a pixel reset
acts the pixel side applies no snapshot, so a pixel reset that acts before the
snapshot is applied delays it until within 10 ring cycles after the reset ends.

The pixel side keeps a request level high from its reset until it has applied a
snapshot. The ring side answers that level with a snapshot, and also starts one
after its own reset.

Alignment events
----------------

STATUS holds a sticky alignment flag and three sticky cause bits on the ring
side. The events come from the pixel side: the stream timing registers a
display start of frame that finds no matching record and a lookahead start of
frame that finds the queue full, each on its own flop beside their sum, and the
step scheduler registers the step overrun. One crossing carries them:

* the pixel side flips a toggle for an event and loads the event's causes into
  a holding register in the same cycle;
* the toggle crosses to ``clk_ring`` through a two-flop synchronizer, and a
  change seen there sets the flag and loads the held causes into STATUS in the
  same ring cycle;
* the ring side's copy of the toggle crosses back through a second
  synchronizer, and the pixel side flips the toggle again only once that copy
  equals the toggle.

Events that arrive while a change is in the crossing wait in a pending flag
and a pending cause register, and the next change carries all of them. The held
causes are qualified data, as the snapshot's holding register is: they change
only with the toggle, and the ring side reads them only in the cycle in which
the synchronized toggle differs from its copy. From the toggle's flip to that
read are at least two ring cycles, and the holding register stays still until
the ring side's copy has come back, two ``clk_pix`` cycles after the read at the
earliest. The path from the holding register to STATUS is timed as a crossing,
with a bound of 0.75 ns and no hold check, as the other crossings are.

A change takes three to four ring cycles from the event to STATUS, and the
pixel side can flip the toggle again three ``clk_pix`` cycles after the ring side
has taken it, so events closer than about 80 ns can be merged. A clearing write keeps the causes of an event in the same ring cycle and
clears the others, so the flag never stands without a cause bit.

At each reset:

* A pixel reset clears the pending flag and causes and stops new events until
  the first snapshot after it is applied. It leaves the toggle and the held
  causes as they are, so that a change in the crossing when the reset begins
  completes once and sets STATUS once. A clearing write during the reset then
  stays cleared. In release 1.1 the toggle copied the ring side's copy during
  the reset, and a change in the crossing went round the loop of the toggle,
  both synchronizers and the ring-side copy, which sets the flag in two of every
  three ring cycles until the first snapshot is applied.
* A ring reset clears STATUS and the ring-side copy, and the ring side ignores
  changes for three ring cycles after it, while the synchronizer refills. A
  change in the crossing when the ring reset begins is dropped with the rest of
  STATUS. The pixel side waits until the copy comes back equal to the toggle,
  and events in the meantime are pending.
* At power-up the toggle and the held causes take any value, since they have no
  reset. Both resets are applied at power-up, and the ring reset's settling
  cycles absorb the toggle's value, so power-up sets nothing. The held causes are
  read only behind a change that the pixel side made, so their power-up value
  is never read.

In a four-state simulation the toggle and the held causes stay unknown. In the
RTL the pending flag then never clears and STATUS reads 0 after an event, and
in a netlist STATUS bits 0 to 3 read unknown after the ring reset's settling
cycles. No control output depends on them, and a four-state simulation that
reads STATUS must give the toggle a value at time 0.

The STATUS cause registers must hang on an ungated leaf of ``clk_ring``, as the
flag does, since they load in any ring cycle that sees a change.

The layout revision in INFO 11:8 changes with the register behaviour, not with
each layout. The RTL reads 2. The revision reads 0 on the layout of releases
1.0 to 1.1, 1 on release 1.2, which changed that layout in metal alone, and 2
on the layouts of releases 2.0 to 2.1. A later metal-only change must be able
to move each bit by a wire, so in the layouts of releases 2.0 to 2.1 every bit
enters the read path from a TIELO or TIEHI cell of its own. A bit at 0 moves to
1 by a wire to a free spare inverter, whose input sits on its set's TIELO net,
and a bit at 1 moves to 0 by a wire to a spare set's TIELO net. The spare grid
keeps both within 15 um of every row site (Spare cells).

Resets
------

``rst_pix_n`` and ``rst_ring_n`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer in its own domain and then acts
synchronously, since the ASAP7 scan flops have no asynchronous reset. Only
control registers are reset. Each reset must be held low for at least
4 cycles of its own clock, so that the synchronizer and one synchronous cycle see
it. The internal reset follows the pin by two cycles of its clock at both edges,
so a reset is taken to end two cycles after its pin rises. The handshake and the ring need no longer reset, since either side recovers
on its own as described below.

``rst_pix_n`` alone clears both streams' counters, the step scheduler, the
record queue, the units' row tags and every valid in the display path. While it
acts, and until the first snapshot after it has been applied, both streams are
ignored and ``front_valid`` and ``rear_valid`` are low. Both streams are then
accepted from their next start of frame. The first display frame usually finds
no record and is not processed, which sets the alignment flag. Registers on the
ring side keep their values, and the new snapshot carries them.

``rst_ring_n`` alone returns the registers to their reset values, clears STATUS
and empties the ring stage. While it acts, ``ring_out_valid`` is low and words
arriving on ``ring_in`` are dropped. A word sampled in the first cycle after the
reset ends is served. The ring side then sends a snapshot of the reset values,
which takes effect at the next lookahead start of frame. The pixel side keeps
running.

Both resets together give the state after power-up, once both have ended and the
first snapshot has been applied.

Workloads
---------

The power figures and the throughput come from testbench runs on short
programmed frames (W = 256, H = 128 at K = 4, gradient step 16, rear floor 64).

* Full load: continuous valid pixels, frames back to back with no blanking,
  on a fixed textured image. Channel c (0 = R, 1 = G, 2 = B) of pixel (x, y) in
  block (i, j) is ``min(4095, 256 ((5i + 3j) mod 15) + ((29x + 17y + 11c) mod 256))``.
* Idle: clock running, all valids low, all data inputs zero.
* Partial load: 30 Hz variable refresh on the same clock. Every frame of the full
  load is followed by a blank of the same length, so about half the cycles are
  valid.

Sustained throughput is two pixels a cycle at any K, and K moves only the
lookahead distance.

Memories
--------

==================  =========  =====================================================
unit                macro      content
==================  =========  =====================================================
block maximum       256x32     codes of the current block row, 2 blocks a word,
                               240 words
dilation            256x64     codes of two rows, 2 blocks a word (40 bits used)
iteration stage k   256x64     ``I_(k-1)`` of two rows and D of the delayed row,
                               2 blocks a word (60 bits used)
upsampler           256x128    four final rows, 12 blocks a word, 40 words a row
==================  =========  =====================================================

The SRAMs are single-port. Every SRAM output goes straight into a register and
every input comes straight from one. Where a display read and a write of the
upsampler meet on its port, the read wins and the write waits in a one-word
holding register, since the display never stalls. RTL assertions check that no
SRAM gets two accesses in a cycle and that every final row is written before it
is first read.

Clocks and modes
----------------

==========  ============================================  ===============
clock       functional mode                               scan shift mode
==========  ============================================  ===============
clk_pix     1.188 GHz (841.7 ps) or 1.30 GHz (769.2 ps)   100 MHz
clk_ring    50 MHz, asynchronous                          100 MHz
==========  ============================================  ===============

The two grades of ``clk_pix`` follow from the panels that the chip drives. A
panel pair at 7680 x 4320 with the CTA 8K blanking has 9,000 x 4,400 pixels a
frame, and the block takes two pixels a cycle:

=========  ===========  ==========  ================  =========  ========
grade      frame rate   pixel rate  pixel-pair need   clk_pix    period
=========  ===========  ==========  ================  =========  ========
1.188 GHz  60 Hz        2,376 MHz   1.188 GHz         1.188 GHz  841.7 ps
1.30 GHz   up to 65 Hz  2,574 MHz   1.287 GHz         1.30 GHz   769.2 ps
=========  ===========  ==========  ================  =========  ========

The faster grade is 1% above its need. Function, outline, pins, SRAMs, K and
the port budgets are the same in both grades. One set of constraint files
serves both, with the period of ``clk_pix`` as a variable of the functional
mode, and each grade has its own sign-off configuration and limits.

Setup uncertainty is 25 ps on ``clk_pix`` and 0.4 ns on ``clk_ring``, hold
uncertainty 8 ps, and hold is also met at FF. Every crossing between the clocks
and every asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.75 ns with
``set_false_path -hold``:

=================================================  ==================================
from                                               to
=================================================  ==================================
``rst_pix_n``, ``rst_ring_n``                      first stage of each reset
                                                   synchronizer
``clk_ring``: request, alignment seen              pixel-side synchronizers
``clk_pix``: acknowledge, need, alignment toggle   ring-side synchronizers
snapshot holding register (``u_snapshot.hold_*``)  pixel-side shadow registers
held alignment causes                              STATUS cause registers
(``u_snapshot.align_held_causes``)                 (``u_ring_node.alignment_causes``)
=================================================  ==================================

Up to release 1.2 these five bounds were 800 ps, below the 841.7 ps period. At
769.2 ps a bound of 800 ps would let a crossing settle after the next edge of
``clk_pix``, while the cycle counts that the interface gives for the resets, the
snapshot and the alignment events assume that a level or a qualified word
settles at its capturing flop within one cycle. The specification's limit for
the 1.30 GHz grade is therefore 0.75 ns, 19 ps below its period. All five bounds
move to 750 ps in both grades, because one set of constraints serves both and
750 ps is within the 1.188 GHz grade's limit of 0.8 ns. The bounds into
``clk_ring`` would hold at 800 ps against its 20 ns period, but they follow the
one limit. A bound does not depend on the period, so every crossing loses
exactly 50 ps of slack. In run E1 the reset pins kept +660.2 ps and the held
causes +543.8 ps at SS against 800 ps. The flow's own bound of one shift cycle
from ``scan_en`` and ``test_mode`` to the ring flops is not a crossing of
either sign-off mode and stays. On ``clk_pix`` the flow gives both controls two
cycles for setup and keeps their hold edge. Sign-off holds them constant in the
functional mode and times them at the shift period of 10 ns, so only the flow
sees these paths at 769.2 ps, where ``scan_en`` had become the flow's worst
path and drew repair away from the functional paths.

The block has full scan (16 chains, 15 on ``clk_pix`` and one on ``clk_ring``)
and clock gates of about 64 flops each on every register group that holds data,
through an ICG wrapper whose test enable is ``scan_en``.

Clock tree
~~~~~~~~~~

The tree is built from ``BUFx8`` and ``BUFx12`` with a ``BUFx12`` root, on wire
estimates for M5, where its trunks run, and without dummy loads, which the
builder would hang on branches that toggle in every cycle. Five steps follow
the builder:

* Gated branches are balanced at FF, where hold is decided. Every gate that
  reaches its flops earlier than nine in ten of the clock's flops gets
  ``BUFx4f`` delay buffers behind it, on its gated clock, so that they toggle
  only while the gate is enabled. A leaf net of free flops gets them ahead of
  its leaf buffer. A gate that is more than 5 ps late moves to an earlier
  ungated net.
* The SRAM clock gates leave the tree while it is built and join the ungated
  net that clocks each SRAM about 60 ps ahead of its request registers at SS,
  which covers the macros' hold at their pins.
* The free-running port registers have leaf buffers of their own, grouped by
  edge and height, each brought to the mean arrival of the pixel flops by
  delay buffers. The gated port registers follow their gates. Budgets count
  from that mean, and every port register must lie within 5% of the period of
  it.
* The SRAM gates and the port registers' leaf buffers take their clock through
  a tap buffer (``BUFx4f``) placed at the driver of the chosen net, so that
  their long wires load the tap and not the balanced branches. The gated
  branches are then balanced a second time with every load in place.
* The chains are stitched again in the order of the tree's leaves, so that
  neighbouring scan flops share a leaf or a gate.

Hold is repaired without margin after the tree and with 10 ps at global route.
The flow's constraints ask 20 ps more hold than sign-off does of every input
that reaches a register (``la_*``, ``dp_*``, ``scan_in``, ``scan_en``,
``test_mode`` and ``ring_in_*``), since routing took hold slack from the stream
inputs in an earlier layout and the scan inputs, without that margin, kept the
block's worst hold in run R4. The resets reach only synchronizers and carry no
hold check. Hold misses left on the routed database are repaired first by giving
the driver of each short path its slower Vt twin, which keeps every wire, and
then by hold buffers routed incrementally.

The signed-off tree is that of run R6, whose layout releases 1.1 and 1.2 hold.
It had neither the taps nor the second balance. In R6's
flow logs the gated branches of ``clk_pix`` reached their flops between 180.9
and 194.9 ps at FF, against 163.8 to 194.9 ps as the builder left them, with 96
delay buffers on ``clk_pix`` (84 behind gates, 12 ahead of the leaf buffers of
free flops) and none on ``clk_ring``. Hold took 2,090 buffers (927 after the
tree and 1,163 at global route) and no Vt swap. R6's sign-off report gives a
clock skew of 61.4 ps, and port registers within 20.6 ps of the mean arrival on
``clk_pix`` at SS and within 6.7 ps on ``clk_ring``. The insertion delay of
both clocks at SS, TT and FF, read from R6's final layout, is tabled in the
Rosella-DLS integration notes (Clocks), since the level above balances its tree
to it.

Release 2.0's tree is built to the skew budget of the timing plan (Worst path
and skew budget). The taps and the second balance came from run N2, where the
SRAM gates and port leaves, wired straight to balanced nets, left the window
gate of iteration stage 3 (``u_previous_gate``, the gate of ``left_edge_2``)
18 ps after its target. On N2's placement the second balance then needed 28
delay buffers, against 117 without the taps. The tree reports the spread of
its balance points' mean arrivals, which is the bound without the derates. In
run N3 this was 25.0 ps in the widest unit and 33.7 ps over the block at SS,
and 11.1 ps for both at FF. In run N6 it is 23.7 ps in the widest unit and
28.9 ps over the block at SS, and 12.7 ps for both at FF. The local bound of
15 ps is met at FF alone, since the balance is made at FF and the branches'
delays scale differently from FF to SS. The global target of 40 ps bounds the
clock skew that sign-off reports, which is not the spread of the balance
points. Sign-off gives 44.5 ps for run N4 and 44.7 ps for run N5, so releases
2.0 and 2.0.1 miss the target, and 34.0 ps for run N6, which meets it.

Timing plan
-----------

A register-to-register stage of ``clk_pix`` has about 655 ps of logic at SS at
841.7 ps and about 587 ps at 769.2 ps. From the period we take 25 ps of setup
uncertainty, 24 ps of scan-flop setup and 15 ps for the launching register's
clock against the capturing one's inside a unit (the local bound of the skew
budget below, mostly OCV on the uncommon part of the tree), divide by the 5%
late derate and take 85 ps of scan-flop clock-to-output:

==================================  ========  ========
step                                841.7 ps  769.2 ps
==================================  ========  ========
period                              841.7     769.2
setup uncertainty                   -25.0     -25.0
scan-flop setup                     -24.0     -24.0
launch against capture, one unit    -15.0     -15.0
divided by 1.05, the late derate    740.7     671.6
scan-flop clock-to-output           -85.0     -85.0
logic and wire of a stage           655.7     586.6
==================================  ========  ========

Every multiplier is split over two stages, and the single-cycle stages (floor
and normalization, denormalization and rounding) are checked against that
figure first.

The port budgets count from the mean clock arrival at the registers and are the
same in picoseconds in both grades, so the 72.5 ps by which 769.2 ps is shorter
comes off every port path in full. The block's own side of an input keeps
(T - 380 - 25 - 24) / 1.05 for the wire and buffers from the pin to the input
register, and of an output (T - budget - 25) / 1.05 - 85 from the output
register to the pin, where T is the period:

=========  ==========  ========  ========  ==========  ==========
ports      budget      841.7 ps  769.2 ps  run E1, SS  at 769.2 ps
=========  ==========  ========  ========  ==========  ==========
la_*       in 380 ps   393.0     324.0     +183.1      +110.6
dp_*       in 380 ps   393.0     324.0     +126.0      +53.5
front_*    out 340 ps  369.0     300.0     +220.5      +148.0
rear_*     out 420 ps  292.8     223.8     +140.7      +68.2
=========  ==========  ========  ========  ==========  ==========

The last two columns are the worst setup slack of each group in run E1 (its
layout figures, ``make records``) and that slack less 72.5 ps, what the same
port paths would keep at 769.2 ps. The block's side also holds the
port register's offset from the mean arrival, which sign-off allows up to 5% of
the period (42.1 ps, and 38.5 ps at 769.2 ps) and which was 20.6 ps in run E1.
The reader is adjacent on the west edge, and the rear outputs get the larger
budget because their path crosses the die. The input registers therefore stay
at the west edge and the output registers at the east edge, and the stream
counters are decided from registered state. The ring ports keep 8 ns each way
on ``clk_ring`` in both grades. Every port is driven by ``BUFx2_ASAP7_75t_R``
and loaded with 5 fF.

The SRAMs' views are typical only, so their clock-to-output of 218 ps carries a
10% derate (239.8 ps), and their setup of 50 ps is taken as it stands. The tree
clocks each SRAM about 60 ps ahead of its registers, which the write path loses
and the read path gains on top of these figures:

==============================================  ========  ========
SRAM path, left for wire and buffers            841.7 ps  769.2 ps
==============================================  ========  ========
read, (T - 25 - 24 - 239.8) / 1.05              526.6     457.5
write, (T - 25 - 50 - 60) / 1.05 - 85           588.0     519.0
==============================================  ========  ========

Every SRAM output goes straight into a register and every SRAM input comes
straight from one, so each path is a wire and, on the inputs, the hold buffers
for the macros' 55 ps of hold, far inside these figures. Timing through the
SRAMs rests on their typical-only views and is an estimate.

Worst path and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

In run E1, release 1.2's layout, the block keeps 38.0 ps of setup at SS at
841.7 ps, as in run R6, so its worst path reaches zero slack at about 804 ps
(1.24 GHz). The ten worst endpoints lie in iteration stage 3. Each path starts
at ``g_iteration[2].u_iteration.u_window.left_edge_2`` and crosses 14 cells to a
``neighbour_6`` register. The flag's clock arrives at 299.1 ps and the
registers' at 265.7 ps, so it launches 33.4 ps after they capture (worst-path
records of runs R6 and E1, ``make worst-paths``). Launch against capture is the
late arrival at the launching clock pin less the early arrival at the capturing
one, at SS with the derates, as those records list it. The path's data and
setup take 841.7 + 265.7 - 25 - 299.1 - 38.0 = 745.3 ps, which leaves at
769.2 ps:

============================================  ========
case at 769.2 ps, SS                          slack
============================================  ========
as laid out in run E1, launch 33.4 ps late    -34.5 ps
launch and capture equal                      -1.1 ps
launch 15 ps late, the local bound            -16.1 ps
the same, read at global route                -39.1 ps
============================================  ========

Global route read 23.0 ps below the final layout in run R9 (+15.0 against
+38.0 ps at SS). No clock tree closes this path alone, so the row window,
which all K stages share, replicates the edges as the window shifts (Lookahead
units), with its latency and SRAM accesses unchanged. Synthesized at 769.2 ps
with ideal clocks, the worst path into ``neighbour_6`` of stage 3 then starts
at a window register and takes 402.1 ps over 12 cells, against 459.3 ps over
15 cells from ``left_edge_2`` before, and ``left_edge_2`` reaches only
``left_maximum`` and ``left_sum`` (179.6 ps, 4 cells). At global route at
769.2 ps run N2 kept +13.3 ps and run N3 +17.8 ps at SS, and ``left_edge_2``
led none of their worst paths.

The tree of ``clk_pix`` must meet two bounds at SS besides sign-off's limit on
the port registers:

==============================================  =======  ========  ========
bound                                           target   run E1    run R4
==============================================  =======  ========  ========
local, launch against capture in one unit       15 ps    33.4 ps   --
global, the clock skew that sign-off reports    40 ps    63.9 ps   39.3 ps
port registers from the mean arrival (limit)    38.5 ps  20.6 ps   14.7 ps
==============================================  =======  ========  ========

The local bound is the 15 ps that the stage budget allows, the allowance for OCV
that the 655 ps at 841.7 ps already carried, against 33.4 ps on the worst path
of run E1. Between units, launch against capture reaches about
the global skew plus the OCV of the uncommon part. Run R4's worst path, from the
display input register to the record queue, launched 53.1 ps after its capture
at a skew of 39.3 ps. We take that 39.3 ps, which this floorplan and RTL have
reached, as the global target, rounded to 40 ps. A path between units then
keeps (769.2 - 25 - 24 - 40 - 15) / 1.05 - 85 = 548.5 ps of logic, where at run
E1's 63.9 ps it would keep 526 ps. That path of run R4 carried about 558 ps, so
the record queue was the first path between units to watch at 769.2 ps. In run
N2 its write path from the lookahead input register to ``slot_record`` was the
worst of the block, and the write slot is now chosen from registered state
(Frame records).

A tighter tree costs idle power. Run R4's tree (39.3 ps, its balancing delay
ahead of the gates) idled at 14.30% of full load, and run R6's (61.4 ps, delay
behind the gates, no dummy loads) at 12.14%. The 40 ps target is therefore met
with the balancing delay behind the gates, and each tree attempt is judged at
global route by idle power as well as by skew. The idle limit of 15% decides
between attempts that meet the local bound.

Hold does not depend on the period. In run R6 it is tightest at FF on an SRAM's
write data (+5.8 ps) and in the display path, in both modes, and no input port
is among the ten worst hold endpoints, since every input carries the flow's
extra hold margin (``scan_in`` keeps +20.6 ps at FF, against +3.9 ps in run R4).

Power
-----

Only the input registers, the valid chains, counters, synchronizers and the ring
pass-through run on the free clock, about 5% of the flops. The lookahead units
are gated off outside their steps, which take about one line in 16, and the SRAM
clocks and chip enables are active only in cycles with an access. Idle power is
then mostly the clock tree above the gates, the gates' own clock pins and
leakage. The targets are idle at most 15% and partial load at most 60% of full
load standard-cell power, and at least 92% of the flops behind clock gates.

The clock tree decides idle power, so delay that balances the gated branches
stands behind the gates, where it toggles only while a gate is enabled, and the
tree has no dummy loads. In run R6 idle standard-cell power is 1.89 mW, 12.1%
of the full load's 15.57 mW (``make power-groups``). Of the idle power, the tree
ahead of the gates takes 42% (the builder's 28 delay buffers 16%), and the 303
free-running flops and their branches 49%. Both follow from the RTL's free
registers and the tree's depth, so further savings need fewer free registers or
a shallower tree, not placement.

Power at 1.30 GHz
~~~~~~~~~~~~~~~~~

The energy of a cycle does not change with the clock, so dynamic power scales by
1300/1188 = 1.094 and leakage stays. The shares of idle and partial load, which
come from the same cycles, the share of gated flops and the way the current
spreads over the grid do not change either. From run R6's sign-off figure
(26.33 mW at TT on the workload) and the specification's SRAM power of each
grade, with the leakage of the project's power check on run R6:

=====================================  ===========  ===========
part                                   1.188 GHz    1.30 GHz
=====================================  ===========  ===========
standard cells (0.06 mW leakage)       13.18 mW     14.42 mW
SRAM Liberty views (0.90 mW leakage)   1.65 mW      1.72 mW
SRAMs, the specification's figures     11.50 mW     12.65 mW
total                                  26.33 mW     28.79 mW
static drop, VSS                       1.51%        1.65%
static drop, VDD                       1.22%        1.33%
=====================================  ===========  ===========

The specification's SRAM figures are 1.5, 1.5 and 2.5 mW for the 256x32, 256x64
and 256x128 at 1.188 GHz, and 1.65, 1.65 and 2.75 mW at 1.30 GHz. The static
drop is linear in the currents, so it scales with the total (1.093), and the
worst rail stays 0.35 points under the 2% limit. All of these rest on the SRAMs'
abstract views and are estimates. On run E1 the project's power check gives, at
TT, 15.60 mW at full load, 1.91 mW idle (12.25%) and 8.87 mW at partial load
(56.87%). Scaled the same way they become 17.06, 2.08 and 9.70 mW, 12.22% and
56.86%. The shares move only by leakage, so the new layout's tree decides them.
At global route, with parasitics estimated from placement, run N2 idled at
10.35% of full load at 1.30 GHz and 10.38% at 1.188 GHz, and run N2T, with the
tree's second balance, at 10.52% at 1.188 GHz.

Floorplan
---------

The outline is fixed. It comes from the frozen RTL's synthesized cells
(5,054 um2) and SRAMs, held at 54% starting utilization with an aspect of 1.3:1
and rounded to whole sites and row pairs. At K = 4 the macros take 5,267 um2
(one 256x32 of 8.36 x 42 um, five 256x64 of 16.72 x 42 um and one 256x128 of
16.72 x 84 um). The die and core of the signed-off layout, run R6, are:

.. include:: generated/outline.rst

In R6's flow logs the routed cells took 6,093 um2, which with the SRAMs fills
59.3% of the core, and global routing used 14.6% of the routing resources with
no overflow.

* The lookahead SRAMs form a row along the north edge in data-flow order, west
  to east: block maximum, dilation, iterations 1 to K. They stand in mirrored
  pairs (the western one mirrored, MY) whose pin edges face a shared channel of
  12 um, which holds the pin registers and their hold buffers.
* At K = 4 the 256x128 stands at the east end of the row, flush with the north
  and east edges, pins west, with its own channel toward the display logic.
  For K of 5 or more it stands below the east end of the row, 10 um clear of
  the east edge. The SRAMs of run R6 are placed as follows:

  .. include:: generated/macros.rst

* The units' logic fills the band below the row, the display path the area
  below that, with the input registers at the west edge and the output
  registers at the east edge.
* The monitor keep-out, 20 x 20 um, is centred near (0.3 W, 0.3 H). It has a
  placement blockage and obstructions on M1 to M4. Its edges lie mid-row, so
  the rows are cut there and every piece has a tap at both ends. A path below
  it leads the monitor's signals to the south edge (Monitor access).
* Pins: la_* on the upper half and dp_* on the lower half of the west edge,
  front_* and rear_* on the east edge, and the ring, clocks, resets and scan on
  the north edge.
* Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 stripes, and M8
  and M9 straps fed from the top, with M7 joining them. Every layer of run R6's
  grid, with its widths and pitches, is tabled in the Rosella-DLS integration
  notes (Power hookup), together with run R6's static IR drop.

Area headroom
~~~~~~~~~~~~~

Release 2.0 keeps the fixed outline, so its RTL, with release 1.2's change
folded in and restructured for 769.2 ps, must fit the same core. The floorplan
check fails above 56.0% starting utilization, which it counts over every
instance of the floorplan database, tap cells included. Run R9's floorplan,
which is run R6's, gives:

=========================================  ==========  ======
item                                       um2         core
=========================================  ==========  ======
synthesized cells, 38,558                  5,053.7     26.4%
SRAMs                                      5,266.8     27.5%
tap cells, 2,937                           85.6        0.4%
floorplan database                         10,406.2    54.3%
limit of the floorplan check               10,724.9    56.0%
headroom                                   318.7       1.7%
=========================================  ==========  ======

The headroom is 6.3% of the synthesized cell area. Release 1.2's change takes
about 7 um2 of it (run R9 synthesized release 1.1's RTL to 10,213.5 um2 and the
patched RTL to 10,220.4 um2, SRAMs included). The folded RTL, which differs
from the patched RTL only in taking the four revision bits from tie cells,
mapped to 10,310.2 um2 and left 222.0 um2, so the mapper alone moves the area
by about 90 um2. The mapper does not use its delay target (``ABC_PERIOD_PS``),
so the faster clock costs no area by itself.

The floorplans of release 2.0's RTL are the check of this headroom. By the
floorplan check's count they read:

=====  ===========================================  ============  ===========
run    RTL                                          cells         utilization
=====  ===========================================  ============  ===========
N1     folded RTL                                   39,649        54.8%
N2     N1 with the window edges moved               38,373        54.3%
N3     N2 with the queue, block maximum and column  38,560        54.4%
       maxima changed
=====  ===========================================  ============  ===========

Without the tap cells these are 54.4%, 53.8% and 54.0%. The restructured RTL
of run N3 therefore keeps about 1.6 points, or roughly 300 um2, under the
limit of 56.0%.

Monitor access
~~~~~~~~~~~~~~

The chip places its process and thermal monitor in the keep-out and must reach
it with signals and supply. The block gives it one path for signals to the die
edge and takes the supply from its own grid over the keep-out.

* The path runs from the keep-out's lower edge straight down to the south edge
  of the die, the nearest edge (27.7 um) and one that carries no pins. It is 40
  sites (2.16 um) wide, centred under the keep-out, and lies between the M5
  stripe pairs at x = 44.5 and x = 49.9 um, so no supply via stack stands in
  it. In the layout it is (47.304, 0) to (49.464, 27.675) um.
* The path reserves M1 to M3. The monitor's signals run on M3, which is
  vertical and parallel to the path, and M1 and M2 are left for short jogs.
  M3 has a pitch of 36 nm, which gives 59 tracks clear of the path's edges.
  We plan for 16 signals (a clock, a reset, enables, a start and a result
  word), each with a free track beside it to halve the coupling, which takes
  32 tracks and leaves 27 in reserve.
* The block keeps cells and M1 to M3 out of the path: a placement blockage,
  rows cut at its edges with a tap at each end, and routing obstructions from
  the die edge to the keep-out. The block crosses the path on M4 and above.
  The rails of the cut rows end at the path's edges and are fed by the M5
  stripes on both sides, 2.5 um to the west and 0.5 um to the east.
* The monitor's supply comes from the block's grid. Eight M5 stripes cross the
  keep-out (four VDD, four VSS, 0.12 um wide, at 5.4 um pitch), each joined
  to the M6 straps above it every 5.4 um. The abstract shows their segments
  over the keep-out as VDD and VSS pin shapes on M5, with V4 open below them,
  so the chip's monitor rails on M4 join them with V4 vias. The rest of M5
  over the keep-out stays obstructed, since the block's own M5 wires cross
  it.
* The monitor may draw at most 1 mA from each rail, taken from all four
  stripes of the net at the M6 crossings with at least two V4 cuts a landing.
  From the kit's sheet and via resistances that adds about 4.5 mV (0.64% of
  0.7 V) to the block's own drop near the keep-out, which is about 3 mV. One
  stripe tapped halfway between straps would add about 18 mV (2.6%), over
  the specification's 2% per rail, so the limit and the landings are part of
  the hand-off.
* Cost: the path takes 2.16 x 26.6 um of rows (57 um2, 0.3% of the core) and
  60 of the 4,379 M3 tracks across the core in the band below the keep-out
  (1.4%). Wires that cross the band east to west lose M2 there and use M4 (577
  tracks over its height) and M6. The display path's worst setup paths of run
  R4 run from the display input registers to the record queue just above the
  keep-out (y = 48 to 51 um), north of the path, so the path leaves their
  routes alone. We judge the change at global route against run R4 by worst
  setup slack and congestion. At global route run R6 kept 15.0 ps of setup at
  SS (run R4 17.2 ps) and used 14.6% of the routing resources (R4 14.7%),
  with no overflow in either, and its worst setup paths lie in iteration
  stage 3, away from the keep-out.

Spare cells
~~~~~~~~~~~

Sets of spare cells stand on a regular grid over the rows, so that the next
functional change can be made in metal only. A set stands at the free spot
nearest the centre of each tile of at most 21.2 um on a side, which leaves no
row site more than 15 um from a set. Over 15 um an ECO wire on M2 to M4 adds
about 2.3 fF, less than five gate inputs, so a spare gate drives it with a few
picoseconds of extra delay at SS.

Each set holds the cells that a small logic change needs:

=====================  ======  ================================================
cell                   count   use
=====================  ======  ================================================
``NAND2x1``            2       any function, as NAND trees, or an enable
``NOR2x1``             2       active-low terms and OR functions
``AO22x1``             1       a 2:1 mux with an inverter on the select, since
                               the kit has no mux cell
``XOR2x1``             1       a controlled inversion, a compare or parity bit
``INVx2``              2       polarity, and the mux select's complement
``BUFx4f``             1       a repeater or hold buffer on an ECO wire
``SDFHx1``             1       a missed register stage, a scan flop so that the
                               ECO can stitch it into a chain
``TIELOx1``            1       holds every input of the set low
=====================  ======  ================================================

All cells are LVT, the flow's main flavour. Inputs, the flop's clock, scan
enable and scan input included, hang on the set's tie cell, and the outputs are
open. The gates, buffers, inverters and the tie net are ``dont_touch``, so that
repair never removes them. The flop is not, since a ``dont_touch`` flop stops
the tree builder. A spare flop holds no state of the design and has no clock,
so it stays off the scan chains and out of the gated-flop count. An ECO that
uses one clocks it and stitches it into a chain. The sets of the signed-off
layout are listed in the Rosella-DLS integration notes (Spare cells).
