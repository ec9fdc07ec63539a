.. ============================================================================
.. 017_top_bank_tiers.rst  Arbiters and selects beside the bank tiers
.. ============================================================================

==============================================================
Run 017: top level, arbiters and selects beside the bank tiers
==============================================================

1. Change tried
===============

Run record 015 found that at the die-area goal the allocator's nets and the
access addresses and write data alone would fill about 70% of the spine's
north-south room. This run moved each bank's arbiters, address and write
selects and the read select pipeline into a unit per bank tier
(``lbp_bank_tier``, plan section 8), so that only a request bus, one grant
per channel and the chained read words cross between the spine and the
tiers. The RTL keeps every access in its cycle: the locked testbench's twelve
runs pass at both levels (3.987 pixels per cycle, latency 12 cycles), and a
trace of every port of ``lbp_top`` and every partition pin, taken in all
twelve runs, equals that of release 1.3's RTL cycle for cycle. Coverage
passed, and the mutant check passed with survivors 7 (proved by ``tap``) and
24 (the grant turn at bank 2, listed in ``signoff/pending``); the five proofs of
``make formal-mutants`` pass on the new RTL and fail on their bad inputs
(``tb/runs.md``).

The partition is that of run record 015, 1,268.16 um x 498.96 um (632,761
um2, 67.96% of its core), which sets the die's height at 2,071.44 um. Its
whole sign-off on this RTL passed every check but ``rebuilt``, which compared
the views of release 1.3 until the new ones were copied into ``release/``:
setup +0.578 ns, hold +0.108 ns, 23.9 mW.

Each layout below was taken through placement and global route at four
threads (three for the four layouts at 440 and 490 um) and is rebuilt
by ``make trial-top TRIAL=name`` from the patch of that name in
``runs/trials``. Slack is at the slow corner with ideal clocks after setup
repair at placement, and at global route.

2. Layouts
==========

Overflow is the global router's total at the route stage's layer shares.
The spine's north-south demand is the congestion report's, against its room
at the routing budget's shares. A band holds a tier's cells at the tier's
height during global placement (plan, section 8.3).

=========================  ===================  ========  =====  ========  ========  ===========  ======  ======  ========
Trial                      Die (um)             Spine,    Bands  Placed    Util. of  WNS place,   Spine   Tier    Overflow
                                                channels         cells     free      groute (ns)  N-S     gaps
                                                (um)                       area                           E-W
=========================  ===================  ========  =====  ========  ========  ===========  ======  ======  ========
tier_bands_goal            2,646.72 x 2,071.44  334.5,    yes    54,200    69.0%     -1.362,      109%    125%    75,208
                                                50                                   -3.096
tier_bands_channels_60     2,654.40 x 2,071.44  313.5,    yes    53,683    67.7%     -1.025,      116%    119%    76,470
                                                60                                   -0.979
tier_free_goal             2,646.72 x 2,071.44  334.5,    no     53,248    67.3%     -1.300,      104%    112%    41,976
                                                50                                   -0.358
tier_bands_spine_440       2,781.12 x 2,071.44  440, 60   yes    53,942    56.0%     +0.490,      78%     117%    35,528
                                                                                     -0.202
tier_free_spine_440        2,781.12 x 2,071.44  440, 60   no     55,478    56.8%     -2.493,      82%     89%     14,725
                                                                                     -3.530
tier_free_spine_460        2,800.80 x 2,071.44  460, 60   no     52,615    53.5%     -1.358,      80%     88%     2,841
                                                                                     -0.511
tier_bands_spine_490       2,831.04 x 2,071.44  490, 60   yes    54,009    53.3%     +0.371,      67%     118%    37,352
                                                                                     -0.093
tier_free_spine_490        2,831.04 x 2,071.44  490, 60   no     52,160    51.5%     +0.517,      72%     80%     2,184
                                                                                     +0.326
=========================  ===================  ========  =====  ========  ========  ===========  ======  ======  ========

At the goal's outline the layouts with bands overflowed global route about
25 times as much as release 1.2's floorplan (3,099) and the one without
bands 14 times as much, as run record 015's did, and none was routed. The bands held each tier's 5,600 to 6,800
combinational cells and 650 to 740 registers in the pin channels, the tier
gaps and the spine's west 120 um, which filled the pin channels to 87% of
their free area and raised the tier gaps' east-west demand to 117% to 125%
of their room at every spine width: the request bus and each bank's words
then run east and west through the gaps. Without bands the placer spread
the tiers' cells over the spine, the gaps' east-west demand fell to 80% to
89% away from the goal, and at spines of 460 and 490 um the overflow fell
below release 1.2's; at 460 um setup missed by 1.358 ns at placement.

The grid builder stopped on a TopMetal1 strap that it could not snap
(PDN-0215) at spines of 336 to 342.5 um with 50 um channels, and of 430, 450,
480, 500 and 520 um with 60 um channels; the spines above are the nearest
widths at which it built the grid.

3. Cuts against the plan's estimate
===================================

The ``crossbar_cuts`` report counts each net once across the die's
mid-height line and sums the global route's Metal2 and Metal4 length in the
spine, by the class of the net's source. The plan's estimate (section 8.5)
is for the goal's outline with 50 um channels.

=========================  ======  =========  =========  =========  =====  ======
Nets across mid-height     Read    Addresses  Allocator  Decoders   Other  Total
                           path    and write             and ports
=========================  ======  =========  =========  =========  =====  ======
plan, A-50 (estimate)      400     256        140        0          55     851
tier_bands_goal            538     328        512        14         53     1,445
tier_bands_channels_60     524     338        490        15         66     1,433
tier_free_goal             599     435        267        20         75     1,396
tier_free_spine_490        593     328        264        21         78     1,284
release 1.2 (run 015)      774     375        408        13         72     1,642
=========================  ======  =========  =========  =========  =====  ======

=========================  ======  =========  =========  =========  =====  ======
Spine north-south (m)      Read    Addresses  Allocator  Decoders   Other  Total
                           path    and write             and ports
=========================  ======  =========  =========  =========  =====  ======
plan, A-50 (estimate)      0.376   0.282      0.224      0.024      0.110  1.016
tier_bands_goal            0.607   0.886      1.483      0.261      0.096  3.333
tier_bands_channels_60     0.587   0.895      1.520      0.261      0.096  3.359
tier_free_goal             0.733   0.910      1.265      0.237      0.116  3.261
tier_free_spine_490        0.955   0.789      1.104      0.298      0.100  3.246
release 1.2 (run 015)      1.273   0.754      1.049      0.294      0.108  3.478
=========================  ======  =========  =========  =========  =====  ======

The estimate drew each net as one trunk between the heights it must reach,
and the global route drew three times as much in the spine. The difference
is nearly all in the allocator's and the write path's classes, which the
estimate took as a request bus between the partitions and three bands: the
tiers' own arbitration and select wiring runs north and south inside each
band, whose middle one straddles the mid-height line, and with the bands the
tier logic in the spine's west part drew 1.48 to 1.52 m of allocator wiring
there, against 1.05 m for the central allocator of release 1.2. Without
bands the read path fell from 1.27 to 0.95 m against release 1.2, the
allocator's class stayed at 1.10 m, and the total fell with the narrower
spine.

4. Result
=========

The goal stays listed in ``signoff/pending``. This is the fifth attempt and
the third approach, after the narrower spine of run record 007 and the
two-step read crossbar of run record 015, and no layout at the goal's
outline reached global route with an overflow that detailed routing could
clear: the spine's north-south demand stayed at 104% to 116% of its room.
The plan's estimate of 62% was a lower bound that left out the tiers' own
arbitration and select wiring, and the bands that were to hold the tiers'
cells beside their banks moved the congestion into the tier gaps.

The new RTL was taken, since without bands it reaches a smaller die than
release 1.3's: ``tier_free_spine_490`` (die 2,831.04 um x 2,071.44 um,
5,864,329 um2 against 6,188,026, 1.37:1) is the layout in use, with
``tier_bands`` 0 in the layout's settings. At 460 um the overflow was also
below release 1.2's, but setup missed by 1.358 ns at placement, and that
layout was not taken further.

The layout in use was routed with the trunk rules and the SRAM clock lead
kept. The route stage ended with no router violation, setup +0.708 ns at the
slow corner and hold +0.039 ns at the fast one. The product rule report then
found six Metal5 shapes of one clock trunk net, a jog of
``clknet_leaf_11_clk`` onto the track beside a reserved one, 0.220 um from it
against the trunk's double spacing of 0.420 um: the router keeps a trunk's
double spacing to other wires but only the layer's spacing to obstructions.
The route stage now routes such a net again first, with the tracks beside
the reserved ones guarded round its jogs for that route alone; the jogs
went, the report gave 0 violations, and the partition's routed database was
unchanged. The sign-off figures of the routed layout are those of run record
018.

The layout adds 15,319 cells to the synthesized netlist (release 1.2:
14,803), by the cause that ``make buffer-causes-route`` gives on the routed
database: setup repair 3,475, fanout and slew trees on the captured bank
words 1,400, the read line selects 1,388 and the write lines 1,355, the clock
tree 1,323, ties 1,391, the scan enable's tree 859, hold repair 834, long
wires from the bank side to the spine 730, the reset's tree 274, the
partitions' inputs 225, port buffers 98, antenna diodes 16, and 1,951
repeaters on other nets. The top places at 52,160 cells and ends at 43,248
instances without fill.

The clock tree at the slow corner reaches the SRAM clock pins at 1.604 to
1.648 ns and the registers at 2.443 to 2.486 ns (release 1.2: 1.108 and
2.025 ns), 0.82 to 0.87 ns apart as the SRAM lead asks; within each group
the arrivals spread over 0.029 ns (partitions' clock pins), 0.038 ns (top
registers), 0.043 ns (bank registers) and 0.044 ns (SRAM pins). At the fast
corner the SRAM pins are reached at 0.752 to 0.785 ns and the registers at
1.117 to 1.187 ns. The target checks, with the routed parasitics, give the
SRAM pins at 1.603 to 1.670, 1.029 to 1.076 and 0.708 to 0.750 ns and the
registers at 2.440 to 2.566, 1.568 to 1.671 and 1.082 to 1.181 ns at the
slow, typical and fast corners (run record 018). Hold slack is +0.067 ns at
sign-off and +0.048 ns in flat timing (release 1.2: +0.071 and +0.050 ns).

Not run: clock tree, routing and sign-off of any layout at the goal's
outline, and of ``tier_free_spine_460``.

5. Congestion maps
==================

The global route's congestion maps of ``tier_bands_goal`` and
``tier_free_spine_490`` are ``images/017_tier_bands_goal_congestion.png``
and ``images/017_tier_free_spine_490_congestion.png``. Red marks gcells over
their capacity at the plan's 60% budget.
