.. ============================================================================
.. 015_top_tier_crossbar.rst  Two-step read crossbar at the die-area goal
.. ============================================================================

======================================================
Run 015: top level, two-step read crossbar at the goal
======================================================

1. Change tried
===============

Run record 007 traced the top's miss of its die-area goal to the read
crossbar, in which every captured bank word reached the selects of all eight
read lines. This run tried a read crossbar that selects in two steps: each
of the three bank tiers reduces its own banks' words to one word per read
line, and a select of three beside each partition's read pins passes the
word of the tier that holds the line's bank. The tier decodes each line's
bank number itself, one cycle ahead, and each write line's select got its own
copy of the slot parity register. Two forms were built:

* **tier registers**: a word register per tier and line (1,152 flip-flops)
  takes the place of the line register, and the select of three with its
  registered tier drives the partition's read pins.
* **tier selects**: the tier's select output is a kept net, so that synthesis
  cannot merge the three tiers' selects into one tree, and the line register
  stays, with no flip-flop added.

Both keep the read latency, the slot parity of the shared lines and the
stages of the bank pipeline. Both passed the testbench's twelve runs (15 of
15 items, 3.987 pixels per cycle, latency 12 cycles), coverage and the
mutant check. The tier-register form left survivors 6 and 14 and the
kept-select form 5, 11 and 14. Each is a mutation that release 1.2's proofs
cover (a configuration compare stuck at 1, the unreset channel pipeline and
bank 3's odd arbiter), under a new number where the RTL moved. The change
was reviewed on the plan alone, while its first layout ran, and the review's
findings are in the design review (DR-23 to DR-28).

The partition was rebuilt 33 steps of the 15.12 um grid high (1,268.16 um x
498.96 um, 67.96% of its core, 632,761 um2), which sets the die at
2,071.44 um. It routed with setup +0.356 ns and hold +0.095 ns at its route
stage. Each layout below was taken through placement and global route at
four threads and is rebuilt by ``make trial-top TRIAL=name`` from the patch
of that name in ``runs/trials``. Slack is at the slow corner with ideal
clocks after setup repair at placement.

2. Layouts
==========

The layouts are compared below with release 1.2's, rebuilt to global route
from the same checkout by ``make groute-top``. Overflow is the global
router's total at the route stage's layer shares and, in brackets, at the
plan's budget of 60%.

===============================  ===================  ========  ===========  ========  ======  ===================
Trial                            Die (um)             Spine,    Placed top   Util. of  WNS     Overflow
                                                      channels  cells        free      (ns)
                                                      (um)                   area
===============================  ===================  ========  ===========  ========  ======  ===================
release 1.2 (run 31 RTL)         2,902.56 x 2,131.92  600, 60   51,753       42.4%     +0.206  3,099 (20,599)
tier_selects_release_floorplan   2,902.56 x 2,131.92  600, 60   52,626       42.6%     +0.382  2,239 (13,725)
tier_registers_goal              2,654.40 x 2,071.44  313.5,    56,060       71.8%     -0.482  47,193 (100,856)
                                                      60
tier_selects_goal                2,654.40 x 2,071.44  313.5,    53,546       66.6%     -0.440  39,217 (92,434)
                                                      60
tier_selects_channels_45         2,649.12 x 2,071.44  353, 45   -            -         -       failed detailed
                                                                                               placement
tier_selects_channels_50         2,646.72 x 2,071.44  334.5,    52,566       66.7%     -0.418  38,392 (85,291)
                                                      50
===============================  ===================  ========  ===========  ========  ======  ===================

Every layout at the goal overflowed global route 12 to 15 times as much as
release 1.2's, which routed with no violation. The 45 um pin channels left
35 um of rows between the halos, where the capture registers are fixed
beside the SRAM's ``A_DOUT`` pins, and 432 cells failed the padding check
of detailed placement, as the 40 um channels of run record 007 did. No layout at the goal was routed.

3. Cuts
=======

The new ``crossbar_cuts`` report counts each net once across the die's
mid-height line, traced through its repeaters, and sums the global route's
Metal2 and Metal4 length in the spine, each by the class of the net's source.
Its figures for four of the layouts are below (nets across the line, then
north-south length in metres).

===============================  ======  =========  =========  =========  =====  ======  =========
Trial                            Read    Addresses  Allocator  Decoders   Other  Total   Free
                                 path    and write             and ports         nets    tracks
===============================  ======  =========  =========  =========  =====  ======  =========
release 1.2                      774     375        408        13         72     1,642   3,109
tier_selects_release_floorplan   720     342        302        13         69     1,446   3,109
tier_registers_goal              778     315        216        25         73     1,407   1,968
tier_selects_goal                723     315        194        16         55     1,303   1,968
tier_selects_channels_50         704     313        200        22         56     1,295   1,931
===============================  ======  =========  =========  =========  =====  ======  =========

===============================  ======  =========  =========  =========  =====  ======
Trial (north-south, m)           Read    Addresses  Allocator  Decoders   Other  Total
                                 path    and write             and ports
===============================  ======  =========  =========  =========  =====  ======
release 1.2                      1.27    0.75       1.05       0.29       0.11   3.48
tier_selects_release_floorplan   1.20    0.79       0.98       0.28       0.11   3.36
tier_registers_goal              0.75    0.79       1.16       0.24       0.27   3.20
tier_selects_goal                0.73    0.84       1.18       0.19       0.11   3.04
tier_selects_channels_50         0.75    0.90       1.14       0.25       0.11   3.15
===============================  ======  =========  =========  =========  =====  ======

The two-step crossbar cut the read path's share of the spine, but the spine
at the goal is about half as wide, and the global router's congestion map
gives its north-south demand as 104% to 109% of its room, against 59% to 61%
in release 1.2's spine. The allocator's nets (requests, claims and
arbitration, 1.14 to 1.18 m) and the access addresses and write data (0.79
to 0.90 m) now take two thirds of the spine's north-south wiring, and the
crossbar change does not touch them. Without the read path, the rest of the
spine's wiring would still fill about 80% of its north-south room at the
goal, against 59% to 61% for all of it in release 1.2's spine.

At mid-height the read path still has 704 to 778 nets. The placer spreads
each tier's selects toward the four partitions, so most of the middle
tier's 336 captured bits (289 in ``tier_selects_goal``) cross the line, and
the tier's select registers
drive gates on both sides of it. A select placed beside its tier would
bring the read path down to about 576 nets, the tier words that must reach
a partition on the other side.

The placed cells also fill the free area of the goal's outline: 66.6% to
71.8% against the floorplan check's band of 59% to 66%, since the repair
buffers on the allocator's and the write path's long nets grow with the
congestion. The tier registers add 2,500 cells and 66,000 um2 over the
kept selects.

4. Result
=========

The goal stays listed in ``signoff/pending`` with release 1.2's figure.
This is the fourth attempt, after the three floorplans of run record 007,
and none reached global route with an overflow that detailed routing could
clear. What limits the outline is the spine's north-south wiring, which
at the goal's die has half the room of release 1.2's 600 um spine, while
the allocator and the write path, which stand in that spine whatever the
read crossbar is, already need about 70% of it. Reaching the goal would
need those two to move beside the bank tiers as well, with per-tier
arbiters and address selects, which is a change of the allocator and its
protocol, and was not tried.

The two-step crossbar was not taken into the design. On release 1.2's
floorplan the kept tier selects lowered overflow from 3,099 to 2,239 and
raised slack at global route from +0.206 to +0.382 ns, but added 873 cells.
The design of release 1.2 stays, with its RTL freeze.

Not run: clock tree, routing and sign-off of any layout above, and the
equivalence check and the survivors' proofs on either form's RTL.

5. Congestion maps
==================

The global route's congestion maps of the two layouts at the goal with 60 um
channels are ``images/015_tier_registers_goal_congestion.png`` and
``images/015_tier_selects_goal_congestion.png``, and that of release 1.2's
floorplan with the kept selects is
``images/015_tier_selects_release_floorplan_congestion.png``. Red marks
gcells over their capacity at the plan's 60% budget.
