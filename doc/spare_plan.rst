.. ============================================================================
.. spare_plan.rst  Release 1.6 spare cells and metal-only ECO
.. ============================================================================

===============================================================
muskrat-lbp release 1.6: spare cells and a metal-only ECO
===============================================================

This document describes release 1.6's spare cells and its metal-only ECO,
which clamps filtered pixels to 1 to 4094. Release 1.7 keeps this clamp and
lays out both levels anew from the patched sources, with the spare clusters
of this plan, none of them used. The ECO's make targets, scripts and
sign-off configurations named here run at commit 27e496d.

1. Change
=========

From release 1.6 every filtered pixel is clamped to 1 to 4094. The
tone-mapping block on the east ports reserves codes 0 and 4095 as line
markers, so a result of 0 leaves as 1 and a result of 4095 leaves as 4094,
at every output shift, shift 0 included. The rule and its cases stand in the
interface datasheet (*muskrat-lbp line-buffer pool: interface*, section 3.4).

A block that has taped out is changed in its metal layers only. Neither
level of releases 1.4 and 1.5 holds spare cells, so release 1.6 is made in
two steps:

1. New bases of both levels with spare cells placed in them
   (``stripe_pipeline_spare`` and ``lbp_top_spare``). They have release
   1.5's function (halves rounded to even), from the sources that ``make
   eco-sources`` writes, and release 1.4's floorplans and flow settings.
2. The marker change as a metal-only ECO on the partition's spare base
   (``stripe_pipeline_meco``), in which no cell is added, moved, removed or
   resized. The top keeps the spare base's routed database and takes the new
   partition's GDS and timing views (``lbp_top_meco``).

The frozen RTL stays as it is. The release 1.6 RTL, model and testbench
changes are patches in ``eco/`` that stack on release 1.5's, and ``make
meco-sources`` applies all six to a copy in ``build/meco/src``. Releases 1.4
and 1.5 stay buildable from the same commit.

2. Spare cells
==============

The cell types, places, ties, repair rules, scan, padding and checks of this
section hold for the spare bases of release 1.6 and for the release 1.7
layouts of both levels (``build/stripe_pipeline`` and ``build/lbp_top``),
which are built with the same plans in ``flow/spares/``.

2.1 Cell types
--------------

The types follow the changes that the design review's risk areas make
likely in the control units: an added enable term or condition on a
handshake, a changed compare against a count or a width, a new select, and
one more bit of state. Each cluster holds the cells below. The two-input
gates come in pairs, since a compare or condition usually needs an
inversion and a combining gate. The four-input gates reduce a 12-bit pixel
or a 10-bit count in three levels. The register is the partition's scan
register with reset (``sg13g2_sdfrbpq_1``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Master
     - Count
     - Area (um2)
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - 7.26
     - inversion, a stronger drive over 50 to 150 um
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 7.26
     - two-input terms
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - 9.07
     - three-input terms
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 1 each
     - 10.89
     - all-ones and all-zeros detection of wide words (pin-dense)
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 9.07
     - a condition added to an existing term
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - a new select
   * - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - a compare or a polarity change
   * - ``sg13g2_buf_2``
     - 1
     - 9.07
     - a repeater for a rewired net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
     - one more bit of state (pin-dense)
   * - ``sg13g2_antennanp``
     - 1
     - 5.44
     - a diode for a rerouted net that a bridge cannot cure
   * - ``sg13g2_tielo``
     - 5
     - 7.26
     - ties of the 38 gate, diode and register data inputs, eight at most on
       each
   * - ``sg13g2_tiehi``
     - 1
     - 7.26
     - the register's reset pin

A cluster thus holds 23 cells of 255.8 um2.

2.2 Places
----------

The clusters are placed after global placement and scan stitching, and
before the placement repair and legalization, by ``flow/scripts/spares.tcl``
with a plan per level in ``flow/spares/``. A cluster takes two rows of about
35 um. Its places come from two sources:

- a regular grid over the core, one cluster at the centre of each tile, so
  that no point of the core is farther than about half a tile from a
  cluster;
- rings of clusters 40 um round the centre of gravity of each unit that
  holds control state, as found in the global placement.

A grid point or ring point that falls on a macro, within 10 um of one, on a
hard placement blockage or outside the core moves to the nearest free place
on a 5 um search grid, and a grid point with no free place within 300 um
drops. The table below gives the plans and the clusters placed in the trial
runs of release 1.6. The release 1.7 layouts hold 34 clusters (782 cells) in the partition and
67 (1,541 cells) at the top, as in release 1.6 (run record 023).

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Level
     - Grid
     - Rings
     - Clusters
   * - partition
     - 7 x 3, tiles of 181 x 166 um, all 21 placed
     - ``stripe_config`` 5, ``round_clamp`` 4, ``output_packer`` 4
     - 34 (782 cells)
   * - top
     - 9 x 8 over the die, 44 points free of banks and partitions
     - the four packet decoders 2 each, the bank allocator's claim logic
       6, each bank tier 3
     - 67 (1,541 cells)

The picture of each release 1.6 spare base (``doc/images/*_spares.png``)
marks every spare cell. ``make spares-stripe`` and ``make spares-top`` draw
the same picture of the release 1.7 layouts into
``build/<level>/final/<level>_spares.png``.

2.3 Ties
--------

Every signal input of a spare gate, the diode's pin and the register's
``D`` are tied low by an ``sg13g2_tielo`` of their own cluster, eight inputs
at most on each tie cell, so that the Liberty fanout limit of 8 holds. Each
gate's output is left without a net. The register's ``CLK`` is on the clock
port's net, so that the tree stage gives it a leaf like every other
register, its ``SCE`` is on ``scan_en``, and its ``SCD`` and ``Q`` are in a
scan chain (section 2.5). Its ``RESET_B`` is tied high by an
``sg13g2_tiehi``, as on the registers of both levels that have no reset.

Each level has one reset: the partition's ``rst_n`` tree, and at the top the
output of ``lbp_reset_sync`` after its ``test_mode`` bypass. An ECO that needs
a resettable register moves ``RESET_B`` from the tie net to a leaf net of that
tree, chosen by the tree and not by distance, so that the register resets
with its unit and is held out of reset in scan shift like the others. It
moves ``D`` to its new net and leaves the scan pins in the chain.

2.4 Through repair, resizing and the tree stage
-----------------------------------------------

The spare gates, the diodes, the tie cells and the tie nets carry the
``dont_touch`` mark from the moment they are placed, so the placement repair, the tree
stage's repair, setup and hold repair and the route stage's repair neither
buffer, resize nor remove them. The registers are left without the mark,
since the tree builder stops on a marked register. Their only timing paths
are those of scan shift, along the chain and from ``scan_en``, which the tree
stage repairs in shift where they miss its margins, as for every other
register. The legalizer may move a cluster's cells by a few sites, and the
padding rule holds for them as for every cell.

``make spares-stripe`` and ``make spares-top`` count the spare cells in each
level's final DEF by master against the plan and check that each unused
spare has every input on a tie net and no output net, that each spare
register is in a chain, and that no spare is used. Their reports are
``build/stripe_pipeline/checks/spares.rpt`` and
``build/lbp_top/checks/spares.rpt``. ``make spares-stripe-meco`` checks in
release 1.6's ECO layout that no used spare keeps an input on a tie net, and
``make spares-bad`` shows that check failing on a copy of that layout with
one used input moved back to its tie net.

2.5 Scan
--------

The spare registers are placed ahead of the scan stitch, so the stitch puts
them in the chains by location like every other register, and full scan
holds. The partition's chains hold 3,702 registers in release 1.6's spare
base, against 3,668 in release 1.4's, and 3,702 in release 1.7's
layout. An ECO that takes a spare register moves its ``D`` alone, so the
chains and their hold repair stay as built. The scan shift check runs
through all eight chains of each level, and the sign-off ``equiv`` and
``rtl`` checks compare the netlist in functional mode.

2.6 Padding
-----------

``sg13g2_nand4_1``, ``sg13g2_nor4_1`` and ``sg13g2_sdfrbpq_1`` have five or
more signal pins, so each gets one site of padding on each side before every
placement and legalization, like every other pin-dense instance. The
compliance report checks the padding on every pin-dense instance of the
routed database, spares included.

2.7 Utilization
---------------

The plan is about 2% of each level's standard-cell area. The table below
gives the areas of the floorplan check, release 1.4's routed figures against
the trial runs' spare cells.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Level
     - Cell area of release 1.4
     - Spare cells
     - Share
     - Utilization
   * - partition
     - 413,618 um2
     - 8,698 um2
     - 2.10%
     - 66.4% before, about 67.8% with spares (band 65% to 72%)
   * - top
     - 829,658 um2
     - 17,141 um2
     - 2.07%
     - 47.95% before, about 49.0% with spares (listed against 62%)

The partition stays in the floorplan check's band, so its outline is kept
and the specification's 68% is met as before. The top's utilization is taken
on the area that the banks with their halos and the partitions leave free
(1.730 mm2). It and the top's die area (5,864,329 um2 against the goal of
5,500,000 um2) stay listed misses with the same cause as in release 1.4: the
spine and pin channels that the crossbar's wiring needs. The spares add no
area to the die.

3. Bases
========

The spare bases are built by ``make spare-stripe`` and ``make spare-top``
into ``build/stripe_pipeline_spare`` and ``build/lbp_top_spare``. They run
the base flow with two differences: the partition's netlist is release
1.5's (``synth-stripe-eco``), and the spares stage runs between global
placement and detailed placement. The top's RTL is the same in every
release, so its netlist is the base's. The top reads the spare partition's
abstract, timing views and GDS.

The spare clusters and the longer chains move many cells of the global
placement by a few sites, so the clock tree and its trunk pins differ from release 1.4's. In
the first trial of the partition, one trunk net kept a Metal3 jog of 2.72
to 3.20 um into a pin (the trunk pin access stub is at most 2.5 um) through
all three rounds of the route stage's trunk access. A trunk wire of the
neighbouring buffer's output net stood two tracks from the pin, just outside
the area whose wires each round takes up. Each further round now takes up
the wires within one more spacing and pitch, and the second round cured it.
The final spare base needed no round.
A round that finds nothing to cure ends the loop, so both release 1.4 bases,
whose first round cures all, still equal release 1.4's DEFs.

4. Metal-only ECO
=================

4.1 Cone
--------

After the clamp to 0 to 4095 only bit 0 differs, so the change reaches one
register of each partition, ``u_round.result[0]``, whose next state becomes

.. code-block:: text

   kept[0] = clamped == 0 ? 1 : clamped == 4095 ? 0 : clamped[0]

The other result bits, ``result_sync``, ``result_valid`` and the clock gate
``u_gate_result`` keep their next-state functions. The ``D`` nets of the
twelve result registers carry ``clamped``, so they are the cone's inputs,
and the cone's output replaces the ``D`` net of ``result[0]``. The old net
stays, as the cone's input ``clamped[0]``.

``eco/markers_cone.sv`` holds this function alone. Synthesis maps it with
every library cell outside the spare types marked don't-use
(``flow/spares/dont_use.tcl``). The table below gives the gates of the trial
map, ten gates, with two to five of them between a cone input and the
output.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Master
     - Gates
     - Function
   * - ``sg13g2_nand4_1``, ``sg13g2_nand3_1``
     - 2, 1
     - groups of ``clamped[11:1]`` not all ones
   * - ``sg13g2_nor3_1``
     - 1
     - ``clamped[11:1]`` all ones
   * - ``sg13g2_nor4_1``
     - 3
     - groups of ``clamped[11:1]`` all zeros, and their join
   * - ``sg13g2_nand2_1``
     - 1
     - join of two all-zero groups
   * - ``sg13g2_nor2_1``
     - 2
     - ``clamped[0]`` nor all-zeros of ``clamped[11:1]``, and the output

The sign-off ``equiv`` check compares the ECO netlist with the patched RTL's
synthesized netlist and ``rtl`` with the patched RTL, so a map that differs
from the RTL patch fails there.

4.2 Spare choice
----------------

``flow/meco/meco.tcl`` runs on the spare base's routed partition database
as a sequence of plain commands. Each gate takes the free spare of its type
nearest (in Manhattan distance) to the centre of the twelve result
registers. A spare is free while its output has no net. The partition's
ring of four clusters round ``round_clamp`` and the four round
``output_packer`` lie within 60 um of the registers, and each holds one
four-input NOR, so the three NOR4 gates take spares of three clusters. In
the trial the gates took spares 17 to 53 um from the centre. The stage stops
if no free spare of a type is left within 100 um. Beyond that a
four-input gate of the smallest drive on each hop of the longest path
(five gates) would cost more than the path's slack at the slow corner, and
its output slew would approach the limit.

4.3 Rewiring
------------

Each taken spare loses its ``dont_touch`` mark. Every one of its inputs
leaves its tie net and joins its cone net, and its output joins a new net
named ``meco_`` and the cone net's number. The ``D`` pin of ``result[0]``
leaves its net for the cone's output net. A tie cell that loses all its
loads stays in place with its net. The tie nets get their mark back after
the rewiring.

4.4 Routing
-----------

The stage opens an incremental global route before the edits, destroys the
wires of the touched nets alone, closes the global route and runs the
detailed route with those nets first. The touched nets are the new nets,
each ``D`` net of the result registers (each gains a load), and each tie net
that lost a load: 28 nets in the trial, 10 of them new. The router works on
Metal2 to Metal5, where the reserved Metal5 tracks are routing obstructions
in the database, and keeps the trunks' double-spacing rule as a non-default
rule of their nets. No clock net is touched by the stage, and the stage stops if the router
changed the wire of any clock net (its length, shape count or extent), so
the trunks' pin access stubs stay as the base's route stage left them. The
router can move wires of other neighbouring nets, which the sign-off
``frozen`` check counts in ``nets_rerouted``. The compliance report runs
again on the result.

4.5 Antennas
------------

A new diode would be a new cell, so antennas are cured by bridges and by
the spare diodes. The stage checks the antenna rules after the detailed
route and, with any violation, runs the repair with bridges only (a jump to
a higher layer) and routes the nets again. A net still in violation takes
the free spare diode nearest its loads: the diode's pin leaves its tie net
and joins the net, and both nets are routed again. The stage stops if a
violation is left. In the trial the first check found no violation. A
second trial forced a diode onto the cone's output net: it took the diode of
the cluster 12 um from its loads, and routed with no router or antenna
violation and no cell changed.

4.6 Metal fill
--------------

The layouts of this block carry no metal fill shapes. The flow fills the
rows with fill cells, which belong to the base layers and which the ECO
does not touch, and the kit's density rules pass without metal fill. The
stage stops if the base holds fill shapes, since it does not cut them.

4.7 Timing
----------

The new paths start at the adder's last registers, pass the shift, clamp
and round logic and the new gates, and end at ``result[0]`` on the round
stage's gated clock, as before. On the sign-off runs' parasitics the setup
slack into ``result[0]`` went from +2.932 ns in the spare base to +1.165 ns
at the slow corner, and hold from +0.327 to +0.401 ns at the fast corner.
The other eleven result registers lost at most 0.27 ns of setup to the
cone's added loads (run record 021).

4.8 Frozen tables and goals
---------------------------

Each level has a sign-off configuration of its own with the same locked
limits, a ``[frozen]`` table and its own goals.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Level
     - ``[frozen]`` keeps
     - Reason
   * - partition (``stripe_pipeline_meco``)
     - base layers, ports, pins, pin order, outline and clock tree, from
       the spare base's routed DEF
     - a metal-only change: the same cells in the same places, fill
       included, an unchanged abstract, and the clock tree's cells, places
       and sinks
   * - top (``lbp_top_meco``)
     - ports, netlist and clock tree, from the spare top's routed netlist;
       the routed DEF by ``make top-meco-unchanged``
     - the top's database is the spare base's, unchanged. Only its GDS,
       merged with the new partition, and the partition's timing views are
       new. The sign-off ``frozen`` check refuses a start DEF equal to the
       final one, so its start is the routed netlist, and the same-DEF check
       shows that both top runs read the spare base's routed DEF

The goals are checked by the sign-off ``goals`` check. The partition's
ceiling on rerouted nets is about twice the trial's count, for the router's
moves of neighbouring wires and an antenna bridge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Goal
     - Trial run
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized`` (partition); ``cells_added``, ``cells_removed``,
       ``cells_resized`` (top)
     - 0
     - 0
   * - partition ``nets_rerouted``
     - at most 60
     - 28 touched by the stage

5. Checks
=========

The checks run on each configuration are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Configuration
     - Checks
   * - ``stripe_pipeline_spare``, ``lbp_top_spare``
     - the whole sign-off run with the locked limits, on release 1.5's
       sources. The project's own scripts: equivalence, compliance at 0
       violations, scan shift through all chains, the four-state reset,
       the targets, the spare count, and at the top flat timing with the
       spare partition in all four instances.
   * - ``stripe_pipeline_meco``
     - the whole sign-off run on the patched sources, with ``frozen`` on
       base layers and the goals. The project's own scripts: equivalence,
       compliance, scan shift, the four-state reset, the paths into
       the twelve result registers, the spare check of the used spares (no input left on a
       tie net) with its failing copy, the abstract compared byte for byte with the spare base's,
       and Liberty written at each corner in a session of its own.
   * - ``lbp_top_meco``
     - the whole sign-off run with the ECO partition's views and GDS. The
       project's own scripts: flat timing with the ECO partition's netlist
       and parasitics in all four instances, compliance, scan shift, the
       four-state reset, and the check that both top runs read the same
       routed DEF, with its failing case.

The testbench adds a directed case set, ``+test=markers``, that reaches the
results 0, 1, 4094 and 4095 and beyond, from ties and from clamps, at shift 0
and above. Release 1.5's patched RTL must fail it.

The make targets are listed below. ``make signoff`` runs them all from a
clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Step
   * - ``meco-sources``
     - the copy of the RTL, model and testbench with release 1.5's and 1.6's
       patches
   * - ``spare-stripe``, ``spare-top``
     - the spare bases, RTL to GDS and views
   * - ``synth-stripe-meco``, ``cone-stripe-meco``
     - synthesis of the patched partition, and of the cone onto the spare
       types
   * - ``route-stripe-meco``, ``final-stripe-meco``, ``views-stripe-meco``
     - the ECO stage, its GDS and pictures, and its views
   * - ``final-top-meco``
     - the top's GDS merged with the ECO partition's
   * - ``checks-stripe-spare``, ``checks-top-spare``, ``checks-stripe-meco``,
       ``checks-top-meco``, ``flat-timing-spare``, ``flat-timing-meco``
     - the project's own scripts on the bases and the ECO layouts
