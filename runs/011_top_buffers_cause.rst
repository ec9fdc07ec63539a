.. ============================================================================
.. 011_top_buffers_cause.rst  Added cells of the top fixed at their cause
.. ============================================================================

=====================================================
Run 011: top level, added cells fixed at their cause
=====================================================

1. Causes and fixes
===================

Run record 009 counted 24,100 buffers, inverters, delay cells, ties and
diodes added to the routed top. Six changes were made to the top's flow,
on the same floorplan, synthesized netlist and partition as run 19.

* Ties. Each constant BIST and mask pin of a bank had a tie of its own
  (3,160 ties). Pins of one polarity within 24 um along a bank's pin edge
  now share one tie of up to eight loads, held untouched.
* Diodes at the partition edges. The 1,991 diodes stood on pins whose
  abstract already carries antenna values, which the router's check and
  repair read. Only pins without them get a diode now (4, on ``test_mode``).
* Clock trunk pins. The router reached some trunk pins by a Metal3 jog from
  a passing Metal4 trunk wire, so any change of placement could leave a jog
  over the 2.5 um stub of the trunk rule (2.72 to 3.30 um on four nets in
  earlier tries). Each standard-cell trunk pin now gets a Via1 to Via3 stack
  up to Metal4 before the detailed route, and the trunk access rounds take
  off a router diode that shares a failing stub, with an antenna check of
  its net.
* Port buffers. The clock tree stage's setup repair removed the buffer
  behind ``in2_sync[3]``, and the port then met logic directly, which the
  sign-off command's port buffer item fails. The buffer at each signal port
  and the port's net are held untouched after the placement's setup repair
  (94 ports, besides the 73 east ports held from the preplacement).
* Smallest buffer. Setup repair strung eight to ten ``sg13g2_buf_1`` along
  the crossbar's long wires between a partition or the spine and a bank, at
  0.3 to 0.45 ns each at the slow corner. These chains were the worst paths
  of every try, with sign-off 0.2 to 0.3 ns below the route stage. The top's
  repairs now start from ``sg13g2_buf_2``.
* Clock tree. The partitions' clock pins get a lag of 0.05 ns, since the
  tree builder left their registers about 0.09 ns ahead of the top's, and the
  skew bound falls from 0.15 to 0.08 ns.

2. Tries
========

Each try was routed with ``make final-top`` at four threads and judged by
the route stage and a sign-off subset (``signoff run signoff/lbp_top.toml
--only routing,antenna,slack,electrical,clocks``). Slack is at the slow
corner for setup and the fast corner for hold, in ns. The first two tries
each add the changes above in the order given; the third adds the smallest
buffer and the clock tree changes, and the fourth keeps none of the global
placer's own repeaters on top of the third.

===============================  =====  =====  ========  ========  ============================
Try                              Route  Route  Sign-off  Sign-off  Added cells, routed
                                 setup  hold   setup     hold
===============================  =====  =====  ========  ========  ============================
run 19 (record 010)              0.609  0.118  +0.501    +0.060    24,100
ties, diodes, stacks, ports      0.062  0.165  -0.219    +0.061    19,628
and the clock tree               0.382  0.178  -0.042    +0.065    19,593
and buf_2 at the least           0.707  0.120  +0.421    +0.066    15,792 (taken)
and no placer repeaters          0.390  0.127  +0.054    +0.037    14,540
===============================  =====  =====  ========  ========  ============================

The first try also showed that the port buffers stay in place: sign-off's
electrical check passed, where the same changes without the hold failed on
``in2_sync[3]``. The last try placed 21,854 added cells against 25,580 with
the placer's repeaters, but its setup and hold margins were too small, so it
was not taken.

3. Added cells by cause
=======================

The buffer report (``make buffer-causes``) of run 19 (record 009) and of the
taken try is given below, at placement, after the clock tree and routed.

=====================================  ======  ======  ======  ======  ======  ======
Cause                                  Run 19                  Taken try
-------------------------------------  ----------------------  ----------------------
\                                      Placed  Tree    Routed  Placed  Tree    Routed
=====================================  ======  ======  ======  ======  ======  ======
clock tree                             0       894     894     0       999     999
hold repair                            9       1,260   1,452   6       1,407   1,432
setup repair                           4,050   3,629   3,627   4,764   4,725   4,725
trees on captured bank words           2,867   2,101   2,223   3,214   1,301   1,385
trees on read line selects             2,159   1,438   1,630   2,053   889     922
trees on write lines                   3,088   1,856   1,894   3,248   1,033   1,033
trees on partition inputs              1,169   659     660     1,409   438     439
scan enable tree                       866     802     802     865     757     759
reset tree                             279     291     295     256     184     192
long wires, bank side to spine         3,735   2,224   2,241   3,204   891     912
port buffers                           99      99      99      99      99      99
diodes at the partition edges          0       0       1,991   0       0       4
diodes of the router's repair          0       0       40      0       0       32
tie cells                              3,762   3,759   3,767   1,397   1,392   1,392
no listed cause                        5,294   2,407   2,485   5,065   1,436   1,467
total added                            27,377  21,419  24,100  25,580  15,551  15,792
=====================================  ======  ======  ======  ======  ======  ======

The ties and the edge diodes account for 4,362 of the 8,308 cells saved in
the routed top. Most of the rest is on the trees and long wires, where the
repairs now start from ``sg13g2_buf_2``, and the clock tree stage's sizing
removes more of the placer's repeaters than before (10,029 against 5,958).
Setup repair grew by about 1,100 cells.

4. Sign-off
===========

The taken try was signed off whole at the top with ``--record``, which
wrote the top's rows of ``runs/signoff.csv``. It gave SIGNOFF OPEN with 29
checks passed and the die-area goal as the one open item. Lock, frozen,
faults and record were not applicable there (the working copy stood outside
the project's home, and the record was being written). The project's own
scripts were run on the same build. The figures are given below with those of
run 19.

===============================  ==============  ==============
Figure                           Run 19          Taken try
===============================  ==============  ==============
Setup slack, slow (ns)           +0.501          +0.421
Hold slack, fast (ns)            +0.060          +0.066
Cell area (um2)                  713,496         675,441
Wire length (um)                 5.323e+06       5.412e+06
Power, typical (mW)              159.9           164.6
Flat timing, setup (ns)          +0.346          +0.279
Flat timing, hold (ns)           +0.042          +0.044
Floorplan utilization            40.05%          40.16%
Trunk wires below Metal4         0 of 2,555      0 of 2,781
Reserved Metal5 tracks           0 of 58,176     0 of 57,992
Padding                          0 of 14,531     0 of 14,619
===============================  ==============  ==============

Equivalence, scan shift of all eight chains and the netlist's four-state
reset passed. The floorplan check's one failed item is the listed
utilization, whose figure moved with the placement. Power rose by 3%.
The worst setup path at sign-off is no longer a chain of ``sg13g2_buf_1``.
It runs from the slot parity register ``u_allocator.slot_odd`` to
``u_bank7.write_data[17]``, where one ``sg13g2_inv_2`` and two
``sg13g2_inv_1`` drive 48 to 349 fF with slews up to 1.29 ns, so inverters
of the least drive on the write lines' select trees are the next cause to
look at.

The top's clock tree by sink group, from the target checks' clock group item
on the same build (sign-off extraction, un-derated, func mode), is given
below in ns, with run 19's figures from record 009.

======  ===========  ===============  ===============  ======================  ====================
Corner  Run          Spine registers  Bank registers   SRAM clock pins         Partition registers
======  ===========  ===============  ===============  ======================  ====================
slow    run 19       2.217 to 2.354   2.216 to 2.354   1.822 to 1.891          2.162 to 2.173
slow    taken try    1.971 to 2.064   1.950 to 2.084   1.553 to 1.639          1.985 to 2.022
fast    run 19       1.003 to 1.091   0.961 to 1.088   0.803 to 0.895          0.956 to 1.000
fast    taken try    0.908 to 0.956   0.886 to 0.960   0.720 to 0.773          0.932 to 0.950
======  ===========  ===============  ===============  ======================  ====================

At the slow corner the top's registers and the partitions' now spread over
0.134 ns against 0.192 ns, and the insertion is about 0.27 ns shorter. The
SRAM clock pins still lead by the planned 0.4 ns, so the whole spread stays
at 0.53 ns. The trunks stay on Metal4 and Metal5 at double spacing (0 of
3,302 shapes below it in the compliance report).

5. Not run or open
==================

* Runs 20, 21 and 23 were not signed off whole, and the share of each change
  in the taken try's figures was not separated, since each try adds its
  change to the one before.
* The partition was not rebuilt: its settings do not enable the via stacks,
  and its layout is that of run 13.
* Pins of hardened blocks and SRAMs get no via stack. The longest trunk
  stub of the taken try, 1.76 um, is within the 2.5 um of the trunk rule.
* The inverters of the least drive on the write lines' select trees, and the
  1,100 more cells of setup repair, were not looked at.
* The kit's antenna deck, in a copy that gives no credit to a diode that
  only a higher metal joins, was run by hand on the merged GDS of the taken
  try and of run 19 (about 50 minutes each), and on the partition's. Each
  gave 0 results. The copy is made at run time with sed from the kit's
  deck and is not part of ``make signoff``, and no bad input was run
  through it.
