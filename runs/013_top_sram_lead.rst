.. ============================================================================
.. 013_top_sram_lead.rst  SRAM clock lead and smallest inverter of the top
.. ============================================================================

==============================================================
Run 013: top level, SRAM clock lead and the smallest inverter
==============================================================

1. Causes
=========

Run record 011 left two causes of added cells open at the top: the hold
repair (1,432 cells) and the setup repair (4,725 cells), whose worst path
ran through ``sg13g2_inv_1`` and ``inv_2`` driving 48 to 349 fF on a write
line's select tree.

Hold. The buffer report puts 1,404 of the 1,432 hold cells on the write
data and address registers of the banks, ahead of the SRAM's ``A_DIN`` and
``A_ADDR`` pins. The SRAM samples those pins late. Its Liberty gives them a
setup of -0.96 ns and a hold of up to 1.08 ns at the slow corner, and -0.31
and 0.42 ns at the fast one. The SRAM clock led the bank registers by 0.41
ns at the slow corner and 0.19 ns at the fast one, so every bit of write
data needed a delay cell to meet the fast corner's hold with the repair's
0.1 ns margin. Flat timing's worst hold (+0.044 ns) was on these pins too.

Setup. The repair after the tree sizes every cell for area wherever a path
meets its estimate, and it chose ``inv_1`` for long select and write line
nets. Setup repair then buffered those nets again, and sign-off timed the
slowest of them 0.25 to 0.3 ns below the route stage.

2. Tries
========

Each try rebuilt the top with ``make final-top`` at four threads, from the
tree on for the lead and the slew limit and from the floorplan for the
list of cells that the layout may not use, and
was judged by the route stage and the sign-off subset of record 011 (checks
routing, antenna, slack, electrical and clocks). Slack is in ns, setup at
the slow corner and hold at the fast one. Added cells are those of the
buffer report on the routed top.

=======  =====  ====================  ======  ======  ========  ========  =====  ======  =======
Run      Lead   Other change          Route   Route   Sign-off  Sign-off  Hold   Setup   Added
                                      setup   hold    setup     hold      cells  repair  cells
=======  =====  ====================  ======  ======  ========  ========  =====  ======  =======
22       0.4    none (record 011)     0.707   0.058   +0.421    +0.066    1,432  4,725   15,792
25       0.8    none                  0.459   0.069   +0.178    +0.080    886    4,569   15,641
26       1.1    none                  -       -       -         -         -      -       -
27       0.8    slew limit 0.75 ns    -       -       -         -         -      -       -
28       0.4    slew limit 0.75 ns    0.732   0.051   +0.547    +0.050    1,459  6,204   21,325
29       0.4    no ``inv_1``          0.445   0.036   +0.203    +0.069    1,114  3,310   15,399
30       0.8    no ``inv_1``          0.611   0.044   +0.318    +0.071    746    3,571   14,803
=======  =====  ====================  ======  ======  ========  ========  =====  ======  =======

* Run 25. A lead of 0.8 ns gives 0.36 ns at the fast corner and cut the
  hold cells by 546. The registers' insertion stayed within 0.1 ns of run
  22's, and the SRAM pins came to 1.11 to 1.19 ns at the slow corner. Setup
  at sign-off fell to +0.178 ns on the same path as before, from
  ``u_allocator.slot_odd`` to ``u_bank7.write_data[17]``, where an
  ``inv_2`` now drove 326 fF at a slew of 1.02 ns.
* Run 26. With a lead of 1.1 ns the tree builder could not bring the SRAM
  pins earlier than 1.36 ns, so it put every register 0.5 ns later (2.53 to
  2.57 ns), and one SRAM clock net of 935 um was routed below Metal4. The
  route stage's trunk check stopped it.
* Runs 27 and 28. A layout slew limit of 0.75 ns, set ahead of the tree's
  and the route's repairs, raised setup to +0.547 ns, but it added 5,533
  cells, and hold fell to +0.050 ns. With the lead of 0.8 ns (run 27) the
  route stage stopped on a 2.72 um stub below Metal4 at a tree buffer's
  output pin. Neither was taken.
* Runs 29 and 30. Without ``inv_1`` in the top's repairs the setup repair
  took 1,154 to 1,415 fewer cells at either lead. With the lead of 0.8 ns
  (run 30) sign-off gave +0.318 ns and +0.071 ns, with 989 fewer added
  cells than run 22.

Run 30 was taken. Its setup is 0.10 ns below run 22's, but run 22's +0.421
ns was the best of five layouts that differ only in repairs (+0.178 to
+0.421 ns with the same worst path), so the smallest inverter was not the
whole cause of that path's spread. Its hold is 0.005 ns better, and its
margin no longer rests on delay cells ahead of the SRAMs.

3. Added cells by cause
=======================

The buffer report of the routed top of run 22 and of run 30 is given below.

=====================================  ======  ======
Cause                                  Run 22  Run 30
=====================================  ======  ======
clock tree                             999     892
hold repair                            1,432   746
setup repair                           4,725   3,571
trees on captured bank words           1,385   1,468
trees on read line selects             922     1,169
trees on write lines                   1,033   1,219
trees on partition inputs              439     477
scan enable tree                       759     853
reset tree                             192     271
long wires, bank side to spine         912     876
port buffers                           99      99
diodes at the partition edges          4       4
diodes of the router's repair          32      19
tie cells                              1,392   1,370
no listed cause                        1,467   1,769
total added                            15,792  14,803
=====================================  ======  ======

The hold, setup repair and clock tree cells fell by 1,947 together. The
repeater trees rose by 727, most of them on the read line selects and the
write lines, and the repeaters of other nets by 302. Every tree that grew
grew in the global placer's own repeaters (read line selects 812 to 1,080,
write lines 1,033 to 1,219, captured words 1,095 to 1,250). The tree
stage's setup repair removes most of those repeaters and sizes the rest,
and it removed 13,452 of them where it had removed 15,476 (logs of the
clean-checkout runs of records 012 and 014), so 2,024 more stayed. Why that
repair kept more without ``inv_1`` was not looked at.

4. Sign-off
===========

Run 30 was signed off whole at the top with ``--record``, which wrote the
top's rows of ``runs/signoff.csv``, in a working copy outside the project's
home, so lock, frozen, faults and record were not applicable. It gave
SIGNOFF OPEN with 29 checks passed and the die-area goal as the one open
item. The project's own equivalence, compliance, scan shift and netlist
reset scripts passed on the same build. The figures are given below with
those of run 22.

===============================  ==============  ==============
Figure                           Run 22          Run 30
===============================  ==============  ==============
Setup slack, slow (ns)           +0.421          +0.318
Hold slack, fast (ns)            +0.066          +0.071
Cell area (um2)                  675,441         669,332
Wire length (um)                 5.412e+06       5.376e+06
Power, typical (mW)              164.6           164.1
Floorplan utilization            40.16%          39.98%
Trunk wires below Metal4         0 of 2,781      0 of 2,416
Trunk shapes, double spacing     0 of 3,302      0 of 2,728
Padding                          0 of 14,619     0 of 14,559
===============================  ==============  ==============

The SRAM clock pins now lead the bank registers by 0.77 to 0.87 ns at the
slow corner and 0.32 to 0.40 ns at the fast one, by the route stage's tree
report. Flat timing, the targets and the clock groups of the sign-off
extraction come from the clean-checkout run of record 014.

5. Not run or open
==================

* Runs 25 to 29 were not signed off whole. Run 26's and 27's route stage
  stopped on the trunk rule, so they have no slack.
* The spread of setup slack between layouts that differ only in their
  repairs (+0.178 to +0.547 ns on one path) was not fixed at its cause. The
  slot parity register ``u_allocator.slot_odd`` selects every write line,
  and its fanout tree crosses the die.
