.. ============================================================================
.. 003_top_floorplans.rst  Top placement and first global route
.. ============================================================================

===============================================
Run 003: top level, floorplans and global route
===============================================

The top was taken from synthesis (39,242 cells, 5,046 flip-flops) through
floorplan, placement and a first global route on four floorplans, with the
partition's abstract and slow timing view. Timing is at the slow corner with
5% OCV and ideal clocks. Overflow is the global router's total, first with
60% of every layer usable as the plan's routing budget counts, then with the
routing stage's own layer shares.

The four floorplans are compared below. Utilization is the top's cell area
over the core less the banks with their halos and the partition stack.

=====  ===========================  =======  ===============  =============  ==========  ============
Run    Floorplan                    Aspect   Util. synth /    WNS after      Overflow    Overflow at
                                             placed           repair (ns)    at 60%      stage shares
=====  ===========================  =======  ===============  =============  ==========  ============
003a   A: spine 300, channels 60    1.22     50.1% / 81.4%    +0.093         243,004     154,044
003b   B: spine 600, channels 60    1.36     33.6% / 53.6%    +0.221         35,228      3,343
003c   C: spine 450, channels 80    1.32     37.3% / 63.2%    -0.433         94,637      38,501
003d   D: spine 600, channels 80    1.39     31.5% / 51.9%    +0.337         46,931      13,210
=====  ===========================  =======  ===============  =============  ==========  ============

The planned floorplan A failed global route by far, with 29% of the die
above what detailed routing can fill. Its cuts against the plan's routing
budget are given below.

==========================================  ============  =============  ==============  ==========
Cut                                         Plan demand   Plan capacity  Measured        Measured
                                                                         demand          capacity
==========================================  ============  =============  ==============  ==========
east-west line through spine and channels   about 1,000   about 1,200    2,030 to 3,507  1,149
Metal5 over one tier                        up to 620     about 560      527 to 819      577
each tier gap                               rest          about 600      834 to 1,155    389
==========================================  ============  =============  ==============  ==========

At the middle of the spine 1,530 of about 2,300 crossings belong to the nets
of the bank capture registers. Every captured word runs the whole height of
the spine to the read selects of all four partitions, and the fanout limit of
8 splits each of the 960 nets into a tree whose branches cross a cut more
than once. The plan had counted these as 768 read lines. This is recorded as
finding DR-14 of the design review.

Floorplan B is kept. It cuts the overflow to 3,343 at the stage's shares,
with the tightest gcells (119%) at the pin edges of the middle tier's banks.
Floorplan C places at 63.2%, on target, but does not route, and D shows that
wider pin channels only fill with logic. The top's 62% is therefore a listed
miss after four floorplans.

Placement adds about 32,000 repeaters (391,000 um2) on the crossbar's long
nets. Two causes were fixed on the way. The east port buffers had been
legalized into the spine, 1.2 mm from their ports, so the east port nets are
now left to the partition's own buffers. The synthesized netlist drove every
constant pin from one tie cell, which the placer buffered with 1,124
repeaters, so each load now gets its own tie.

The worst placed paths of B, all met, run from a partition's request
register through the bank arbiter into a bank input register up to 3.5 mm
away, with 1.5 ns of logic and 3 to 3.5 ns of repeaters. The bank read meets
with +0.595 ns into capture registers fixed 5.28 um from each ``A_DOUT``
pin. Hold is -0.73 ns with ideal clocks, left to the clock tree stage. The
static drop is 2.01 mV on VDD (0.17%).

Not run: clock tree, detailed routing, antennas and the equivalence check of
the top.
