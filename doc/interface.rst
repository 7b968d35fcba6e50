Rosella-DLS interface
=====================

Rosella-DLS has two input streams and two output streams on ``clk_pix``, and a
register ring on ``clk_ring``. All ports are sampled or driven on the rising
edge of their clock. The top module is ``rosella_dls`` with the parameters
``ITERATIONS`` (K, default 4, 3 to 6) and ``RING_NODE`` (default 0, 0 to 15).

Ports
-----

===================  =====  ====  =========  ===============================================
port                 dir    bits  clock      function
===================  =====  ====  =========  ===============================================
clk_pix              in     1     --         pixel-pair clock, 1.188 or 1.30 GHz
clk_ring             in     1     --         ring clock, 50 MHz
rst_pix_n            in     1     async      pixel-side reset, active low
rst_ring_n           in     1     async      ring-side reset, active low
la_valid             in     1     clk_pix    lookahead pair valid
la_sol               in     1     clk_pix    first pair of a line (with la_valid)
la_sof               in     1     clk_pix    first pair of a frame (with la_valid)
la_data              in     72    clk_pix    lookahead pixel pair
dp_valid             in     1     clk_pix    display pair valid
dp_sol               in     1     clk_pix    first pair of a line (with dp_valid)
dp_sof               in     1     clk_pix    first pair of a frame (with dp_valid)
dp_data              in     72    clk_pix    display pixel pair
front_valid          out    1     clk_pix    front pair valid
front_sol            out    1     clk_pix    first pair of a line
front_sof            out    1     clk_pix    first pair of a frame
front_data           out    72    clk_pix    front values of the pair
rear_valid           out    1     clk_pix    rear pair valid, equal to front_valid
rear_sol             out    1     clk_pix    equal to front_sol
rear_sof             out    1     clk_pix    equal to front_sof
rear_data            out    24    clk_pix    floored rear levels of the pair
ring_in_valid        in     1     clk_ring   ring word valid
ring_in_write        in     1     clk_ring   1 for a write, 0 for a read
ring_in_ack          in     1     clk_ring   word already served
ring_in_addr         in     8     clk_ring   node (7:4) and register (3:0)
ring_in_data         in     16    clk_ring   write data or read result
ring_out_valid       out    1     clk_ring   ring word valid
ring_out_write       out    1     clk_ring   as ring_in_write
ring_out_ack         out    1     clk_ring   word served
ring_out_addr        out    8     clk_ring   as ring_in_addr
ring_out_data        out    16    clk_ring   write data or read result
scan_en              in     1     --         scan shift enable, 0 in functional mode
test_mode            in     1     --         test mode, 0 in functional mode
scan_in              in     16    --         scan chain inputs
scan_out             out    16    --         scan chain outputs
===================  =====  ====  =========  ===============================================

A pair carries pixel 0 (the left one, even x) in bits 35:0 and pixel 1 in bits
71:36. Within a pixel, R is bits 11:0, G bits 23:12 and B bits 35:24.
``front_data`` has the same layout. ``rear_data`` carries the floored rear level
of pixel 0 in bits 11:0 and of pixel 1 in bits 23:12.

``sol`` and ``sof`` are read only when their valid is high. The outputs follow a
processed display pair by exactly 17 cycles, with the input's ``sol`` and ``sof``.
``front_*`` and ``rear_*`` hold their last value while their valid is low.

Scan chain i (0 .. 14) runs on ``clk_pix`` from ``scan_in[i]`` to
``scan_out[i]``, and chain 15 on ``clk_ring``. In the RTL ``scan_out`` is tied low
and ``scan_in`` is unread; the chains are stitched after placement.

Register ring
-------------

The ring passes every word from ``ring_in_*`` to ``ring_out_*`` through one
register stage, one word a cycle. A word whose ``ring_in_addr[7:4]`` equals
``RING_NODE`` is served:

* a write updates the register at ``ring_in_addr[3:0]``, keeps the data field
  and sets ``ring_out_ack``;
* a read replaces the data field with the register's value and sets
  ``ring_out_ack``.

Words for other nodes pass unchanged. While ``ring_out_valid`` is low the other
``ring_out_*`` fields hold the last word's values, except that a ring reset
clears ``ring_out_write`` and ``ring_out_ack``. A word for this node is served whatever
its ``ring_in_ack``. Writes to read-only or unmapped addresses change nothing and
are acknowledged, and reads of unmapped addresses return 0. While ``rst_ring_n``
acts, ``ring_out_valid`` is low and arriving words are dropped. The reset acts
until two ``clk_ring`` cycles after ``rst_ring_n`` rises, and a word sampled in
the next cycle is served.

A read and a write in consecutive cycles to one register see each other in
order: a read sampled in the cycle after a write returns the written value.
Register values reach the pixel side by snapshot, and a frame uses the values
of the last snapshot applied before its lookahead start of frame. A write's
snapshot is applied within 10 ring cycles after the write reaches
``ring_out``. A pixel reset that acts before the snapshot is applied delays it
until within 10 ring cycles after the reset ends.

Registers
---------

=======  ==========  ======  ====  ====================================================
address  name        bits    rst   function
=======  ==========  ======  ====  ====================================================
0x0      WIDTH       8:0     480   active width in blocks (W/16), clamped to 16 .. 480
0x1      HEIGHT      8:0     270   active height in block rows (H/16), clamped to
                                   K+3 .. 270
0x2      GRAD_STEP   9:0     16    gradient step s in code units
0x3      REAR_FLOOR  11:0    64    rear floor F in channel units
0x4      STATUS      3:0     0     alignment flag (0) and its causes (3:1), sticky,
                                   write 1 to bit 0 to clear
0x5      INFO        11:0    --    layout revision (11:8) and ITERATIONS (7:0), read
                                   only
=======  ==========  ======  ====  ====================================================

Bits above the stated fields read as 0 and are ignored on writes. Clamping acts
when a frame record is latched, and the register keeps the written value.

Three kinds of alignment event set STATUS. Each sets the alignment flag and its
own cause bit:

===  ==============================================================================
bit  event
===  ==============================================================================
0    any of the three below
1    a display start of frame finds no matching record (the display frame is lost)
2    a lookahead start of frame finds the record queue full (the display reader is
     late or drops frames)
3    a lookahead step falls due while a step still runs, flush step or not (the
     width was cut too far)
===  ==============================================================================

The flag and the cause bits of an event are set in the same ring cycle. Events
reach the ring side through one crossing, which can merge events that follow
each other closely, and a merged change sets every cause among them. A cause bit
is set only by an event of its cause, and no event sets the flag without its
cause bit. A write with bit 0 of the data set clears bits 0 to 3. Bits 3:1 of
the write data are ignored. A clearing write and an event in the same ring cycle
leave the flag and that event's cause bits set, and clear the other cause bits.
An event reaches STATUS through a toggle on the pixel side. The toggle changes
two ``clk_pix`` cycles after a display start of frame that finds no record is
sampled at the pins, and three after a lookahead start of frame that finds the
queue full or after the lookahead line start on which a step falls due while
one still runs. STATUS takes the event at the third rising edge of ``clk_ring``
after the toggle changes, so in the third or fourth ring cycle after the event,
or later when earlier events still occupy the crossing. A ring word sampled at
that edge is in the event's ring cycle, and a read sampled there returns STATUS
without it.

INFO 11:8 gives the layout revision, by which firmware tells apart the register
behaviours in the table below. Releases 2.0, 2.0.1 and 2.1 all read 2, so INFO
does not show whether the flush rule of release 2.1 is in place.

===========  ===========  ===========  ===============================================
release      INFO 11:8    STATUS 3:1   behaviour at a pixel reset
===========  ===========  ===========  ===============================================
1.0, 1.1     0            read 0       an event in the crossing when the reset begins
                                       sets the flag again in two of every three ring
                                       cycles until the first snapshot is applied
1.2          1            causes       an event in the crossing when the reset begins
                                       sets STATUS once
2.0, 2.0.1   2            causes       as release 1.2
2.1          2            causes       as release 1.2
===========  ===========  ===========  ===============================================

Release 1.2 changed the layout of release 1.1 in metal alone to add the cause
bits and the revision. Release 2.0 is a new layout of the RTL, in which the
cause bits and the reset behaviour of release 1.2 are part of the RTL. Both of
its speed grades are the same layout. Release 2.1 is a new layout of the RTL
with the flush rule of the Rosella-DLS specification (Block-row steps). In
releases 2.0 and 2.0.1 a cut to just over half the width can still abandon a
flush step and set bit 3. Registers behave as described here
in releases 1.2 to 2.1.

A clearing write in release 1.1 clears the only bit there is, so firmware for
release 1.1 clears all of STATUS in later releases as well. Firmware that
compares whole words sees a difference, though: STATUS reads 0x3 where release
1.1 read 0x1 for a display frame without a record, and INFO reads 0x0104 for
K = 4 in release 1.2 and 0x0204 in release 2.0. Firmware should test STATUS
bit 0 and take K from INFO 7:0 alone.

In release 1.1 a pixel reset that acts before the ring side has sampled the
toggle's change loses the event instead of looping, and the flag stays clear.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain. Below, C is the
first ``clk_pix`` cycle in which ``rst_pix_n`` is sampled low and R the first in
which it is sampled high again, with cycles counted as in the case files (a
cycle is the edge that samples the pins). The reset then acts on the pixel logic
in cycles C+2 to R+1.

==========================================  ==========================================
display pairs and outputs                   outcome
==========================================  ==========================================
pairs sampled up to C-15                    processed, the last one at the outputs in
                                            cycle C+1
pairs sampled from C-14 to R+3              dropped, no output valid raised for them
outputs in cycles C+2 to R+1                valids low, ``front_sol``, ``front_sof``,
                                            ``rear_sol`` and ``rear_sof`` cleared,
                                            ``front_data`` and ``rear_data`` may change
outputs from cycle R+2                      hold while their valid is low
==========================================  ==========================================

The pair sampled at C-14 would have reached the output registers in cycle C+2,
the first cycle in which the reset acts.

Both streams are ignored until a start of frame is accepted. A start of frame
sampled in cycle R+3 or earlier is never accepted, and the rest of its frame is
ignored with it. From cycle R+4 on, each stream is accepted from its first start
of frame that is sampled once the first snapshot after the reset has been
applied. When ``rst_pix_n`` has been low for at least 10 ``clk_ring`` cycles, with
``rst_ring_n`` high throughout them, that snapshot is waiting, and a start of
frame sampled in cycle R+4 is accepted. Otherwise the snapshot is applied within
10 ``clk_ring`` cycles after the pixel reset ends, or after the ring reset ends if
that is later, and a start of frame sampled before then may be accepted or
ignored.

The reset empties the record queue, so the first display start of frame that is
accepted finds a record only if the lookahead start of frame that it matches was
itself accepted after the reset. A display start of frame that is ignored sets no
flag.

``rst_ring_n`` alone leaves the pixel side running, and display pairs in flight
come out as usual. A ring word that arrives while the ring reset acts is dropped,
but its address, and its data field or for a read of this node the register's
value, can still reach ``ring_out_addr`` and ``ring_out_data``, as the last
word's values. After a ring reset alone, the snapshot of the reset values is
applied within 10 ring cycles after the reset ends.

At the start of a pixel reset an event whose toggle would change in cycle C+2
or later is dropped. That is the event of a display start of frame sampled
from cycle C on, and that of a lookahead start of frame or a step line sampled
from cycle C-1 on. Earlier events reach STATUS, unless they wait behind an
earlier change (Shared resources).

Shared resources
----------------

===============================  ==============================================
meeting                          outcome
===============================  ==============================================
ring word during rst_ring_n      dropped, ring_out_valid low
register write during a frame    applies from the next lookahead start of frame
                                 after its snapshot
upsampler SRAM, read and write   display read first, the write waits in a
                                 one-word holding register
display start of frame with no   frame not processed, outputs invalid until the
matching record                  next display start of frame, flag and bit 1 set
lookahead start of frame with    oldest record dropped, flag and bit 2 set
full record queue
display and lookahead start of   a display start of frame sampled in the same
frame close together             cycle as a lookahead start of frame, or in the
                                 cycle after it, takes its record first
lookahead step falls due while   running step closed where it stands, its
a step still runs                remaining blocks lost for the frame, flag and
                                 bit 3 set
clearing write and event in one  flag and the event's cause bits set, other
ring cycle                       cause bits cleared
alignment event in the crossing  STATUS set once, within four ring cycles of the
when a pixel reset begins        reset's start; a clearing write after that
                                 stays cleared (release 1.2 on)
alignment event waiting behind   dropped with the rest of the pixel side's state
an earlier change when a pixel
reset begins
alignment event in the crossing  dropped, since the ring reset clears STATUS
when a ring reset begins
alignment event while a ring     dropped or set after the reset, by whether the
reset acts or in the three ring  toggle's change reaches the ring side within
cycles after it                  those cycles
streams during rst_pix_n or      ignored until the next start of frame after the
before the first snapshot        first snapshot
===============================  ==============================================
