.. ============================================================================
.. 021_spare_bases_meco.rst  Release 1.6 spare-cell bases and metal-only ECO
.. ============================================================================

======================================================
Run 021: spare-cell bases and the metal-only ECO
======================================================

1. Change and method
====================

Release 1.6 clamps every filtered pixel to 1 to 4094 (interface
specification, section 3.4). As the spare-cell plan (*muskrat-lbp release
1.6: spare cells and a metal-only ECO*) sets out, both levels were laid out
again from release 1.5's sources with spare cells placed after global
placement, on release 1.4's floorplans, and the change was then made on the
partition's spare base in its metal layers alone. The runs below were made
in the working build at 4 threads, the sign-off runs with ``--record``.

2. Spare-cell bases
===================

``make spare-stripe`` and ``make spare-top`` placed the clusters of the
plan, each of 23 cells (16 gates, one scan register, one diode and six tie
cells), ahead of scan stitching:

::

    spares: 34 clusters (21 on the grid, 13 by units), 782 cells, 8698.2 um2
    scan_stitch: 3702 flops in 8 chains of 462, 463, 463, 463, 462, 463, 463, 463
    spares: 67 clusters (44 on the grid, 23 by units), 1541 cells, 17140.6 um2
    scan_stitch: 4942 flops in 8 chains of 617, 618, 618, 618, 617, 618, 618, 618

The spares are 2.10% of the partition's release 1.4 cell area and 2.07% of
the top's. Of the top's 72 grid points, 44 had a free place within the
search distance; the others lay on banks or partitions. The pictures are
``doc/images/stripe_pipeline_spares.png`` and
``doc/images/lbp_top_spares.png``.

Three trials came before the bases. The first placed the clusters as a stage
of their own after scan stitching. Its spare registers had no clock, since
the stage skipped every pin that is not of signal type, and the spare check
failed all 34 of them (``CLK is not on a clock net``). In the same trial the
route stage failed on a trunk net, ``clknet_5_14__f_clk has 2.72 um below
Metal4``, through all three rounds of trunk access: the trunk wire of the
neighbouring buffer's output stood two tracks (0.96 um) from the pin, outside
the area that each round takes up (one spacing and one pitch, 0.90 um). With
trunk via stacks at the pins, as the top has, a second trial failed the same
way on ``clknet_leaf_4_clk`` (3.20 um). Each round now takes up one more
spacing and pitch, and both trials then routed, in their second and third
rounds. The stacks were left out again. Then the design review (SP-2) found
that spare registers outside the chains break full scan, so the spares moved
into the global placement stage, ahead of the stitch. The final partition
base needed no round of trunk access; the top base needed two. Both release
1.4 bases still route to DEFs equal to release 1.4's (``make
base-unchanged``), since their first round cures every piece.

The spare check (``make spares-stripe spares-top``) passed both bases:

::

    spares: 34 clusters, 0 used, 0 failures
    spares: 67 clusters, 0 used, 0 failures

3. Metal-only ECO
=================

``make cone-stripe-meco`` synthesized ``eco/markers_cone.sv`` with every
cell outside the spare types marked don't-use: 10 gates (two NAND4, one
NAND3, one NOR3, three NOR4, one NAND2, two NOR2). ``make route-stripe-meco``
mapped them onto spares and routed. Its report:

::

    start: 53058 cells, no metal fill shapes
    registers: 12, centre (1158.92 192.47)
    spare: _10_ sg13g2_nand3_1 takes spare_29_nand3_0, 16.7 um from the registers' centre
    spare: _11_ sg13g2_nand4_1 takes spare_29_nand4_0, 31.3 um from the registers' centre
    spare: _12_ sg13g2_nand4_1 takes spare_32_nand4_0, 48.0 um from the registers' centre
    spare: _13_ sg13g2_nor3_1 takes spare_29_nor3_0, 19.1 um from the registers' centre
    spare: _14_ sg13g2_nor4_1 takes spare_29_nor4_0, 22.3 um from the registers' centre
    spare: _15_ sg13g2_nor4_1 takes spare_32_nor4_0, 31.8 um from the registers' centre
    spare: _16_ sg13g2_nand2_1 takes spare_33_nand2_1, 29.2 um from the registers' centre
    spare: _17_ sg13g2_nor4_1 takes spare_28_nor4_0, 53.4 um from the registers' centre
    spare: _18_ sg13g2_nor2_1 takes spare_29_nor2_1, 18.8 um from the registers' centre
    spare: _19_ sg13g2_nor2_1 takes spare_29_nor2_0, 20.7 um from the registers' centre
    antenna violations after the first route: 0
    spare diodes taken: 0
    rerouted: 28 nets, 10 of them new
    router rule violations: 0
    clock nets with changed wires: 0
    cells added, moved, resized or removed: 0
    new nets without wires: 0

The spares came from four clusters: 29 and 28 of the ring round
``round_clamp`` and 32 and 33 of the ring round ``output_packer``. The
picture ``doc/images/stripe_pipeline_meco_window.png`` (written by
``flow/meco/draw_spares.tcl``) marks the ten spares and the new nets. The table
below gives them by type and distance.

=====================  =====  ==================================
Type                   Gates  Distance from the registers (um)
=====================  =====  ==================================
``sg13g2_nand3_1``     1      16.7
``sg13g2_nor2_1``      2      18.8, 20.7
``sg13g2_nor3_1``      1      19.1
``sg13g2_nor4_1``      3      22.3, 31.8, 53.4
``sg13g2_nand2_1``     1      29.2
``sg13g2_nand4_1``     2      31.3, 48.0
=====================  =====  ==================================

The 28 rerouted nets are the 10 new nets, the 12 ``D`` nets of the result
registers (each gains a load of the cone) and 6 tie nets of the four
clusters that lost loads. The sign-off ``frozen`` check counted the same 28
nets as rerouted against the spare base's DEF (section 4), so the router
moved no other net. The ECO partition's abstract
equals the spare base's byte for byte (``cmp`` in ``views-stripe-meco``),
and the check of the used spares passed, as did its failing copy:

::

    spares: 34 clusters, 10 used, 0 failures
    spares_bad: FAIL spare_29_nand3_0/A is still tied (sg13g2_tielo) while its output drives meco_01
    spares_bad: PASS

Three trials of the stage's own stops were made in folders of their own and
are not part of the flow. With ``MECO_REACH_UM=30`` the stage stopped:
``the nearest free sg13g2_nand4_1 for gate _11_ stands 31.3 um from the
registers, beyond 30 um``. A copy of the stage that destroyed one clock
net's wire before its last check stopped with ``the route changed clock
nets: clknet_2_1__f__00052_``. With ``FORCE_DIODE=meco_kept_lsb`` the
cone's output net took the spare diode of cluster 32, 12.4 um from its
loads, and routed with 29 nets, no router or antenna violation and no cell
changed. This is the ECO run with a diode on a new net that release 1.5's
review asked for (ECO-1).

4. Sign-off of the partition
============================

Both partition configurations passed their whole runs with ``--record``:

::

    SIGNOFF PASS stripe_pipeline_spare: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS stripe_pipeline_meco: 30 passed; not applicable: macros, levels, faults, record

The ECO run's ``frozen`` check kept base layers, ports, pins, pin order,
outline and clock tree (6 of 6), and its goals gave 0 cells added, removed,
moved and resized and 28 nets rerouted (at most 60): the nets that the
stage touched, and no other. Its ``equiv`` and ``rtl`` checks compared the
ECO netlist with the patched RTL's netlist and with the patched RTL. The mutant and coverage checks drew from release
1.6's RTL: 29 of 30 caught, survivors 18 and 100 as before.

The project's own scripts on both layouts (``make checks-stripe-spare
checks-stripe-meco equiv-stripe-meco``) passed: floorplan check 13 of 13
with a utilization of 67.79% (band 65% to 72%), compliance 0 violations,
targets 14 of 14, scan shift 8 of 8 chains of 462 and 463 registers, the
four-state reset of the netlist, and the ECO netlist's equivalence with the
patched RTL.

The paths into the result registers on each sign-off run's parasitics
(``make paths-stripe-meco``):

===============================  ===============  ===============
Path                             Spare base       ECO
===============================  ===============  ===============
into ``result[0]``, setup slow   +2.932 ns        +1.165 ns
into ``result[0]``, hold fast    +0.327 ns        +0.401 ns
into ``result[11:1]``, setup     +2.924 to 3.079  +2.664 to 2.909
into ``result[11:1]``, hold      +0.305 to 0.328  +0.333 to 0.371
===============================  ===============  ===============

The new gates cost ``result[0]`` 1.77 ns at the slow corner, within the
review's estimate for hops of about 40 um (SP-1), and each other result bit
up to 0.27 ns for its added load.

5. Top
======

The spare top took the spare partition's views and GDS, and release 1.4's
floorplan and settings. Its route stage needed two rounds of trunk access
(``clknet_leaf_21_clk``, 3.20 um below Metal4 at a pin, cured in the second
round) and left 0 router violations. ``make top-meco-unchanged`` showed that
both top runs read the same routed DEF. The whole runs with ``--record``:

::

    SIGNOFF OPEN lbp_top_spare (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN lbp_top_meco (not signed off): 31 passed; open: goals; not applicable: faults, record

The one open item of each is the die area, 5,864,329 um2 against 5,500,000,
listed in ``signoff/pending``. The ECO top's ``frozen`` check, from the spare
base's routed netlist, found no change to ports, netlist and clock tree, and
its goals 0 cells added, removed and resized. A retry of the ``frozen``
check with the spare base's routed DEF as its start again stopped with
``frozen.start is the final layout itself``. Both runs' mutant checks caught
29 of 30 (survivor 7, proved), with review part 12 in the bench, and
covered 100% of lines.

The worst setup path moved from the write lines' select trees to the read
crossbar (``u_tier0.captured_select[21]`` to
``u_read_crossbar.g_line[3].data_held[42]``, +0.251 ns). The worst hold path
is the same kind as release 1.4's, bank write data into the SRAM's
``A_DIN`` (``u_bank0.write_data[40]``, +0.0655 ns against +0.067 ns): the
spare clusters and the longer chains moved the global placement, and the
hold repair, whose margin is the same, ended 1.5 ps lower. The clock
insertion at the slow corner fell from 1.603 to 2.566 ns to 1.267 to 2.273
ns, and flat timing's hold rose from +0.048 to +0.051 ns.

Flat timing first failed its annotation items on 3,045 drivers, all of them
outputs of unused spare gates, which drive no net. The check now counts
output pins with no load apart (3,881, reported) and still asks every other
driver to be annotated. It then passed 17 of 17 on both top layouts.
The project's own scripts on the spare top (``make checks-top-spare``)
passed the floorplan check but its listed utilization (49.75%, OPEN),
compliance with 0 violations, 17 of 17 targets, scan shift of 8 chains of
2,465 and 2,470 registers (the top's segment of 617 or 618 and chain c of
each partition), the four-state reset and the spare check.

6. Release 1.4 against the spare bases
======================================

The figures below are the sign-off command's and the project's scripts',
from run record 018 for release 1.4 and from this record's runs.

==========================================  ============  ============  ============
Figure                                      Release 1.4   Spare base    ECO
==========================================  ============  ============  ============
partition setup, slow corner (ns)           +0.578        +0.492        +0.492
partition hold, fast corner (ns)            +0.108        +0.114        +0.114
partition cell area (um2)                   425,321       435,463       435,463
partition utilization, floorplan check      66.37%        67.79%        67.79%
partition insertion, slow corner (ns)       1.107-1.205   1.200-1.306   1.200-1.306
partition skew, slow corner (ns)            0.098         0.106         0.106
partition power, typical corner (mW)        23.9          24.3          24.3
partition electromigration (% of limit)     29.9          29.3          29.3
top setup, slow corner (ns)                 +0.560        +0.251        +0.251
top hold, fast corner (ns)                  +0.067        +0.066        +0.066
top cell area, sign-off (um2)               701,235       705,147       705,147
top utilization, floorplan check            47.95%        49.75%        49.75%
top insertion, slow corner (ns)             1.603-2.566   1.267-2.273   1.267-2.273
top skew, slow corner (ns)                  0.963         1.006         1.006
top clock slew, slow corner (ns)            0.087         0.131         0.131
top power, typical corner (mW)              165.4         165.3         165.4
top electromigration (% of limit)           52.9          53.6          53.7
flat timing setup (ns)                      +0.268        +0.161        +0.161
flat timing hold (ns)                       +0.048        +0.051        +0.051
==========================================  ============  ============  ============

7. Not run
==========

The spare bases were not laid out on a grown outline, since the partition's
utilization stayed in the floorplan check's band. The antenna deck without
diode credit was not run on the new layouts. No ECO of this release takes a
spare register, so the reset and scan rules for a used spare register
(spare-cell plan, sections 2.3 and 2.5) stand unexercised. The protocol
models were not run, since the bank protocol did not change.
