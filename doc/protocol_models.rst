=====================================
Half-bank ownership: protocol models
=====================================

The bank allocator's half-bank ownership protocol, and the bank pipeline that
acts on the allocator's tables, are checked by two Murphi models before the
allocator's RTL is written. Both are explicit-state models for rumur. ``make
model`` builds and runs them outside CI with two threads, and fails if any run
ends otherwise than expected. The protocol is the one of the interface
specification, section 5.3, and the plan, section 3.3, with the rules of
section 5 below, which the models showed to be needed.

1. Ownership model
==================

1.1 Contents
------------

``model/murphi/ownership.m`` holds the protocol as messages between the
stripes and the allocator. A stripe's frame sends one claim at its frame
start, receives one grant, and sends one release after its last bank access
has been granted. For every half bank the allocator keeps an owner, a count
of the owner's frames in flight and an ordered wait queue, and it applies a
claim to all half banks of the frame at once. The messages are carried as
follows:

* A claim waits in the stripe's claim register until the allocator takes it.
  The allocator takes the claims of different stripes in any order, which
  includes round robin.
* Releases are applied in any order, among themselves and against other
  stripes' claims, but never after a claim that the same stripe sent later.
* Grants return to a stripe in order and carry no frame tag. The stripe gives
  each grant to its oldest frame that waits for one.

Each frame chooses its map when it starts, as any set of one or two half
banks, and keeps it until its release. A stripe has at most two frames in
flight. Any message that the receiving state does not expect stops the run
with an error. Queue entries carry the frame as well as the stripe, for the
checks only, since by rule 2 of section 5 the allocator needs only the stripe.

The model is run at the two sizes given in the table below, because three
stripes with three half banks had explored 7.6 million states without
finishing after 10 minutes.

==================  =======  ==========  ====================  =================
Run                 Stripes  Half banks  Half banks per claim  Frames per stripe
==================  =======  ==========  ====================  =================
``ownership``       3        2           1 or 2                2
``ownership_wide``  2        3           1 or 2                2
==================  =======  ==========  ====================  =================

1.2 Checks
----------

The properties below are checked in every reachable state or at every step
that they name.

=========================================  ==================================================
Property                                   Check
=========================================  ==================================================
one stripe at a time in each half bank     no two stripes have a granted frame on one half bank
a stripe accesses only half banks it owns  every granted, unreleased frame's stripe is the owner
count                                      the count equals the owner's frames that hold the
                                           half bank, is at most 2, and is 0 exactly when the
                                           half bank is free
queue                                      the queue length equals the number of waiting
                                           frames, and every entry is a waiting frame
first come first served                    a claim never takes a half bank on which an earlier
                                           claim waits, and a half bank passed on always goes
                                           to the waiter that claimed it first
unexpected messages                        a grant with no frame waiting, a release of a half
                                           bank that the frame does not hold, a third claim
                                           while two of the stripe's frames are held
no deadlock                                some step is possible in every state, and it changes
                                           the state
liveness                                   from every state, each stripe can reach a state in
                                           which none of its claims waits
=========================================  ==================================================

The queue depth is also checked to stay within the number of stripes. The
liveness property is the form that rumur proves: from every state a path
exists on which every waiting claim is granted. It assumes no fairness, so it
shows only that no state blocks a claim for good. The first-come-first-served
check adds that no later claim can overtake a waiting one.

2. Bank pipeline model
======================

2.1 Contents
------------

``model/murphi/bank_pipeline.m`` holds one bank with its two half banks, two
stripes, and for each stripe one write channel and one read channel. One rule
is one clock cycle, and every register is computed from the values of the
previous cycle. The registers are listed below in pipeline order.

=========================  =====================================================
Register                   Content
=========================  =====================================================
request (per channel)      half, word and write data, held until granted
claim, release             per stripe, the frame's map
owner table                owner, count and queue per half bank, pending claims
claim grant                per stripe, one cycle
round-robin pointers       claims over stripes, bank over requesters
grant register             the granted access and the requester that it names
bank input register        the access presented to the SRAM
SRAM                       2 half banks of 2 words of 1 bit
SRAM output                read data, with the requester
capture register           read data, with the requester
crossbar register          per stripe, read data selected by the requester
row buffer                 per stripe, the count of words returned
=========================  =====================================================

The stalls and bypasses are only those of the specification. A request holds
until granted. The arbiter is round robin over the four requesters, in the
order write 0, write 1, read 0, read 1, and it ignores the requester that the
grant register names. The partition loads the channel's next request at
the end of the cycle in which the grant register names it. A read of a word
is requested once the grant of that word's write has been seen. A frame's
first write waits for the frame's claim grant and, in pixel order, for the
last read data of the stripe's previous frame. A frame's slot on this bank
takes every other line of the frame, so a line is written here during one
line and read back during the next. The frame's other slot is on a bank
outside the model. The release register is loaded in the cycle in which the
grant of the frame's last read is seen.

In each cycle a stripe's source may be idle, start a frame with a map (half
slot 0, half slot 1 or the whole bank, whose 2-word line lies in half 0), or
offer a word of 1-bit data. A frame start is taken once the stripe's frame in
flight has requested its last write. Idle fields are undefined. An SRAM word
is undefined from the cycle in which it is read until it is written again,
so every write over a word that has not been read, and every read of a word
that has not been written, is an error.

The table below follows a read that the arbiter grants in cycle t. Where the
read is its frame's last access, the release and the hand-over of the half
bank take the cycles shown beside it.

=====  ==============================================================
Cycle  Event
=====  ==============================================================
t      arbiter grants the read
t+1    grant register, seen by the partition, channel ignored
t+2    bank input register, release register
t+3    SRAM output, half bank owned by the waiting stripe
t+4    capture register, claim grant to the waiting stripe
t+5    crossbar register and row buffer, new owner's first write
       requested
=====  ==============================================================

Without contention the first word of a frame can be taken three cycles after
its frame start, and its write is granted in the next cycle.

The model runs at two sizes. The first holds one line per frame on the bank
and proves liveness. The second holds two lines per frame and checks every
property but liveness, whose proof took 269 s in a trial run, too close to
the limit of five minutes.

2.2 Checks
----------

The checks below run at every cycle.

=====================================  ============================================
Property                               Check at
=====================================  ============================================
access only after the frame's grant    arbiter grant
access only inside the frame's map     arbiter grant
access only to a half bank owned       arbiter grant, against the owner table
each request granted once              arbiter grant
no write over a word not yet read      SRAM write
no read of a word not yet written      SRAM read
read data to the right channel         row buffer, data with no read outstanding
read data in order                     row buffer, word against the next expected
read data equals the frame's write     row buffer
grant arrives for a waiting frame      partition
count, owner and queue consistent      every state
one waiting claim per stripe           every state
no deadlock, liveness                  every state, as in section 1.2
=====================================  ============================================

Because the bank performs accesses in grant order, the SRAM checks are the
data checks of the hand-over. Probe runs outside ``make model`` found no
reachable state in which a write of the new owner is in the grant or bank
input register while a read of the previous owner is still in the SRAM
output, capture or crossbar register.

3. Results
==========

The figures below are from one run of ``make model`` on the build machine
(rumur 2025.02.02, verifier compiled with ``cc -O2 -mcx16 -pthread``, two
threads), as written to ``build/model/summary.txt``. A run named ``_vN`` is
the model built with one fault of section 4 or one mutant, and passes only
if rumur stops with that fault's own error. ``ownership_v5_liveness`` is
``ownership_v5`` without the deadlock check, so that the liveness proof is
seen to fail on its own. The state counts of failing runs vary between runs
because the search uses two threads.

===========================  ========  =======  ===========================================
Run                          States    Seconds  Outcome
===========================  ========  =======  ===========================================
ownership                    341,216   30       no error
ownership_wide               119,908   8        no error
ownership_v1                 12,395    0        stripe accesses a half bank it does not own
ownership_v2                 15,895    0        stripe accesses a half bank it does not own
ownership_v3                 12,055    1        third claim while two frames are held
ownership_v4                 1,788     0        claim passes an earlier waiter
ownership_v5                 3,066     0        deadlock
ownership_v5_liveness        533,552   46       liveness violated
ownership_v6                 1,211     0        hand-over passes an earlier waiter
ownership_v7                 245       0        count differs from the frames holding
bank_pipeline                551,856   149      no error, liveness proved
bank_pipeline_lines2         844,678   42       no error, liveness not checked
bank_pipeline_v1             18,831    0        access to a half bank not owned
bank_pipeline_v2             869       0        request granted twice
bank_pipeline_v3             6,135     0        read of a word not yet written
bank_pipeline_v4             16,012    1        read data with no read outstanding
bank_pipeline_v5             114,087   3        access to a half bank not owned
===========================  ========  =======  ===========================================

The seconds are those of the verifier alone. With compilation, the ownership
runs took 145 s together and the bank pipeline runs 298 s, and the whole
target 7 minutes 23 seconds.

4. Findings
===========

4.1 Faults in the first statement of the protocol
-------------------------------------------------

Three rules of the first statement failed. The runs ``ownership_v1`` to
``ownership_v3`` and ``bank_pipeline_v1`` keep these rules and fail on every
run.

**Grant by stripe ownership (ownership_v1, bank_pipeline_v1).** A claim was
to be granted when its stripe owns every half bank of the claim. Ownership
belongs to the stripe, but the wait belongs to the frame. Stripe A owns half
bank X with one frame in flight, and stripe B waits for X. A's next frame
claims X and is queued behind B, as intended, but A already owns X, so the
claim is granted at once. When A's first frame releases, X passes to B while
A's second frame still accesses it. Two stripes then write one half bank,
which is the failure of the design review's finding DR-2, with only two
stripes and one half bank.

**Claim before the previous grant (ownership_v2).** With untagged grants, a
stripe whose frame waits for X could send its next frame's claim for a free
half bank Y. That claim is granted first, and the stripe gives the grant to
its older frame, which then accesses X while another stripe owns it.

**Release overtaken by a later claim (ownership_v3).** A stripe counts a
frame out of flight when it sends the release. If the release can still be
applied after the stripe's next claim, the allocator holds three frames of
one stripe and the count of a half bank reaches 3, outside its range of 0
to 2.

4.2 Other results
-----------------

With the rules of section 5 both models pass every check at both sizes.
Claims applied one half bank at a time deadlock (``ownership_v5``), so the
atomic claim is required. The queue of a half bank holds up to one entry per
stripe, the owner's own next frame included, and the model reaches that
depth. The mutants of the pipeline show that each stated stall is needed. A
request that stays in its register a cycle longer is granted twice, a read
requested before its write is granted can reach the bank first, read data
steered by the owner table goes to the new owner, and a release sent before
the last grant lets the last access reach a half bank that has been passed
on.

5. Rules for the specification
==============================

The models were written with the rules below. Each is needed or was chosen
where the first statement left it open, and the specification must state it.

==  =========================================================================
No  Rule
==  =========================================================================
1   A frame's claim is granted when every half bank of the claim has been
    given to that frame, that is, when its stripe owns each of them and is in
    none of their queues. Stripe ownership alone is not enough.
2   A stripe sends a frame's claim only after its previous frame has been
    granted. Its frame-start beat is still accepted, and only the claim waits.
    Each stripe then has at most one claim waiting, grants return in frame
    order and need no tag.
3   A release is applied before any claim that the same stripe sends after
    it. The allocator applies every release in the cycle in which it
    arrives, ahead of that cycle's claim.
4   A claim is applied to all half banks of its frame in one cycle. A release
    and a claim in one cycle act as the release followed by the claim.
5   The wait queue of each half bank holds up to one entry per stripe, four
    in all, and the count holds 0 to 2.
6   The release names the frame's half banks from the map that the frame
    started with.
7   A frame releases once its last bank access has been granted. It need not
    wait for the access to be performed, because the bank performs accesses
    in grant order.
8   A channel's request register is loaded with its next request at the end
    of the cycle in which the grant register names the channel, and the
    arbiter ignores that channel in that cycle.
9   A read of a word is requested only after the grant of that word's write
    has been seen, whatever the arbiter's order of requesters.
10  Read data follows the requester named in the grant, through every stage
    to the row buffer. It never follows the owner table.
11  A map never names one half bank twice, counting a whole slot as both of
    its halves. The model's claims are sets.
==  =========================================================================

The interface specification, section 5.3, says that a half bank passes on
once the owner's frames have performed their last access. Rule 7 gives the
same order one step earlier. Either wording is safe, and the specification
should use one of them in both places.

6. Testbench cases
==================

Each counterexample is stated below as a testbench case. The model's cycle
numbers count from the first frame start. A case passes when every output
equals the reference model's output for each frame alone, and the assertion
named holds.

.. list-table::
   :header-rows: 1
   :widths: 8 20 40 32

   * - Case
     - Run
     - Stimulus
     - Expected outcome
   * - TB-1
     - ownership_v1, bank_pipeline_v1
     - Stripes A and B map one half bank X. A starts a frame. While it runs, B
       starts a frame. A then starts its next frame with no blanking, before
       its previous frame's last access. In the pipeline model, A starts a
       whole-bank frame at cycle 1 and writes at cycles 4 and 7, B starts a
       half-0 frame at cycle 9, and A starts a half-0 frame at cycle 10.
     - B's frame takes X between A's two frames. A's second frame makes no
       access to X until B's frame has released. Assertion: no two stripes have
       granted frames on one half bank.
   * - TB-2
     - ownership_v2
     - Stripe B's frame waits for X, owned by A. B then starts its next frame
       on a free half bank Y before the waiting frame is granted. This needs a
       frame that ends before its first bank access, if the stream allows one.
     - B's next claim is held until its waiting frame is granted. B makes no
       access to X while A owns it. Assertion: at most one waiting claim per
       stripe.
   * - TB-3
     - ownership_v3
     - Stripe A runs three short frames on X back to back, while the other
       stripes claim and release other half banks in the same cycles.
     - The third claim is applied after the first release. Assertion: the count
       of every half bank stays within 0 to 2.
   * - TB-4
     - ownership_v6
     - A owns X. B and then C claim X.
     - X passes to B, then to C.
   * - TB-5
     - ownership_v5
     - A claims X and Y, B claims X, and C claims Y and X (slots in the other
       order), in consecutive cycles.
     - All frames complete, with no deadlock.
   * - TB-6
     - ownership_v4, ownership_v7
     - A starts two frames on X back to back. B claims X after A's second
       claim.
     - B waits until both of A's frames have released, and is then served
       before A's third frame.
   * - TB-7
     - bank_pipeline_v2
     - A and B use the two halves of one bank and write from their first
       cycles. In the pipeline model, B starts on half 0 at cycle 1, A on half
       1 at cycle 3, B writes at cycle 5 and A at cycle 6.
     - Every request is granted exactly once. Assertion: one grant per request.
   * - TB-8
     - bank_pipeline_v3
     - As TB-7, with a stripe's write and its read of the same word requested
       just after the other stripe's write has been granted.
     - The read returns the word just written.
   * - TB-9
     - bank_pipeline_v4
     - B's whole-bank frame has its last reads in flight when A's waiting claim
       takes the half bank. In the pipeline model, B starts at cycle 1 and
       writes at cycles 4 and 7, and A starts on half 0 at cycle 12.
     - B receives every word of its reads, in order. A receives no read data
       before its own reads.
   * - TB-10
     - bank_pipeline_v5
     - A's last read is held back at the bank by B's requests, while A's next
       frame claims the same half bank.
     - The release follows the grant of A's last read. Assertion: no access is
       granted to a half bank after its frame's release.

TB-1 is also the design review's case for DR-2.

7. Limits
=========

The models leave out the following:

* Four stripes and 40 half banks. The ownership model stops at three stripes
  with two half banks and two stripes with three, and claims cover one or two
  half banks, not three or five.
* Round robin over claims. The ownership model takes claims in any order, so
  it shows no bound on the time a claim waits in its register.
* Fairness. Liveness is proved as reachability of the granted state from
  every state, together with the first-come-first-served check.
* The other three read channels of each stripe, the other 19 banks, the
  window builder's K slots and row-buffer depth, output backpressure and
  configuration packets. The pipeline model's order of requesters is one
  fixed order, with the writes first.
* Liveness at two lines per frame (269 s in a trial run).
* Reset, scan and clock gating.
* Frames that end before their first bank access. The models assume, as
  rule 2 requires, that a stripe's next claim waits for its previous grant.
  The interface specification must say what such a frame does.
