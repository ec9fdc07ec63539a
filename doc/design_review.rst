.. ============================================================================
.. design_review.rst  Findings of the plan's review and their cover
.. ============================================================================

=========================
muskrat-lbp design review
=========================

1. Findings
===========

The plan was reviewed against the statement of work before any design work.
Each finding below is a failing case that was worked through the plan, with
the fix that is now in the plan and the test or run that covers it. A cover
marked *open* does not exist yet or has not passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 1,024-wide stripe frees a row-buffer entry 4 cycles after a pixel
       is taken and the word returns about 6 cycles later. With two words
       ahead every word is 2 to 3 cycles late and the block runs at 3.2 to
       3.4 pixels per cycle.
     - high
     - Row buffers of at least five words, with a request as soon as an
       entry frees.
     - Bench runs ``test=workload`` (``pixels_per_cycle``) and
       ``test=latency`` (constant latency, so no pixel waits on a row word).
   * - DR-2
     - Two stripes map one half bank. The owner's next frame claims before
       its previous frame's last write is performed, so a plain owner table
       frees a half in use, starves the waiting stripe or stalls every frame
       start.
     - high
     - Per half bank an owner, a count of frames in flight and an ordered
       wait queue. The owner's re-claim carries over only when nobody waits,
       a frame keeps its map until release, and the claim holds back only
       the first bank access.
     - Ownership model (``make model``) and bench run ``test=overlap``.
   * - DR-3
     - A stall of three cycles fills the four-entry input FIFO. At one pixel
       per cycle in and out the queue never drains and the latency stays at
       14 to 16 cycles.
     - high
     - ``in<s>_ready`` is high only while the input queue is empty and no
       beat waits in the pipeline.
     - Bench run ``test=latency`` with a forced mid-frame stall.
   * - DR-4
     - A width change to 640 without a whole-slot map commits 640 on half
       slots, and words 128 to 159 of each line overwrite the other half. A
       kernel change without a new map uses unclaimed slots.
     - high
     - The whole shadow set is checked at the frame-start commit (rules C1
       to C5), half-slot addresses are ``{half, word[6:0]}`` and writes at
       columns ``W`` and above are suppressed.
     - Bench run ``test=config`` (width and kernel change without a map,
       over-long line).
   * - DR-5
     - With back-to-back frames the last windows of one frame are still in
       the arithmetic when the next needs its coefficients. One active set
       gives either frame the wrong coefficients or shift.
     - medium
     - Staging copy, configuration index carried with each pixel, two active
       coefficient and shift sets, width, kernel and map switched at the
       frame-start beat.
     - Bench run ``test=config`` (packet right after a frame start,
       coefficients changed on every frame).
   * - DR-6
     - A dropped packet set a flag that no port reads, so synthesis removes
       it and no test can see it.
     - medium
     - Output ``config_error[3:0]``, sticky per stripe, cleared by reset or a
       clear packet.
     - Bench run ``test=config`` (every malformed packet against
       ``config_error``).
   * - DR-7
     - A 1.06 um Metal5 strap sits 0.21 um from a bus on the next reserved
       track, where the technology LEF's spacing table asks 0.24 um.
     - medium
     - Straps of at most the width that the rules script derives from the
       LEF, centred between reserved tracks.
     - Product rules script (straps of at most 1.00 um centred between
       reserved tracks) and the compliance report: 0 of 171 Metal5 power
       shapes of the partition too close to a reserved track. The top's
       7,139 straps pass the floorplan stage's own check; its compliance
       report waits for routing.
   * - DR-8
     - The first cut of 2,800 um x 2,100 um is 11% over the 5.3 mm2 of the
       statement of work and leaves the top at 38 to 53% utilization.
     - high
     - Budgets recomputed with the real 0.0708 mm2 banks. Die, spine and
       channels set from the first synthesis per region.
     - Floorplan check at each placement and run records 003 (four
       floorplans) and 007 (three floorplans at the die-area goal, each
       overflowing global route). *Open*: the top's 62% is a listed miss at
       39.98% (run record 013), and its die of 6,188,026 um2 misses the
       goal of 5,500,000 um2.
   * - DR-9
     - Turned banks put 105 supply bands under Metal5. A strap on every band
       takes 315 of a tier's 1,065 free tracks and the crossing lines need
       83% of the rest.
     - high
     - TopMetal1 lands on every third band only, and the tier gaps carry the
       rest of the east-west traffic.
     - First global route of the top (run record 003): Metal5 over a tier
       carries 527 to 819 wires against 577 tracks at 60%, and 349 to 408
       with the 600 um spine. The signed-off placement's global route
       carries 282 to 411 (49 to 71% of the budget), and the top routed
       with no router violation and passed sign-off (run record 006).
       Closed.
   * - DR-10
     - A 220 um spine would be 78 to 88% dense with 917 tracks against about
       1,000 crossing wires.
     - high
     - A spine of about 300 um at moderate density, and the three pin
       channels as further corridors.
     - First global route of the top (run record 003): the 300 um spine
       overflowed, see DR-14. The fix did not hold. The top routed and
       passed sign-off with a 600 um spine (run record 006), and spines of
       310 to 360 um overflowed again at the die-area goal (run record
       007). Closed at 600 um, at the cost of the die area of DR-8.
   * - DR-11
     - Only one rail in four can take a straight via stack to TopMetal1, a
       Metal5 trunk at double spacing fits only the middle track of a gap,
       and 500 um partitions miss the 15.12 um grid.
     - medium
     - A short Metal4 bar joins the rails under each TopMetal1 strap, trunks
       on middle tracks, partitions a whole number of rows on the grid.
     - The sign-off grid, routing and drc checks pass at both levels, and
       each level's compliance report finds no wire on a reserved track and
       no trunk below Metal4 or at single spacing (top: 0 of 58,176 wires
       and 0 of 2,555 trunk wires, run record 006). Closed.

2. Changes after the review
===========================

Later findings are kept in the table below. DR-12 records a change of the
plan's fix for DR-5 and its own review. DR-13 is a weakness that the same
review found by simulation, and DR-14 a fault of the routing budget that the
first global route of the top found. DR-21 and DR-22 come from the review of
DR-14's fix, which changed the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - The plan's two active coefficient and shift sets were built with one
       set. The review worked the frame boundary through the RTL with no
       blanking, stalls at the boundary, failing commits, a packet ending the
       cycle before the frame start, one-line frames and resets near the
       boundary, and found no window computed with another frame's taps or
       shift.
     - none
     - Taps and shift are read once, in the cycle after a pixel is taken, and
       the shift travels with the pixel, so one set serves. This saves 206
       flip-flops and a select on the worst path.
     - Bench run ``test=config_packets`` (coefficients and shift changed on
       every frame) and the review's own tap monitor over the same cases.
   * - DR-13
     - Lines shorter than the width let two frame starts fall within one
       claim's wait. The single grant served the wrong frame, a half bank
       changed owner during another stripe's frame, and two stripes hung.
     - medium
     - A frame start waits until the claim of the frame before it has been
       granted. Short lines stay outside the specification.
     - Bench run ``test=review``, part 2 (short lines, a stripe waiting
       for the short-line stripe's half banks, frames cut by the next frame
       start).
   * - DR-14
     - The first global route of the top found 2,030 to 3,507 wires across
       the spine's east-west cut, against about 1,000 planned. Each of the
       960 captured bank words runs the height of the spine to the read
       selects of all four partitions, and the fanout limit of 8 splits each
       net into a tree that crosses a cut more than once.
     - high
     - The spine was widened to 600 um. The crossbar's lines are shared in
       time by a slot parity (plan, section 3.3): two read lines per stripe
       instead of four, and one write line for each pair of stripes. The top
       falls from 39,218 to 28,409 cells at synthesis, and its global route
       to 286 tracks over the adjusted capacity with no gcell short of real
       tracks.
     - Run records 003, 004 and 005. The top routes with 0 violations.
   * - DR-21
     - The shared lines were reviewed as a change of the architecture. A
       stripe writing in the parity of its rows 1 and 2, with its write slot
       and row 1's slot on the halves of one bank, filled that parity of the
       bank, since row 1 follows the write closely. It ran at 0.939 pixels
       per cycle with a latency of 15 cycles (K = 3, W = 32), and two
       stripes sharing banks by halves fell to 3.385 pixels per cycle in
       aggregate.
     - high
     - A stripe writes in the parity of its rows 3 and 4, and stripes 1 and
       3 take the row parities the other way round. The same cases then run
       at 0.997 pixels per cycle per stripe with latency 12, and the
       workload at 3.987.
     - Bench run ``test=review``, part 7 (each stripe alone with two of its
       slots on the halves of one bank, at every bank and slot distance;
       latency 12 and no bubble), and ``test=workload``.
   * - DR-22
     - With a single round-robin state per bank, a grant in an odd cycle
       could move the priority past a requester of the even cycles every
       time, which could starve it.
     - medium
     - Each bank has one round-robin arbiter for each parity.
     - Bench runs ``test=overlap`` and ``test=random``, which end only when
       every frame has completed.

3. Second review of the plan
============================

A second reading of the plan worked six more cases through it. Each held
against the plan as first written, and each was already handled by the
design as built. The specification now states each outcome, and the bench
run ``test=review`` has one part for each case. Every part passed on the RTL
without a change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A frame waiting for its claim takes lines 0 to K - 2 at full rate,
       since they need no row words and give no output. Its write words
       cannot be written until the owner's frame ends, and a full line is
       256 words, so words would be lost.
     - high
     - A pixel that completes a write word is taken only while the write
       queue has room, so a waiting frame stalls its own input with nothing
       lost. An uncontended frame start still has no bubble.
     - ``test=review``, part 1 (1,024 wide, kernel 5, claiming during
       another stripe's frame, and no-bubble watch over back-to-back
       frames).
   * - DR-16
     - A line that ends early (pixels dropped by the DMA) leaves words that
       the row streams wait for and that are never written. The port hangs
       behind the missing pixel until reset, and a stripe waiting for its
       half banks hangs too.
     - high
     - After a short line the rest of the frame is taken without waiting
       for row words, its output is unspecified until the next frame start,
       and its half banks are released at its end. A missing frame end is
       ended by the next frame start.
     - ``test=review``, part 2, and ``test=overlap``, its short line part
       (also run alone as ``test=short_line``), in which line K - 2 holds
       1 to 12 pixels at kernels 3 and 5 while another stripe waits for the
       frame's half banks, and every beat up to the next frame start must
       be taken in its cycle.
   * - DR-17
     - After a reset in mid-frame the DMA goes on with pixels of the old
       frame. With no frame open they have no claim, and their bank accesses
       would never be granted.
     - medium
     - No frame is open after reset, so pixels before the first frame start
       are discarded and packets are decoded. The active set after reset
       holds valid values, so a first failing set keeps them.
     - ``test=review``, part 3, and the ``test=reset`` runs.
   * - DR-18
     - The frame height is known only at its frame end, so the row streams
       have prefetched past the last line. A read still held at a busy bank
       could be granted after the half bank has passed to another stripe,
       or return into the next frame's row buffer.
     - high
     - Row streams stop at the frame end, held requests stay until granted,
       returning words of the old frame are discarded, and the release waits
       until no access of the frame is outstanding.
     - ``test=review``, part 4, with a third stripe keeping the banks busy,
       and the assertion ``owner_of_granted_half``.
   * - DR-19
     - The map check accepted two slots on one half bank and bank numbers
       20 to 31, so one line overwrote another with no error.
     - high
     - Rules C3 and C5 of the commit check. Every slot always holds a bank,
       since the map packet loads all five.
     - ``test=review``, part 5, and ``test=config_commit``.
   * - DR-20
     - After an output stall only the input queue is drained, so results
       left in the output FIFO would keep the latency above 12 cycles for
       the rest of the line.
     - medium
     - A pixel is taken only with an output FIFO entry reserved, and the
       nine entries cover little more than the pixels in flight, so a stall
       leaves only a few results queued. The source is held until the input
       queue has drained, and those results leave in the cycles before the
       next accepted pixel reaches the window builder. In the bench,
       ``in<s>_ready`` rose 8 cycles after each stall ended.
     - ``test=review``, part 6 (latency of every window accepted after
       ``in<s>_ready`` rises again, same line included).

4. Review of the two-step read crossbar
=======================================

A change of the read crossbar for the die-area goal was reviewed as a change
of the architecture, on the plan alone. Each bank tier was to select one
word per read line into a register beside the tier, with a select of three
beside each partition, and the partition was to be 498.96 um high. The
review worked four cases through it without a fault: the read latency
against the row buffer's loop (the tier register loads in the cycle the line
register did, so the loop stays at 7 to 10 cycles against 16 to 17 of
buffered pixels), the slot parity across the new registers (a line whose
returns come from two tiers in back-to-back cycles shows each word once), a
half bank released while its last read is in the new registers, and reset in
mid-traffic. Its six findings are below. The change was built and judged
at global route (run record 015), its first layout while the review ran.
It was not taken into the design, because the spine at the goal's outline
could not carry its north-south wiring, so the fixes below record what was
measured instead of a change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The plan's own cut counts put 1,058 and 1,086 wires across the tier
       gaps' middle lines against the spine's 1,308 tracks (81% and 83%),
       over the 60% budget that it applied at mid-height, and the north gap
       left out the claim pins of ``u_stripe1``, which bring it to at least
       84%. The die had 575 um2 to spare, so the spine could not widen.
     - medium
     - None in the design. Measured at global route: the spine's
       north-south demand was 104% to 109% of its room at the goal, and
       widening the spine by 21 um from the pin channels changed nothing.
     - Run record 015, layouts at the goal and the ``crossbar_cuts``
       report.
   * - DR-24
     - The cut table gave the middle tier's words no crossing at the gaps,
       though its words for ``u_stripe0`` and ``u_stripe3`` must cross
       them, and its north and south tier rows were 480 and 528 instead of
       384 and 384 plus up to 96 for ``u_stripe2``.
     - low
     - The estimated counts were replaced by the measured counts of the
       ``crossbar_cuts`` report (704 to 778 read-path nets at mid-height).
     - Run record 015, section 3.
   * - DR-25
     - At 62% of the goal's free area the top holds 0.774 mm2 of cells,
       what release 1.2 placed before the 816 flip-flops of the tier
       registers, so the top would be at 64% to 66% or more, at or over the
       edge of the check's band.
     - medium
     - None in the design. Measured at placement: 66.6% with kept tier
       selects and 71.8% with tier registers.
     - Run record 015, section 2.
   * - DR-26
     - The longest path from a tier register to a partition is from the
       north tier to ``u_stripe3``, up to about 2,325 um and 1.89 ns with
       derate against the partition's input budget of 2.0 ns, not the
       1.6 ns budgeted from the south tier to ``u_stripe0``.
     - medium
     - None: the tier-register form was not taken. With kept tier selects
       the path ends at the line register with a whole cycle.
     - Not covered, since no layout of either form was timed after its
       clock tree.
   * - DR-27
     - The plan counted 9,216 select inputs, but the south tier has six
       banks, which gives 8,832.
     - low
     - None needed: the figure belonged to the change that was not taken.
     - None.
   * - DR-28
     - Section 5 of the plan gave 3,662 flip-flops in its text against
       3,668 in its table, called 9,744 cells 48% fewer than 20,987 (54%),
       and rounded the scan flip-flop's extra area to 14.5 um2, so that
       3,668 of them did not give its 53,242 um2.
     - low
     - Corrected in the plan: 3,668, 54% and 14.52 um2.
     - Plan, section 5.

5. Review of access beside the bank tiers
=========================================

The change of plan section 8, which moves each bank's arbiters and selects
into its tier, was reviewed on the requirements and the plan alone, before
the RTL. The review worked five cases through it, cycle by cycle: the grant
order at a bank with the request bus in stages, the tier copies of the slot
parity after reset and after a scan shift, a half bank claimed or released
while a read is in flight, reset in mid-traffic, and the read loop at full
rate with all four stripes sharing banks. It found no fault in the design as
planned, which adds no register stage: a write granted in cycle 5 reaches
the SRAM at the end of cycle 6 and a read of its word granted in cycle 8 at
the end of cycle 9, both in one tier; the five parity copies leave reset
together; the new owner's first write reaches the SRAM no earlier than
three cycles after the last read in flight; and the worst loop is the
freeing cycle plus 9 against 17 cycles of buffered pixels, with one tier
driving a line's chain in any cycle. Its findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - With the fallback request register of section 8.1 and a mask of one
       cycle, a row channel granted in cycle 12 is masked in 13 and granted
       again in 14 on the register's stale request, so the bank reads
       words 40, 40, 41 and 42 where the partition expects 40 to 43, and a
       stale write grant writes the next word to the old address.
     - high, for the fallback only
     - The plan now states that with the register a tier masks a channel
       for the two cycles after its grant and resets the register. The
       design as built has no request register.
     - Not built, so no run covers it. The locked testbench's twelve runs
       cover the design without the register (run record 017).
   * - DR-30
     - By the group rule as first written, the chain's ORs lay in the
       fan-out of two tiers and joined no group, and synthesis could merge
       the chain into one three-input OR per bit outside every tier, which
       adds about 0.058 m of read trunk (A-50, at its first 342.5 um spine,
       from 61% to about 64%).
     - medium
     - Each tier forms its output word (received word OR own word) in its
       own unit as a kept net, and the group trace stops at kept nets.
     - Run record 017: the group report of the layouts with bands
       (``tier_groups.rpt``) and the ``crossbar_cuts`` report at global
       route. The layout in use runs without bands, where the kept nets
       still keep the chain's ORs apart.
   * - DR-31
     - Held as fences, the three bands, which cover all the width west of
       the partitions, would leave the cells of no group (claim logic,
       decoders, write-line selects, line registers, repair and clock
       buffers) only the strip east of the spine, about 0.03 mm2, where the
       line registers alone need about 0.026 mm2.
     - medium
     - The bands reach 120 um into the spine, leaving its east part to the
       cells of no group, and guide global placement only; they are removed
       before legalization and repair. Bands up to the partitions, tried
       first, stopped global placement at 1,576% utilization of the rest
       (GPL-0301).
     - Run record 017, where the bands were measured to raise the tier
       gaps' east-west demand to 117% to 125% of their room, so the layout
       in use runs without them.
   * - DR-32
     - The rule stated for the read estimate (farthest band to the line
       register) gives the same read figure for A and A-MX, against the
       table's 0.376 and 0.355 m.
     - low
     - The rule is stated as the script applies it: one trunk spans the
       partition's read pins and the nearest point of each band, which
       mirroring changes for ``u_stripe1`` and ``u_stripe3``.
     - ``make cut-estimate``.
   * - DR-33
     - The request path was given as 1.0 mm east to west; to the far bank's
       input register in the first pin channel it is 1.18 to 1.23 mm, about
       3.1 mm in all.
     - low
     - Corrected in the plan, section 8.1.
     - The placement's timing report of each layout.
   * - DR-34
     - The cell area's upper end of 0.83 mm2 followed from no stated term:
       0.775 + 0.01 + 0.02 mm2 gives 0.805 mm2 (64.6%). Candidate B's spine
       was given as 253.8 um.
     - low
     - The estimate is 0.78 to 0.81 mm2; the candidates' spines and
       channels are those of the die script (A-50 342.5 um and 50.18 um,
       B 253.2 um and 79.94 um).
     - The placement's utilization report.
   * - DR-35
     - Section 2's unit table and section 3.3 still gave the allocator the
       per-bank arbitration and the crossbar a 20-to-1 read select, and
       section 8.3 said that no bank number crosses the spine, while the
       request bus carries 100 bank-number bits across it.
     - low
     - Sections 2 and 3.3 name the tier unit; section 8.3 says that no read
       select crosses the spine.
     - None needed.

The review also named three conditions for the parity copies, which the plan
now states: the synchronized reset releases all five in one cycle as a timed
path, none is behind a clock gate, and the assertion that compares them
holds only between resets, since a scan shift may load them unequal. The
grant register's path of up to about 3 mm to the partition's ``acc_grant``
pin could not be judged from the plan; it is measured at placement.

6. Review of the release 1.5 rounding ECO
=========================================

The ECO plan (*muskrat-lbp release 1.5: rounding ECO on release 1.4*) was
reviewed on the requirements and the plan alone. The review checked the
rounding rule against round half to even and the clamp with a script of its
own, near every tie and at random sums over the 25-bit range at all 16
shifts, and found no difference. It worked ties at shifts 1 to 15 with both
parities of ``q``, ties at -1/2 and -3/2, results at 4094, 4095 and 4096,
shift 0, the result register's clock gate and scan pins, the padding rule
against the kit's 19 masters with five or more signal pins, the reserved
Metal5 tracks and trunk spacing, hold at the fast corner, and the timing
views and flat timing. None of these showed a fault in the logic. Its
findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The plan gave the start cells their status back before the antenna
       repair, which legalizes each diode and can move a start cell beside
       it, so ``cells_moved`` would fail. A refill before the repair leaves
       no site for a diode, and a diode on a net that keeps its wires is
       never routed.
     - medium
     - The start cells stay locked through the antenna repair, the fill
       and the detailed route. The window is filled once, after the repair.
       The stage stops if a diode joins a net that keeps its wires.
     - ``frozen``, ``antenna`` and ``routing`` of the partition's ECO
       sign-off run. A run with a diode forced onto a new net was not made,
       since the trial needed none.
   * - ECO-2
     - The router moves wires of neighbouring nets (50 in the trial, five
       of them clock nets), and the plan bounded neither their layers nor
       their kind. A moved Metal5 wire could change the abstract, and a moved
       clock wire the tree.
     - medium
     - None to the router, which no command holds. The plan states that the
       abstract closes Metal5 over the outline whatever the wires, and names
       the checks that hold the clock tree, the trunks and the reserved
       tracks.
     - ``views-stripe-eco`` (release 1.5, at commit 27e496d; abstract
       compared byte for byte), ``frozen``
       clock tree and ``clocks`` of the ECO sign-off run, the compliance
       report of the ECO layout, and the run record's list of moved nets.
   * - ECO-3
     - Fill was cleared within 40 um of the centre, yet the trial placed
       cells 69 um away, which fits only a square window measured along x
       plus y.
     - low
     - The window is a square of 40 um each side of the centre in x and y,
       by cell origin, and the stage stops if a new cell's origin lies
       outside it.
     - ``eco.rpt`` of the ECO stage, and ``placement`` of the sign-off run.
   * - ECO-4
     - The top's ECO configuration had a ``[frozen]`` table but no goals of
       its own.
     - low
     - Goals of 0 cells added, removed and resized at the top. The
       ``frozen`` check refuses a start DEF equal to the final one, so the
       top's start is its routed netlist and measures no rerouted nets; the
       routed DEF is compared whole with release 1.4's.
     - ``goals`` of the top's ECO sign-off run, and ``make base-unchanged``
       (release 1.5, at commit 27e496d).
   * - ECO-5
     - The case set had exact ties but no exact multiples of the step. A tie
       mask one bit short passes every tie and gives 0 for shift 4 and sum
       16, where the result is 1.
     - low
     - Exact multiples (2 and 6 half steps) at every shift, beside the sums
       one above and one below the ties at 3, 5 and 8,189 half steps that
       the set had.
     - ``+test=rounding``, and the mutant check of the patched RTL.
   * - ECO-6
     - The plan named only ``make eco-sources`` and not the targets that
       run the ECO stage and sign off both ECO configurations.
     - low
     - The plan lists the targets, and ``make signoff`` runs them.
     - The clean-checkout ``make signoff`` of release 1.5.

The review also noted that a cone input taken from a register's inverted
output would find no pin on a flop with ``Q`` only. The ECO stage stops on a
cone input without its pin, and ``equiv`` would show an inversion.

7. Review of the release 1.6 spare cells and metal-only ECO
===========================================================

The spare-cell plan (*muskrat-lbp release 1.6: spare cells and a metal-only
ECO*) was reviewed on the requirements, the change and the plan alone. The
review worked every case of the interface datasheet's section 3.4 through
the cone and found all eleven right. It also worked a spare whose input
stays tied while its output is used, the paths into ``result[0]`` through
spares 50 to 150 um away at both corners, the spare register's scan and
reset pins, an antenna on a long rerouted net, the four partition instances
at the top, flat timing, the cluster and area figures, the padding rule and
the frozen tables. The timing and antenna figures below are the review's own
estimates, not library or sign-off figures. Its findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The longest cone path (group NOR4, NAND2, join NOR4, two NOR2) with
       150 um between clusters adds about 3.5 ns at the slow corner, against
       a base slack of +3.069 ns into ``result[0]``, and a NOR4 of the
       smallest drive over 150 um has about 1.4 ns of output slew. The plan
       set no distance limit.
     - high
     - The stage stops if the nearest free spare of a gate's type stands
       more than 100 um from the changed registers (a trial at 30 um stopped
       on the NAND4 at 31.3 um). The trial's spares stand 17 to 53 um away.
       The project's path report covers all twelve result registers, whose
       ``D`` nets each gain a load.
     - ``slack`` and ``electrical`` of the ECO sign-off run, ``make
       paths-stripe-meco`` before and after the ECO (release 1.6, at commit
       27e496d).
   * - SP-2
     - Spare registers left out of the chains break full scan (34 in each
       partition, 67 at the top), and stitching one later would need a new
       hold fix that a metal-only ECO cannot add.
     - medium
     - The spares are placed ahead of the scan stitch, so the stitch puts
       the spare registers in the chains by location (3,702 registers in the
       partition's chains), with ``SCE`` on ``scan_en``. An ECO moves ``D``
       alone.
     - ``make scan-shift-stripe`` and ``scan-shift-top`` on the spare bases
       and the ECO layout (release 1.6, at commit 27e496d), and the spare
       check's chain item.
   * - SP-3
     - A register's reset taken from the nearest reset net could join
       another unit's reset or a net ahead of the scan bypass.
     - medium
     - Each level has one reset. The plan names it (the partition's
       ``rst_n`` tree, the top's ``lbp_reset_sync`` output after its
       ``test_mode`` bypass), and an ECO takes a leaf of that tree, not the
       nearest net. The base ties the spare register's reset high, as on the
       registers without a reset.
     - The plan, section 2.3. No ECO of this release takes a spare register.
   * - SP-4
     - A long rerouted net on Metal2 or Metal3 can break the antenna ratio,
       and a bridge needs a free track above, which the trunks and reserved
       tracks can take, so the stage would stop with no cure.
     - medium
     - Each cluster holds a spare ``sg13g2_antennanp`` tied low. A net that
       bridges leave in violation takes the nearest free spare diode. A trial
       with a diode forced onto the cone's output net routed with no router
       or antenna violation and no cell changed.
     - ``antenna``, ``routing`` and ``frozen`` of the ECO sign-off run, and
       the forced-diode trial in the run record.
   * - SP-5
     - The router may move neighbouring wires, clock trunks among them, and
       the partition's frozen table held no clock tree, so a changed trunk
       stub or skew would pass unseen.
     - medium
     - The partition's ``[frozen]`` keeps the clock tree, and the stage
       stops if any clock net's wire changed. A trial that destroyed one
       clock net's wire stopped on it.
     - ``frozen`` and ``clocks`` of the ECO sign-off run, the stage's
       clock-wire count, and the compliance report.
   * - SP-6
     - The top's cells at 62% would need 1.34 mm2 of free area against the
       statement of work's top of about 2.4 mm2 with 1.3 mm2 of banks, and
       the plan named only the utilization miss.
     - medium
     - The plan states the top's die area and utilization as the listed
       misses they are, with their cause and the area on which utilization
       is taken. The spares add no die area.
     - ``signoff/pending`` rows ``lbp_top_spare:goals:die_area_um2``,
       ``lbp_top_meco:goals:die_area_um2`` (release 1.6, at commit 27e496d)
       and ``floorplan_top_utilization``.
   * - SP-7
     - The gate table named the first NOR2 ``clamped == 0``. Built as
       labelled, case (shift 0, acc 0) gives 0 and case (0, 2) gives 1.
     - low
     - The label reads ``clamped[0]`` nor all-zeros of ``clamped[11:1]``,
       and the path from ``clamped[0]`` passes two gates.
     - ``equiv`` and ``rtl`` of the ECO sign-off run, ``+test=markers``.

The review also found that the cases at shift 1 read ``acc`` as the sum
before the bias of half a step, and the datasheet's section 3.4 states that
reading. The cone reads the clamped value at the result registers' ``D``
nets and is not affected.

8. Method
=========

Each case was recomputed against the plan from the kit's LEF, Liberty and
SRAM datasheet before it was accepted, and none was set aside. The cell-area
and track figures of DR-8 to DR-10 are estimates that the first synthesis and
global route confirm or replace.
