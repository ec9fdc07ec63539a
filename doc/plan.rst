.. ============================================================================
.. plan.rst  Block plan: structure, floorplan, clocking and budgets
.. ============================================================================

============================
muskrat-lbp line-buffer pool
============================

1. Design
=========

The block is the line-buffer pool and filter stage of a four-camera image
processor on IHP SG13G2. Four 2-megapixel sensors at 60 frames per second
deliver 480 Mpixel/s, which is 3.2 pixels per cycle at 150 MHz. The block
accepts one stripe per input port, stores the previous lines of every stripe
in a shared pool of 20 SRAM banks, and filters each stripe with a kernel of up
to 5x5. The sustained mixed-width workload must reach 3.8 pixels per cycle in
aggregate. In that workload stripes 0 to 3 run kernel 5 at widths 1,024, 640,
512 and 480. Stripes 0 and 1 have whole banks of their own (0 to 4 and 5 to
9), and stripes 2 and 3 take the lower and upper halves of banks 10 to 14.
Each port carries 15,360 pixels in frames back to back, with its source
always valid and its output always ready. The figure is the number of pixels
accepted at the four ports divided by the cycles from the first accepted
pixel to the last output, both included. Port behaviour is specified in the
interface datasheet (*muskrat-lbp line-buffer pool: interface*), which this
plan does not repeat.

The block has two levels. The top ``lbp_top`` holds the packet decoders, the
claim logic, the three bank tiers with their arbiters and selects, the read
lines and the 20 banks. The stripe
pipeline ``stripe_pipeline`` is hardened once and placed four times
(``u_stripe0`` to ``u_stripe3``). The sizing parameter ``KERNEL_MAX`` is 5.

2. Units
========

The units of each level are listed below, one module per file.

=========================  =========  ===============================================
Unit                       Level      Function
=========================  =========  ===============================================
``lbp_reset_sync``         top        reset synchronizer, bypassed in test mode
``lbp_packet_decoder``     top        beat classification and packet parsing
``lbp_bank_allocator``     top        half-bank ownership, claims and releases
``lbp_bank_tier``          top        per bank of one tier: arbiters, address and write
                                      selects; the tier's read selects (section 8)
``lbp_read_crossbar``      top        8 shared read lines from the tiers' chained words
``lbp_bank``               top        SRAM wrapper with input and capture registers
``lbp_clock_gate``         both       clock gate wrapper with scan test enable
``stripe_config``          partition  staging, shadow and active configuration
``window_builder``         partition  framing, bank requests, row buffers, window
``multiply_array``         partition  25 products, two stages
``adder_tree``             partition  sum of 25 products, three stages
``round_clamp``            partition  rounding, shift and clamp
``output_packer``          partition  output FIFO and output register
=========================  =========  ===============================================

3. Pipeline
===========

3.1 Stage plan
--------------

A beat accepted in cycle 0 gives its output in cycle 12 when nothing stalls,
against the bound of 14 cycles. The stages are given below.

=====  =========================================================  =========
Cycle  Stage                                                      Level
=====  =========================================================  =========
0      beat accepted into the input buffer (one skid entry)       top
1      decoder register                                           top
2      spine register toward the partition                        top
3      partition input queue                                      partition
4      window column update and row select for ``K``              partition
5, 6   multiply array (partial products, product)                 partition
7-9    adder tree                                                 partition
10     round, shift and clamp                                     partition
11     output FIFO                                                partition
12     output register, ``out<s>_valid``                          partition
=====  =========================================================  =========

3.2 Flow control
----------------

The top sends a beat to its partition only with a credit. A partition has six
credits, one for each entry of its input queue, and returns one with
``beat_credit`` for every beat it takes. The window builder takes a pixel only
when the row words for its column are present and an output FIFO entry is
reserved for it, so a pixel never stalls after it has been taken. The output
FIFO holds every pixel in flight, and ``out<s>_ready`` reaches the input only
through the reservation. ``in<s>_ready`` is high only while the input buffer is
empty and the partition reports no backlog, so that the latency returns to
12 cycles after every stall. Because ready is registered from a credit count
of at least two, an accepted beat always moves on at once, and the input
buffer's skid entry is never used in operation.

3.3 Bank access
---------------

Each partition has five request channels: channel 0 writes the current line
and channels 1 to 4 read window rows 1 to 4. A request is held in the
partition's request register until the bank's tier grants it. The grant is a
registered pulse, and the request register takes the next request in the
cycle after it, so the tier ignores a channel for one cycle after each
grant. The access then passes the bank input register, the SRAM, the capture
register at the SRAM outputs and the read crossbar register before it
reaches the row buffer.

The crossbar's lines are shared in time. A one-bit slot parity starts even
at reset and toggles every cycle, and each requester may be granted only in
its own parity, as the table below gives. Each bank has two round-robin
arbiters, one for each parity, over the requesters of that parity.

===========  ==============  ==============  ==============
Stripe       Rows 1 and 2    Rows 3 and 4    Write
===========  ==============  ==============  ==============
0 and 2      even cycles     odd cycles      odd cycles
1 and 3      odd cycles      even cycles     even cycles
===========  ==============  ==============  ==============

Read line A carries rows 1 and 3 and line B rows 2 and 4. The path from grant
to the read line register has a fixed length, so the two rows of a line never
return in the same cycle. Each line register drives both of its rows'
``rd_data`` pins, and ``rd_valid`` stays one bit per row, so a row buffer
takes only the words of its own row. Stripes 0 and 1 share write line 0, and
stripes 2 and 3 write line 1. A write line carries the word of the stripe
whose parity the cycle has, selected at the top.

A channel is ignored for the cycle after its grant anyway, so the parity
leaves a channel its rate of one grant in two cycles, twice what a row or the
write stream needs at full rate. The limit is at the bank: each parity of a
bank carries at most one access in two cycles. Row 1 reads each word of the
line written before it soon after its write, so the write shares its parity
with rows 3 and 4 rather than with row 1. Two streams of one parity on one
bank (two stripes on its halves, or a stripe's own slots) then fill that
parity's cycles exactly, and a third would slow them.

Each row buffer holds at least five words and requests a word as soon as an
entry frees, because the loop from freeing an entry to the word's return is
about 11 cycles with arbitration and the parity, against 17 cycles of
buffered pixels at full rate. A
word is requested only after its write has been granted, since a bank
performs its accesses in grant order.

3.4 Partition interface
-----------------------

The partition's ports are listed below. ``<w>`` names the west edge, which
faces the spine, and ``<e>`` the east edge.

==================  =====  =====  ====  ==============================================
Port                Dir    Width  Edge  Function
==================  =====  =====  ====  ==============================================
``clk``             in     1      w     clock
``rst_n``           in     1      w     synchronized reset from the top
``scan_en``         in     1      w     scan shift enable
``test_mode``       in     1      w     test mode
``scan_in``         in     8      w     scan chain inputs
``scan_out``        out    8      w     scan chain outputs
``stripe_index``    in     2      w     stripe number, tied at each instance, selects
                                        the bank map after reset
``beat_valid``      in     1      w     beat from the spine register
``beat_kind``       in     2      w     0 pixel, 1 configuration word, 2 last word of a
                                        well-formed packet
``beat_data``       in     12     w     pixel or configuration word
``beat_sync``       in     4      w     pixel flags, or the packet type
``beat_drop``       in     1      w     a packet was found malformed
``beat_credit``     out    1      w     one credit returned
``beat_backlog``    out    1      w     the input queue holds a beat it cannot take
``acc_valid``       out    5      w     request per channel
``acc_bank``        out    25     w     bank per channel
``acc_addr``        out    40     w     word address per channel
``wr_data``         out    48     w     write word, lowest column in bits [11:0]
``acc_grant``       in     5      w     grant per channel
``rd_valid``        in     4      w     read word returned per read channel
``rd_data``         in     192    w     read words
``claim_valid``     out    1      w     a frame claims its half banks
``claim_mask``      out    40     w     half bank ``2b + h``
``claim_grant``     in     1      w     the oldest pending claim owns all its half banks
``release_valid``   out    1      w     the oldest frame in flight has ended
``config_error``    out    1      w     sticky configuration error
``out_valid``       out    1      e     output
``out_ready``       in     1      e     output ready
``out_pixel``       out    12     e     filtered pixel
``out_sync``        out    4      e     output sync flags
==================  =====  =====  ====  ==============================================

4. Clocking, reset and test
===========================

``clk`` is the only clock. It has two timing modes, ``func`` at 6.666 ns and
``shift`` at 20 ns, each with 200 ps of setup and 50 ps of hold uncertainty.
``rst_n`` enters ``lbp_reset_sync`` (two flip-flops, asynchronous assertion,
synchronous release, bypassed by ``test_mode``), whose output resets the top
and each partition. Every register is a scan flip-flop in eight chains per
level, and all capture on the rising edge, so no lockup latch is needed.
Clock gates (``lbp_clock_gate`` around ``sg13g2_slgcp_1``, test enable from
``scan_en``) cover the configuration registers, the window and arithmetic
stages, the output FIFO, the bank capture registers and the crossbar
registers.

The bank clock is planned to arrive about 0.8 ns ahead of the bank input
registers at the slow corner, and about 0.36 ns at the fast one. With a
clock-to-output of 5.32 ns at the slow corner and 5% late derate the read
leaves about 0.7 ns of the 6.666 ns cycle, so the capture register must sit
at the SRAM's output pins. The SRAM samples ``A_DIN`` and ``A_ADDR`` late:
their setup is -0.96 ns and their hold up to 1.08 ns at the slow corner, and
-0.31 and 0.42 ns at the fast one. The early bank clock therefore helps both
the read and that hold, which a lead of 0.4 ns met only with a delay cell on
nearly every bit of write data (run record 013).

5. Sizes
========

5.1 Cell counts
---------------

The first synthesis replaced the estimates of the plan. The counts below are
those of synthesis at the slow corner with the main clock, before scan, and
after placement with scan flip-flops and repair buffers.

=====================  ===========  =============  ==========  ================
Level                  Estimate     Synthesis      Flip-flops  Placed
=====================  ===========  =============  ==========  ================
``stripe_pipeline``    26,000       20,987         3,668       23,394
``lbp_top`` own cells  28,000       29,928         4,875       52,160
=====================  ===========  =============  ==========  ================

``KERNEL_MAX`` stays at 5. At 3 the partition synthesizes to 9,744 cells
(54% fewer), which is further from the estimate of 26,000 than the 20,987
cells at 5. The partition holds more flip-flops than estimated (3,668 against
2,900) because of the five-word row buffers (1,144) and the staging, shadow
and active configuration (741).

The top's first synthesis gave 39,218 cells, 39% over its estimate, because
the read crossbar's 768 selects of 20 to 1 took 15,500 cells and the write
crossbar 7,700, and placement added about 32,000 buffers on their long nets.
With the lines shared in slot parity (section 3.3) the top synthesized to
28,513 cells and placed at 54,113, and the read crossbar alone fell from
17,294 cells to about 8,000 (run record 005). The bank tiers of section 8
add 204 flip-flops (the tiers' read pipelines, grant registers and parity
copies) and bring the top to 29,928 cells, which place at 52,160 on the
floorplan of section 6.1 (run record 017).

5.2 Partition outline
---------------------

The partition is 1,268.16 um x 498.96 um. The height is 132 rows of 3.78 um,
33 steps of the 15.12 um grid, which lets four partitions stand in the
die-area goal's height, and the width follows from the placed area at 68% of
the core, with scan and padding counted. Up to release 1.3 it was 1,229.76 um
x 514.08 um.

=======================================================  ==========
Item                                                     um2
=======================================================  ==========
synthesized cells                                        344,195
scan flip-flops, 3,668 x 14.52 um2 more than plain ones  53,242
padding, one site each side of 7,182 pin-dense cells     26,062
placed area                                              423,499
core at 68% (1,268.16 um x 491.40 um)                    623,173
=======================================================  ==========

One row at the bottom and one at the top stay empty, because the cells'
Metal1 rails reach 0.22 um past the row edge and would stick out of the
outline. The channels between partitions are measured between outlines and
are not changed by this margin.

6. Floorplan
============

6.1 Top
-------

The floorplan follows the data. The bank region lies in the west, the spine
in the middle and the four partitions in the east, stacked north to south in
stripe order. The figures below are those of the floorplan in use (run
record 017, ``tier_free_spine_490``); up to release 1.3 the floorplan was run
record 003's floorplan B, with a 600 um spine and 514.08 um partitions.

=======================  ===================================================
Item                     Value
=======================  ===================================================
die                      2,831.04 um x 2,071.44 um, 5.86 mm2, 1.37:1
height                   4 x 498.96 + 3 x 15.12 + 2 x 15.12 margins
width                    15.36 + 1,041.82 banks + 490.34 spine + 1,268.16
                         partitions + 15.36
bank tiers               7, 7 and 6 banks at y = 1,466.64, 740.88 and 15.12,
                         with gaps of 129.28 um
bank pairs               every 307.68 um, pin channels of 59.78 um
bank orientation         R90 with pins east, MXR90 with pins west; the
                         seventh bank of a tier faces the spine
partitions               x = 1,547.52, y from 1,557.36 (``u_stripe0``) to
                         15.12 (``u_stripe3``), channels of 15.12 um
keep-outs                5 um halo around every bank
free area of the top     1.612 mm2
=======================  ===================================================

The spine was first drawn at 300 um as planned. Its global route overflowed
by far, because every captured bank word crosses the spine's cuts on its way
to the read selects of all four partitions (design review finding DR-14).
At 600 um the top placed at 53.6% of its free area. The shared crossbar
lines (section 3.3) then removed a quarter of the top's cells, and the top
filled 39.98% of its free area. With the bank tiers of section 8 the spine
is 490 um and the top fills 47.95% of its free area (floorplan check)
against the target of 62%, which stands as a listed miss with the die
area.

The die-area goal of 5.5 mm2 needs partitions 498.96 um high and a spine of
about 314 um. Three floorplans of that kind (run record 007) and four more
with a read crossbar that selects in each bank tier first (run record 015)
all overflowed global route about ten times as much as release 1.2's
floorplan or more. At that outline the allocator's and the write path's nets
alone needed about 70% of the spine's north-south room, whatever the read
crossbar was. The bank tiers of section 8, the fifth attempt, overflowed
41,976 to 76,470 at the goal's outline, and 2,184 at the 490 um spine, less
than release 1.2's 3,099 at 600 um (run record 017).

The west input pins sit in the two tier gaps on Metal3, stripes 0 and 1 in
the northern gap and 2 and 3 in the southern one, so that their wires follow
the gap corridors east. Each east output pin is placed at the height of its
partition's own pin, and a fixed buffer stands beside each east port in a
strip of rows between the partition stack and the die edge. That strip gets
its ground from a Metal4 bar along it. The control pins are on Metal4 on the
north edge above the spine.

6.2 Partition
-------------

The partition's interface pins are on the west edge on Metal3, grouped in the
order the spine needs them: the beat, credit, claim and release pins in the
north part, the request and write pins below them, ``clk`` at the middle,
the read data in the south part and the reset, scan and test pins at the
south end. The output pins are on the east edge around its middle.

7. Power grid
=============

The chip's TopMetal2 grid feeds the block on TopMetal1. The layers of each
level are given below.

=========  ==============  =========  ==============  =========================
Level      Layer           Width      Pitch per net   Use
=========  ==============  =========  ==============  =========================
top        TopMetal1       10.0 um    51.28 um        supply pins, north-south
top        Metal5          0.99 um    60.48 um        core straps, legal centres
top        Metal5          0.99 um    every third     over each bank's supply
                                      band            bands
top        Metal4          1.60 um    51.28 um        bars joining the rails
                                                      under each TopMetal1 strap
partition  Metal5          1.00 um    120.96 um       supply pins
partition  Metal4          1.20 um    80.64 um        supply pins
both       Metal1          0.44 um    every row       cell rails
=========  ==============  =========  ==============  =========================

The TopMetal1 pitch is one sixth of the bank-pair pitch, which puts a strap
of each net beside every pin channel. The top's Metal5 straps are 0.99 um
rather than the 1.00 um that the rules allow, because the grid builder drops
a strap whose gap to a reserved track equals the spacing table's value
exactly.

The 2% drop limit is shared as 1% in the top grid and 1% inside a
partition. The partition's sign-off drop is 0.34% at 23.8 mW. The top's drop
estimate at placement is 0.17% on VDD with each partition charged 50 mW; the
top's sign-off drop is not measured yet.

8. Access beside the bank tiers
===============================

This section plans the fifth attempt at the die-area goal. Run record 015,
section 3, found that at the goal's outline the spine's north-south demand is
104% to 109% of its room, and that the allocator's nets (1.14 to 1.18 m of
the spine's 3.0 to 3.2 m of north-south wiring) and the access addresses and
write data (0.79 to 0.90 m) would fill about 70% of that room whatever the
read crossbar is. The central allocator drives a 20 x 20 grant matrix from
the spine to every bank. The change below moves each bank's arbitration and
selects into its tier, so that only a request bus and one grant per channel
cross between the spine and the tiers. The block's function at its ports and
the cycle of every access stay those of sections 3.2 and 3.3.

8.1 Arbitration
---------------

Each of the three bank tiers gets a unit ``lbp_bank_tier`` (``u_tier0`` north
to ``u_tier2`` south) with the even and odd round-robin arbiters of each of
its banks. The twenty channels reach all three tiers on one request bus of
each channel's valid, bank number and address, whose address bit 7 is the
half. A tier compares the bank number with its own banks, masks a channel
that it granted in the cycle before, and registers one grant bit per channel
(``tier_grant``). A channel asks for one bank at a time, so only the tier of
that bank can have granted it, and the tier's own mask equals the central
mask of section 3.3. The partition's ``acc_grant`` is the OR of the three
tiers' grant registers, formed beside the partition; no grant matrix leaves a
tier.

The request bus gets no register. From a partition's request register the
longest wire runs about 1.9 mm north to south and 1.2 mm east to west to the
far bank's input register, about 3.1 mm, a path that release 1.2 closes
over a longer route through the central arbiters, which now stand beside
the bank. A register would let a channel see its grant two cycles later and
halve its rate to one grant in four cycles, which is exactly what a row
needs and leaves nothing for bank conflicts. If placement shows the path too
long, the register goes into the tier ahead of the arbiters, with a reset;
a tier must then mask a channel for the two cycles after its grant, since
the register still shows the granted request in the second one and would
grant it again, and the read loop of section 8.6 grows by two cycles. The
grant register's path to the partition's ``acc_grant`` pin, up to about
3 mm, is judged at placement against the partition's timing view.

The half-bank owner table and the claim arbiter stay in ``lbp_bank_allocator``
at mid-height, since a claim needs all forty half banks at once and moving
them would add a cycle to ``claim_grant`` and more wire. The check that every
granted access lies in a half bank owned by its stripe moves into each tier,
as an assertion over that tier's grants and the owner table.

8.2 Selects
-----------

Each bank's address select (one of twenty addresses by its grant) and write
select (one of the two write lines), and its write and valid bits, stand in
the tier beside the bank. The write lines are formed beside the partitions
as before: line ``p`` carries stripe ``2p`` in odd cycles and ``2p + 1`` in
even ones.

8.3 Read selects
----------------

Each tier selects, for each of the eight read lines, the captured word of its
own bank that the line reads, from its own grants: the bank's index in the
tier, the channel flags and the select pass the tier's pipeline of section
3.3 (access, read, capture) beside the tier, so that no read select crosses
the spine. A tier selects nothing for a line that it did not read, since the
tiers' words are ORed. A line's word passes from tier to tier toward its
stripe: each tier's output is the word it received OR its own selected word,
formed inside the tier's unit and kept as a net, so that synthesis can
neither merge the tiers' selects into one tree nor move an OR of the chain
out of its tier. One trunk of 48 wires per line then runs from the farthest
tier to the line register, instead of one from each tier. For ``u_stripe0`` and ``u_stripe1`` the words
run south to north, for ``u_stripe2`` and ``u_stripe3`` north to south. The
line register and the channel valid register stay beside the partition, and
a channel's ``rd_valid`` is the registered OR of the three tiers' captured
flags.

The tier's cells are held in the tier's band by a placement region and
group. Synthesis flattens the design, so a combinational cell carries no
module name: the group of tier ``t`` takes the registers of ``u_tier<t>`` and
of its banks' input and capture stages, and every combinational cell that
lies only in the fan-in of tier ``t``'s registers and kept nets or only in
the fan-out of its registers. The trace passes through combinational cells
alone and stops at registers, macros, partitions, ports and the tiers' kept
nets, so that an OR of the read chain belongs to the tier that forms it. A
cell shared by two tiers joins no group. The bands run from the core's west
edge to 120 um into the spine, and from the die edge or the middle of a tier
gap to the middle of the next gap, as inclusive regions. Global placement
keeps every cell of no group out of them (a first try with bands up to the
partitions stopped at 1,576% utilization of the rest), so the east part of
the spine is left to the claim logic, decoders, write-line selects and line
registers. The regions guide global placement only and are removed before
legalization and repair, whose buffers join no group.

8.4 Slot parity
---------------

The slot parity register is copied once in each tier and once beside each of
the two write-line selects, five registers in all. Each is a plain register
on the ungated clock, reset to even by the synchronized reset, whose release
reaches all five in the same cycle as a timed path, and toggles every cycle,
so all five agree from the first cycle after reset; assertions compare
them. A scan shift can load them
unequal, as it loads the owner table and every other register with test
data, so operation after a scan test starts with a reset, which sets all of
them again.

8.5 Topology and budgets
------------------------

The candidates below share the goal's outline of 2,654.40 um x 2,071.44 um
(5.498 mm2, 1.28:1), the partition of run record 015 (1,268.16 um x
498.96 um) and three tiers of seven, seven and six banks. Tiers aligned with
the four partition rows do not fit: four tiers of 596.48 um banks need
2,386 um of height against 2,071 um, and banks turned back to 118.78 um rows
would need a bank region about 1,200 um wide, 160 um more than the spine has
to give. The candidates differ in the pin channels, and so in the spine:

=========  ============================================================
Candidate  Floorplan
=========  ============================================================
A          spine 313.7 um, pin channels 59.78 um, partitions R0
A-MX       as A, with ``u_stripe1`` and ``u_stripe3`` mirrored (MX), so
           that their read pins face the tiers north of them
A-50       spine 334.5 um, pin channels 50.18 um, partitions R0
B          spine 253.2 um, pin channels 79.94 um, partitions R0
=========  ============================================================

The estimate draws each net as the north-south trunk between the heights it
must reach: a request bit from its partition pin to all three bands, a line
word over the span of its partition's read pins and the nearest point of
each band, a grant from each band to
its partition pin, a claim to mid-height and a decoder's beat from its input
pins. Other nets are taken at run record 015's measured 0.11 m. These are
lower bounds of what the global route draws. The room is the spine's
north-south track length at the routing budget's shares, scaled from the
congestion report of run record 015's ``tier_selects_goal`` layout; the
``make cut-estimate`` target prints the tables.

=========  =====  ==========  =========  ========  =====  =======  =======  =====
Spine (m)  Read   Addresses   Allocator  Decoders  Other  Total    Room     Share
                  and write                                                      
=========  =====  ==========  =========  ========  =====  =======  =======  =====
A          0.376  0.282       0.224      0.024     0.110  1.016    1.528    66%
A-MX       0.355  0.297       0.231      0.037     0.110  1.030    1.528    67%
A-50       0.376  0.282       0.224      0.024     0.110  1.016    1.630    62%
B          0.376  0.282       0.224      0.024     0.110  1.016    1.234    82%
=========  =====  ==========  =========  ========  =====  =======  =======  =====

At the mid-height line every candidate has 851 nets by this estimate: 400 of
the read path (four stripes' two line words and their valid flags), 256 of
addresses and write lines, 140 of the allocator (requests and grants) and
55 others, against 1,303 measured for run record 015's
``tier_selects_goal``.

No candidate reaches the 60% aim even as a lower bound. A-50 comes
nearest, at 62%, and is chosen; A is its alternative and runs beside it.
A-50's spine would be 342.5 um at the goal's full width of 2,654.40 um, but
at spines of 336 to 342.5 um the power grid builder stopped on a TopMetal1
strap that it could not snap (PDN-0215), so the die is 2,646.72 um x
2,071.44 um (5.483 mm2, 1.28:1) with a 334.5 um spine, as in run record
015.
A-MX gains 0.02 m of read path and loses more on the requests, and B gives
the spine's room to the pin channels, where the tiers' own wiring runs. The
pin channels' room is 0.777 m in A and 0.652 m in A-50; run record 015
placed 50 um channels and failed detailed placement at 45 um, where the
capture registers' rows were 35 um wide.

The cell area at 62% of the goal's free area is 0.773 mm2 of 1.247 mm2, with
the check's band at 0.736 to 0.823 mm2. Release 1.2 placed 0.775 mm2 on
its floorplan; the tiers add about 200 flip-flops (grant registers and the
tiers' read pipelines, 0.01 mm2) and the kept selects about 900 cells
(0.02 mm2, run record 015), which gives 0.805 mm2 (64.6%) before the
repair buffers change; the long wires that drew them shrink, so the
estimate is 0.78 to 0.81 mm2, 63% to 65%, inside the band. Run record 015
placed 0.830 mm2 with the central allocator at this outline.

8.6 Read loop
-------------

No register stage is added. A tier's grant register takes the cycle of the
central grant register, and the tier's access, read and capture registers
take the cycles of the read crossbar's. The loop from freeing a row buffer
entry to the word's return therefore stays at about 11 cycles with
arbitration and the parity, against 17 cycles of buffered pixels at full
rate. With a request register it would be about 13.

8.7 Outcome
-----------

The change was built as planned, with no register stage, and keeps every
access in its cycle (run record 017). At the goal's outline its layouts
overflowed global route 41,976 to 76,470 at the route stage's layer shares,
and the spine's north-south demand was 104% to 116% of its room, against
this section's lower bound of 62% to 66%. The global route drew three times
the estimate's wiring in the spine, nearly all of it in the tiers' own
arbitration and select wiring, which the estimate did not count. The bands
of section 8.3 made it worse: they packed the tiers' cells into the pin
channels and tier gaps, whose east-west demand rose to 117% to 125% of their
room, so placement runs without them (``tier_bands`` 0 in the layout's
settings). Without bands the top overflowed 2,184 at a 490 um spine, less
than release 1.2's 3,099 at 600 um, and that floorplan (section 6.1) is the
one in use: the die shrinks from 6.19 to 5.86 mm2, still above the goal of
5.5 mm2.
