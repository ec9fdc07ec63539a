.. ============================================================================
.. 004_top_read_select_placement.rst  Placement constraints on the read selects
.. ============================================================================

================================================
Run 004: top level, read selects by placement
================================================

Finding DR-14 traced the top's overflow to the captured bank words, which
cross the spine's cuts on their way to the read selects of all four
partitions. This run tried to place the read selects so that each word
crosses the cuts as few times as possible, with placement constraints alone
and no RTL change, and judged each try at global route on floorplan B.

The expected demand was counted first, one crossing per wire, from the
capture register positions and the partitions' ``rd_data`` pins. Selects in
the middle of the spine gave 193 to 870 crossings per cut, and selects beside
each partition 960 at most cuts, so the middle was tried first.

The tries are compared below. Overflow is the global router's total at the
plan's 60% budget and at the routing stage's layer shares.

=====  ==================================================  ==========  ==========  ============
Try    Constraint                                          At 60%      At stage    WNS at
                                                                       shares      groute (ns)
=====  ==================================================  ==========  ==========  ============
B      none (floorplan B, run 003)                         35,228      3,343       -0.004
6      one fence across the spine's middle                 214,748     145,736     -1.206
7      48 fences, one per bit                              335,600     242,572     -2.645
8      select gates fixed in bit slices                    614,810     490,177     -1.823
9      select gates fixed beside the partitions            614,574     488,625     -1.129
10     each partition's line registers fenced beside it    51,668      11,799      +0.118
11     all line registers in a tall strip                  187,745     98,185      -0.480
13     word buffer trees rebuilt after placement           45,310      5,019       -0.063
14     all line registers in a band across the spine       120,698     49,813      -0.276
15     partial blockage over the spine's middle            55,001      10,821      +0.219
=====  ==================================================  ==========  ==========  ============

A partial blockage over the pin channels (try 12) could not be legalized,
because the two columns of fixed capture registers leave 14.4 um between
them and the legalizer refuses fixed cells under a blockage.

No try beat floorplan B. A fence keeps every other cell out of its region,
including the buffers that placement puts on the fenced nets, which then
crowd the tier gaps and pin channels. Fixed select gates multiplied the
repair buffers from 1,462 to up to 19,438. Left free, the placer already
groups the selects by line in the south of the spine. B's remaining overflow
is vertical, mostly on Metal2, at the north edge of that stack and at the
south end of ``u_bank7``'s pin edge.

Floorplan B itself varies widely with the placement seed: four seeds gave
35,228 to 51,202 at 60% and 3,343 to 11,080 at the stage's shares, so the
committed figures are its best seed, and a change smaller than about half
cannot be judged from one run. Over three seeds each, tries 10 and 13 were
no better than B.

The scripts are unchanged. The fix of DR-14 needs either a change of the
read crossbar in the RTL, with its own review, or control over how the
timing-driven global placement buffers the word nets. Clock tree, detailed
routing and sign-off of the top were not run.
