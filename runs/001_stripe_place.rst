.. ============================================================================
.. 001_stripe_place.rst  First placement of the stripe pipeline
.. ============================================================================

=====================================
Run 001: stripe pipeline, placement
=====================================

The partition was floorplanned and placed from the first synthesized netlist
(20,973 cells, 3,668 flip-flops) with the outline derived in the plan,
section 5.2. Scan flip-flops were swapped in after the floorplan and eight
chains of 458 or 459 flip-flops were stitched by location after global
placement. The whole stage takes 11 s on four threads.

The figures at the end of the stage are given below, with ideal clocks.

==========================================  ================================
Figure                                      Value
==========================================  ================================
instances                                   23,394
cell area                                   413,640 um2, 66.4% of the core
setup WNS / TNS                             +0.244 ns / 0
worst hold                                  +0.325 ns
trial global route                          17.8% of tracks, no overflow
static drop (typical, 10% activity)         3.7 mV on VDD, 0.31%
==========================================  ================================

The worst paths were the scan outputs, about 450 um from the northern chains
to the scan pins at the south end of the west edge, and the multiply array
(32 cells with a ripple chain of 13 ``a21o`` cells, +0.563 ns). No path
called for an RTL change.

Three faults were found and fixed in this run. The grid generator drew each
Metal5 strap as a 0.2 um sliver when the reserved-track obstructions already
existed, so the obstructions are now made after the grid. With the core equal
to the die, the outer rails reached 0.22 um outside the outline, so one row
at the bottom and one at the top stay empty. The scan tail buffers were made
after the supply connection, so a supply connection now follows the stitch.

The early sign-off run on this placement failed on ``constrained``, because
``stripe_index`` had no input delay. The constraint was added.
