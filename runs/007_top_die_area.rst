.. ============================================================================
.. 007_top_die_area.rst  Top floorplans at the die-area goal
.. ============================================================================

===============================================
Run 007: top level, floorplans at the area goal
===============================================

The specification's outline gives the top a die of at most 5,500,000 um2 at
an aspect of 1.25 to 1.35. At the signed-off partition height the die is
2,131.92 um tall, so the goal would need a width under 2,580 um and an
aspect of 1.21. Each floorplan below therefore uses a lower and wider
partition at the same 68% utilization, rebuilt from RTL to its views, and a
narrower spine. Every floorplan was taken through placement and global route
at four threads on the frozen RTL, with the routing budget of 60% of each
layer. Slack is at the slow corner with ideal clocks.

The three floorplans are compared below with the signed-off floorplan.

=========  ===========================  ====================  ======  ======  =========  ========  =========  ===========
Floorplan  Partition and spine          Die (um)              Area    Aspect  Util. of   WNS at    Overflow   Edges short
                                                              (mm2)           free area  groute    at 60%     of tracks
=========  ===========================  ====================  ======  ======  =========  ========  =========  ===========
signed     1,229.76 x 514.08, spine     2,902.56 x 2,131.92   6.19    1.36    42.5%      +0.268    9,442      0
off        600, channels 60
A          1,308.48 x 483.84, spine     2,701.44 x 2,010.96   5.43    1.34    70.9%      -0.834    104,357    2,235
           320, channels 60
B          1,308.48 x 483.84, spine     2,696.64 x 2,010.96   5.42    1.34    72.1%      -1.057    118,127    5,409
           360, channels 50, back
           gap 5
C          1,268.16 x 498.96, spine     2,651.04 x 2,071.44   5.49    1.28    68.4%      -2.222    103,591    1,410
           310, channels 60
=========  ===========================  ====================  ======  ======  =========  ========  =========  ===========

The routing cuts of floorplan A show the cause. The east-west line through
the spine and the pin channels at mid-height is crossed by 2,386 guide
segments against 1,996 free Metal2 and Metal4 tracks, and the tier gaps,
99 um tall once the die is lower, carry 466 to 632 segments against 403
tracks. The signed-off floorplan has 3,109 tracks on the same line. At the
mid-height of the signed-off placement 1,853 nets cross the line in the
spine and channels: 509 trees of captured bank words, 164 of read line
registers, 175 of the partitions' access addresses, and about 650 inside the
read selects. These follow from the shared crossbar, in which every bank
word reaches the selects of all eight read lines and every read line serves
a northern and a southern partition.

Floorplan B moves width from the pin channels to the spine and overflowed
most. A first try of it with 40 um channels failed detailed placement on
432 cells, since the capture registers fixed beside the A_DOUT pins left
no room in 30 um of rows. Floorplan C keeps taller tier gaps (129 um) at a
narrower spine and moves the overflow into the gaps. Each of the three also
places its cells at 68% to 72% of the free area, above the check's band of
59% to 66%, because the repair adds repeaters on the crowded nets.

The grid generator stopped (PDN-0215) at some die widths, where a TopMetal1
strap came to lie partly outside the core. The spine widths above were
chosen at widths where no strap does.

None of the three was routed. The goal stands in the pending list with the
signed-off floorplan's figure. The congestion maps of the three runs are in
``images/``. Not tried: a change of the read crossbar's structure, such as
a partial select in each tier, which would need an RTL change.
