.. ============================================================================
.. interface.rst  Ports, stream format and register behaviour
.. ============================================================================

=======================================
muskrat-lbp line-buffer pool: interface
=======================================

1. Design
=========

``lbp_top`` filters four image stripes at once. Each of the four west input
ports carries one stripe from the stripe-fetch DMA, one pixel per beat, with
configuration packets in the same stream. A pool of 20 line-buffer banks
holds the previous lines of every stripe, and four identical pipelines
(``u_stripe0`` to ``u_stripe3``) apply a kernel of 3x3 or 5x5 to each stripe
and deliver one filtered pixel per cycle on the matching east output port.
Every register is clocked by ``clk`` on its rising edge.

2. Ports
========

The top-level ports are listed below. Stripe ``s`` runs from 0 to 3, with
stripe 0 at the north end of both edges.

=================  =====  =====  ======  ==============================================
Port               Dir    Width  Edge    Function
=================  =====  =====  ======  ==============================================
``clk``            in     1      north   clock, 150 MHz in operation, 50 MHz in scan shift
``rst_n``          in     1      north   reset, active low, asserted asynchronously
``scan_en``        in     1      north   scan shift enable
``test_mode``      in     1      north   test mode, bypasses the reset synchronizer
``scan_in``        in     8      north   scan chain inputs
``scan_out``       out    8      north   scan chain outputs
``config_error``   out    4      north   sticky configuration error, bit ``s`` for stripe ``s``
``in<s>_valid``    in     1      west    beat valid
``in<s>_ready``    out    1      west    beat accepted when both are high
``in<s>_pixel``    in     12     west    pixel, or configuration word
``in<s>_sync``     in     4      west    sync flags, 4'b1111 for a configuration beat
``out<s>_valid``   out    1      east    filtered pixel valid
``out<s>_ready``   in     1      east    output accepted when both are high
``out<s>_pixel``   out    12     east    filtered pixel, 1 to 4094
``out<s>_sync``    out    4      east    sync flags of the output image
=================  =====  =====  ======  ==============================================

Both stream ports follow the usual valid/ready rule. A beat is transferred in
every cycle in which valid and ready are both high. The source must hold a
beat stable while valid is high and ready is low. ``in<s>_ready`` and
``out<s>_valid`` are driven from registers. ``out<s>_valid`` never waits for
``out<s>_ready``.

3. Stream format
================

3.1 Beats
---------

Every beat carries 12 bits of payload and four sync flags. The flags of a
pixel beat are defined in the following table.

====  ===========  ==========================================
Bit   Name         Set on
====  ===========  ==========================================
0     frame start  the first pixel of a frame
1     frame end    the last pixel of a frame
2     line start   the first pixel of every line
3     line end     the last pixel of every line
====  ===========  ==========================================

A beat with all four flags set is a configuration beat, and its payload is a
configuration word (section 4). Any other beat is a pixel beat, with a 12-bit
unsigned pixel.

3.2 Frames and lines
--------------------

A stripe is an image of ``W`` columns and any number of lines ``H``. The
stripe-fetch DMA supplies the halo columns and rows, so the pipeline outputs
only complete windows. Framing follows the flags of the pixel beats:

* A pixel with frame start begins a frame at line 0, column 0. The frame
  start also commits the configuration (section 4.4).
* A pixel with line start, and no frame start, begins the next line at
  column 0.
* Every other pixel takes the next column.
* A pixel with frame end is the last of its frame. Pixels after it and
  before the next frame start are accepted and discarded.
* Pixels at column ``W`` and above are accepted and discarded. They are not
  stored and produce no output, so an over-long line can never reach the
  storage of another line or stripe.
* A frame start that arrives before the frame end of the previous frame
  ends that frame at the pixel before it. The results of the windows of the
  cut line are delivered as usual, with no line end and no frame end flag.
  A frame cut so within its first line gives no output, and the frame that
  cuts it is processed as usual.

Every line must hold at least ``W`` pixels. A shorter line is outside this
specification, and the output of that stripe is then not specified until
the next frame start. It never affects another stripe and never holds the
port: the rest of that frame is taken without waiting for row words, the
beats behind it (frame end, packets, the next frame start) pass as usual, and
the frame releases its half banks at its end. A frame start is held back
until the claim of the frame before it has been granted. The line end flag of
an input pixel is not used.

3.3 Output image
----------------

A frame of ``W`` x ``H`` pixels with a kernel of size ``K`` gives an output
frame of ``(W - K + 1)`` x ``(H - K + 1)`` pixels, one for every input pixel
at line ``y >= K - 1`` and column ``x >= K - 1``, in input order. Frames with
fewer than ``K`` lines give no output. The output sync flags are generated
from the position of the newest pixel of the window.

===========  ====================================================================
Flag         Set when
===========  ====================================================================
frame start  ``y = K - 1`` and ``x = K - 1``
frame end    ``x = W - 1`` and the input pixel at ``(y, W - 1)`` carries frame end
line start   ``x = K - 1``
line end     ``x = W - 1``
===========  ====================================================================

3.4 Filter
----------

The coefficients form a 5x5 grid ``C[i][j]`` of 8-bit signed values, row
``i`` and column ``j``. A 5x5 kernel uses the whole grid, and a 3x3 kernel
uses its inner rows and columns 1 to 3, so the centre is ``C[2][2]`` for both.
With ``o = (5 - K) / 2``, the output for the window whose newest pixel is at
``(y, x)`` is computed as follows.

.. code-block:: text

   acc    = sum over i, j in 0..K-1 of C[o + i][o + j] * P[y - K + 1 + i][x - K + 1 + j]
   q      = floor(acc / 2**shift)
   r      = acc - q * 2**shift
   result = clamp(rounded, 1, 4094)

Row 0 of the kernel applies to the oldest line of the window and column 0 to
the leftmost column. The sum needs 25 bits and no intermediate result wraps.

For a shift above 0, ``rounded`` is the nearest value to ``acc / 2**shift``
and a tie goes to the even neighbour. It is ``q`` where
``r < 2**(shift - 1)`` and ``q + 1`` where ``r > 2**(shift - 1)``. Where
``r = 2**(shift - 1)`` it is ``q`` if ``q`` is even and ``q + 1`` if ``q`` is
odd. The rule holds for negative sums as well. At shift 0, ``rounded`` is
``acc``. The clamp is applied after the rounding, so a sum that rounds to
4096 gives 4094. Release 1.4 rounds halves up instead, with
``rounded = (acc + 2**(shift - 1)) >>> shift`` and ``>>>`` an arithmetic
shift.

The tone-mapping block on the east ports reserves codes 0 and 4095 as line
markers, so no filtered pixel takes either of them. Releases 1.4 and 1.5
clamp to 0 and 4095 instead. Against that clamp only the results 0 and 4095
change, to 1 and 4094, which differ from them in bit 0 alone. The rule holds
at every shift, shift 0 included, so inputs 0 and 4095 no longer pass
through a stripe with the reset values unchanged (section 4.3).

The cases below show where the three releases differ and where they agree.
Each gives ``acc`` as defined above, before any rounding.

=====  ======  ===========  ============================  ===========
Shift  acc     Release 1.4  Release 1.5                   Release 1.6
=====  ======  ===========  ============================  ===========
1      5       3            2                             2
1      7       4            4                             4
2      10      3            2                             2
2      6       2            2                             2
1      8,191   4095         4095 (4096 before the clamp)  4094
15     16,384  1            0                             1
15     81,920  3            2                             2
1      1       1            0                             1
1      3       2            2                             2
1      8,187   4094         4094                          4094
1      8,189   4095         4094                          4094
1      8,190   4095         4095                          4094
0      0       0            0                             1
0      4,095   4095         4095                          4094
0      2       2            2                             2
4      -40     0            0                             1
=====  ======  ===========  ============================  ===========

4. Configuration
================

4.1 Packets
-----------

A configuration packet is a header beat followed by its payload beats, all of
them configuration beats. The header word holds the packet type in bits
[11:8] and the number of payload beats in bits [7:0].

====  =============  ======  =============================================================
Type  Name           Length  Payload word
====  =============  ======  =============================================================
1     width          1       [10:0] width ``W`` in pixels, [11] zero
2     kernel         1       [2:0] kernel size ``K``, [11:3] zero
3     coefficients   25      [7:0] ``C[i][j]``, two's complement, [11:8] zero, in the
                             order ``i = 0..4``, ``j = 0..4`` (row by row)
4     shift          1       [3:0] output shift, [11:4] zero
5     bank map       5       slot ``n = 0..4``: [4:0] bank, [5] half slot, [6] upper half,
                             [11:7] zero
6     clear          0       none; clears the stripe's ``config_error`` bit
====  =============  ======  =============================================================

4.2 Malformed packets
---------------------

A packet is malformed in the following cases:

* its type is 0 or 7 to 15;
* its length differs from the length of its type;
* a payload word has a bit set that the table gives as zero;
* a pixel beat arrives before its last payload beat.

A malformed packet is dropped whole and sets the stripe's ``config_error``
bit once. The decoder still consumes it to the end that its length field
gives, counting configuration beats only, so the packet after it is parsed
as usual. A pixel beat that interrupts a packet is processed as an ordinary
pixel, and the configuration beats that follow it are counted as the rest of
the interrupted packet and discarded.

4.3 Staging, shadow and active sets
-----------------------------------

Each stripe holds its configuration three times. A packet is collected in the
staging set and copied to the shadow set only when its last beat has been
received and the packet is well formed. The active set is what the pipeline
uses. The order of packets between two frame starts is free, and a later
packet of a type replaces an earlier one.

The values after reset are given below. With them a stripe passes every
input pixel from 1 to 4094 through unchanged and gives 1 for an input of 0
and 4094 for an input of 4095 (section 3.4). The four stripes use disjoint
banks.

============  =====================================================
Field         Value after reset (shadow and active)
============  =====================================================
width         1024
kernel        5
coefficients  ``C[2][2] = 1``, all others 0
shift         0
bank map      slot ``n`` is the whole bank ``5s + n``
============  =====================================================

4.4 Commit at frame start
-------------------------

At every frame start of a stripe the whole shadow set is checked against the
rules below. If it passes it is copied to the active set, and that frame is
the first to use it. If it fails, the previous active set stays in use and
the stripe's ``config_error`` bit is set. The shadow set keeps its content in
both cases, so a failing shadow set fails again at the next frame start until
a packet corrects it.

====  ==========================================================================
Rule  Condition
====  ==========================================================================
C1    ``W`` is a multiple of 4 and 32 <= ``W`` <= 1024
C2    ``K`` is 3 or 5
C3    every slot ``n < K`` names a bank below 20
C4    if ``W`` > 512, every slot ``n < K`` is a whole slot
C5    no two slots ``n, m < K`` share storage: a whole slot shares with any slot
      of the same bank, and half slots share when bank and half are equal
====  ==========================================================================

Every slot always holds a bank, from reset or from the last bank map packet,
which loads all five. Slots at ``K`` and above are ignored. Maps of different
stripes may overlap (section 5.3).

Each frame uses the set that was active at its frame start for all of its
windows, even while the next frame has already started, so that back-to-back
frames need no blanking.

4.5 Configuration error
-----------------------

``config_error[s]`` is set by a malformed packet and by a commit that fails,
and it stays set until a reset or a clear packet. It rises at most 8 cycles
after the beat that causes it. For a malformed packet this is the beat that
makes it malformed (the header, the first payload word with a reserved bit
set, or the pixel that interrupts it), and for a failing commit the frame
start. The bit falls at most 8 cycles after the clear packet's header beat
is accepted. Every cycle after the beat in which ``in<s>_ready`` or
``out<s>_ready`` is low delays both by one cycle. An error in the same
stream after the clear packet sets the bit again.

5. Line-buffer pool
===================

5.1 Slots and addressing
------------------------

Every bank is a single-port SRAM of 256 words of 48 bits, with four pixels to
a word and the pixel of the lowest column in bits [11:0]. A whole slot holds
one line of up to 1,024 pixels at word addresses 0 to 255. A half slot holds
a line of up to 512 pixels, and its word address is ``{half, word[6:0]}``.
Line ``n`` of a frame is written to slot ``n mod K``, and row ``r`` of the
window (``r = 1`` to ``K - 1``) is read from slot ``(n - r) mod K``.

5.2 Pipeline rate and latency
-----------------------------

Each stripe accepts and delivers one pixel per cycle while its banks are free
and its output is ready. Configuration beats also take one cycle each at the
input.

The latency is counted from the cycle in which the newest pixel of a window
is accepted at ``in<s>`` to the cycle in which its result is first valid at
``out<s>``. It is exactly 12 cycles, for every stripe, kernel size, width
and bank map, whenever ``out<s>_ready`` has been high, the stripe's banks
have served no other stripe and no stall has occurred since the input queue
last drained. Two half slots of one stripe on the two halves of one bank
count as banks that serve no other stripe.

``in<s>_ready`` is high only while the stripe's input queue is empty and no
beat waits inside the pipeline. After any stall the source is held until the
queue has drained, so the latency returns to 12 cycles instead of keeping the
delay of the stall. A stall is caused by ``out<s>_ready`` held low, by a bank
shared with another stripe, by a frame waiting for a half bank
(section 5.3), or by a frame start held until the claim of the frame before
it has been granted, which only a frame cut within its first line can
bring.

Such a frame start waits until the claim of the cut frame and every access
of the frame before the cut frame have been granted. While ``out<s>_ready``
is high, every slot of these two frames is on a bank of its own and no other
stall occurs, the hold keeps ``in<s>_ready`` low for at most 8 cycles, or 11
where the allocator takes claims of other stripes before the claim of either
frame.

5.3 Shared banks
----------------

A stripe's frame claims every half bank of its map at its frame start (a
whole slot claims both halves). The allocator takes one waiting claim per
cycle, in round-robin order of the stripes whose claims wait, whatever the
cycle of each frame start. The order begins after the stripe taken last,
with stripe 0 first after reset. A claim that is taken follows these rules:

* A free half bank is given to the claiming stripe.
* A claim by the owner while nobody waits keeps the ownership, so
  back-to-back frames of one stripe run without a gap.
* Any other claim waits in the half bank's queue, in the order in which the
  allocator takes the claims.
* A half bank passes to the first waiting stripe once every frame of the
  owner that used it has had its last access granted. The bank performs its
  accesses in grant order, so the new owner's accesses always follow.
* A frame is granted when every half bank of its claim has been given to it,
  that is, its stripe owns each of them and waits in none of their queues.
* A stripe sends its next claim only after its previous frame's claim has
  been granted, and a release is applied before a claim of the same cycle.

A frame whose claim is waiting holds back its first bank access. Its pixels
are taken only while its write queue has room, so it then stalls with nothing
lost, but the input of other stripes is never held. A frame keeps the map
it started with until its last access, even if a later frame commits a new
map. Frames on overlapping maps therefore run one after another, and each
produces exactly the output that it would produce alone. No order of claims
can deadlock or starve a stripe.

A frame's height is known only at its frame end, so its row streams may have
requested words for the line after its last one. Such a read names a line of
the frame that has been written, never a line that does not exist. A frame
requests no word after its frame end, every request already made is held
until it is granted, and a word that returns after the frame end is
discarded. The frame's release waits until every access of the frame has been
granted, so no access of a frame is ever granted after its half banks have
passed on.

5.4 Requests that meet
----------------------

The outcome where requests meet on one resource is given below. Where the
order is free, it does not change any output value.

==============================================  ===================================================
Requests                                        Outcome
==============================================  ===================================================
accesses of several stripes to one bank in one  one access per cycle, round robin among the
cycle                                           requesters of that cycle's slot parity; order
                                                free
a read of a word and the pending write of it    the read waits until the write is granted and
                                                returns the written word
a write to a slot and reads of the line that    reads of the old line are granted first, since a
the slot held                                   write follows the reads of its line by a whole line
claims of two stripes for one half bank         the claim taken first goes first, with claims
                                                taken as section 5.3 gives
owner's new frame while another stripe waits    the waiting stripe goes first
a packet and pixels on one port                 beat order; a packet whose last beat precedes a
                                                frame start applies from that frame on
two packets of one type between frame starts    the later packet wins
a clear packet and an error                     beat order; an error after the clear sets the bit
                                                again
==============================================  ===================================================

Round robin bounds the wait at a shared bank. While an access waits, no other
requester of the same bank and slot parity is granted twice. A stripe's write
and its four row reads are five requesters, and ten of the twenty take each
parity, so an access is granted after at most nine others.

6. Reset
========

``rst_n`` is asserted asynchronously and released through ``lbp_reset_sync``,
two flip-flops that release the internal reset at the second rising edge of
``clk`` after ``rst_n`` rises. With ``test_mode`` high the synchronizer is
bypassed. The reset must be held low for at least 2 cycles of ``clk`` with
the clock running. That length covers the synchronizer and the input
registers, and every pipeline, credit and request register is cleared
asynchronously.

While the reset is asserted and until the internal reset is released,
``in<s>_ready``, ``out<s>_valid`` and ``config_error`` are low, so no port
accepts or offers a transfer. ``in<s>_ready`` rises first at the third rising
edge of ``clk`` after ``rst_n`` rises. A reset clears every beat and access
in flight, the configuration (to the values of section 4.3) and the
ownership of every half bank. The content of the banks is kept but is never
read before it is written again. A beat offered in the first cycle after
``rst_n`` rises is accepted once ``in<s>_ready`` rises and is processed as
usual. The block has one reset, so there is no reset of one part alone.

After a reset no frame is open. Pixels that arrive before the first frame
start, such as the rest of a frame that the reset cut, are accepted and
discarded with no claim and no output, and configuration packets among them
are decoded as usual. The active set after a reset holds the values of
section 4.3, which pass every rule, so a first shadow set that fails a rule
leaves those values in use and sets ``config_error``.

7. Scan and test
================

Every register is a scan flip-flop. The top has eight chains. Chain ``c`` runs
from ``scan_in[c]`` through the top's own registers and then through chain
``c`` of ``u_stripe0`` to ``u_stripe3`` to ``scan_out[c]``. The top's part
ends on its register ``scan_entry[c]``, which drives chain ``c`` of
``u_stripe0``. In operation that register samples ``scan_in[c]``. ``scan_en`` high
selects shift and enables every clock gate. ``test_mode`` high bypasses the
reset synchronizer so that ``rst_n`` controls the reset directly. In
operation both are low. Until the chains are stitched, ``scan_out`` is driven
low.

8. Registers
============

The registers that decide the outcome at the ports are listed below, for one
stripe. None of them is accessible except through the stream.

=====================  =====================================================
Register               Content
=====================  =====================================================
staging set            the packet being received
shadow set             width, kernel, 25 coefficients, shift, map of 5 slots
active set             width, kernel, coefficients, shift and map in use
error bit              ``config_error[s]``
owner table (top)      per half bank: owner, frames in flight (0 to 2),
                       wait queue of 4 entries
=====================  =====================================================
