.. ============================================================================
.. eco_plan.rst  Release 1.5 functional ECO: rounding halves to even
.. ============================================================================

=====================================================
muskrat-lbp release 1.5: rounding ECO on release 1.4
=====================================================

This document describes release 1.5's change to rounding halves to even,
made as a functional ECO on release 1.4's routed databases. Release 1.7
keeps this rounding and lays out both levels anew from the patched sources,
with the spare clusters of the spare-cell plan. The ECO's make targets,
scripts and sign-off configurations named here run at commit 27e496d.

1. Change
=========

From release 1.5 the round and clamp stage of every stripe pipeline rounds
halves to even when the output shift is above 0. Release 1.4 rounds halves
up. The rule and its cases stand in the interface datasheet (*muskrat-lbp
line-buffer pool: interface*, section 3.4). Shift 0 and the clamp to 0 to
4095 are unchanged.

The change is made as a functional ECO on release 1.4's routed databases
(commit ebd6641, run record 018). The frozen design's RTL, model and scripts
stay as they are, so that ``make`` still builds release 1.4. The RTL, model
and testbench changes are patches in ``eco/`` that ``make eco-sources``
applies to a copy in ``build/eco/src``. The partition holds no spare cells,
so the ECO adds new cells in free sites and every start cell stays in place.

2. Logic cone
=============

``round_clamp`` receives the sum with a bias of half an output step already
added by ``adder_tree``, so ``shifted = sum >>> shift`` is the result rounded
half up. A tie is a biased sum whose bits below the shift are all zero
(``sum[shift-1:0] == 0`` with ``shift > 0``). On a tie the half-up result is
``q + 1``, and the even result is ``q + 1`` when ``q`` is odd and ``q`` when
it is even. Both cases equal the half-up result with bit 0 cleared, so the
patched stage computes

.. code-block:: text

   tie       = shift != 0 and (sum[14:0] & ((1 << shift) - 1)) == 0
   clamped   = sum < 0 ? 0 : shifted > 4095 ? 4095 : {shifted[11:1], shifted[0] & ~tie}

Clearing bit 0 never changes the sign of ``shifted`` or whether it exceeds
4095, so the clamp's two selects keep their inputs. The change therefore
reaches exactly one register of each partition, ``u_round.result[0]``. The
other result bits, ``result_sync``, ``result_valid``, the clock gate
``u_gate_result`` and its enable ``sum_valid`` keep their next-state
functions. The four partition instances share one netlist, so the top
changes in none of its own cells.

The table below gives the cones of ``u_round.result[0]`` as found by
``flow/eco/cone.py`` in the netlist that synthesis makes from the patched RTL
with the base's settings, and by the ECO stage in the routed database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cone
     - Cells
     - Inputs
   * - new, patched netlist
     - 117
     - ``u_adder.level_3[0][0]`` to ``[24]`` and ``u_adder.sum_shift[0]``
       to ``[3]`` (29 register outputs)
   * - old, routed database
     - 78
     - the same 29 registers
   * - old cells that drive only ``result[0]``
     - 7
     - removed with the old cone

The new cone is copied whole, since the old database's gate and net names do
not match the new netlist's. Register names match in both, so each cone input
is joined to the output of the register of the same name.

3. Cells and placement
======================

The ECO stage ``flow/eco/eco.tcl`` runs on the routed partition database
``build/stripe_pipeline/route/stripe_pipeline.odb`` as a sequence of plain
commands. Its additions and removals are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cells
     - Count
     - Rule
   * - new cone
     - 117
     - named ``eco_`` and the synthesized gate's number
   * - leaf buffers
     - 4 at most
     - ``sg13g2_buf_2`` where a cone input would pass the fanout limit of 8
   * - removed
     - 7
     - old-cone cells with no load left after ``result[0]`` is rewired
   * - moved or resized start cells
     - 0
     - every start cell is locked while the new cells are legalized

A leaf net with room takes the cone's loads directly. The register's output
or a buffer that it drives is taken, whichever has the fewest loads. A leaf
net that is already at eight loads hands the load nearest ``result[0]`` to a
new buffer, which then also takes the cone's loads. This happens once
(``u_adder.sum_shift[0]``). The other three buffers split cone loads off the
shift register's outputs.

Every new cell starts at the centre of the 30 registers that the cones join,
near ``result[0]`` in the round stage's corner of the partition. The fill
cells whose origin lies in a square window of 40 um on each side of that
centre, in x and in y, are removed. Every start cell is set to ``LOCKED``,
and the padding rule (one site on each side of the 19 pin-dense masters,
among them ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1`` and ``sg13g2_nand4_1`` of
the cone) is set before ``detailed_placement``. The stage stops if a new
cell's origin lies outside the window. The start cells stay locked through
the antenna repair, the fill and the detailed route, so that a diode takes a
free site and moves no start cell, and only then get back their status. The
window is filled again once, after the antenna repair. In the trial run of
the stage, 303 fill cells gave way and the new cells' origins landed within
39.8 um in x and 39.7 um in y of the centre.

4. Routing
==========

The stage opens an incremental global route before its edits and destroys
the wires of the touched nets only: the 117 new cone nets, the leaf buffer
nets, each leaf net that gains loads, the ``D`` net of ``result[0]``, and
every net that lost a pin to a removed cell. The trial touched 162 nets. The
global route is then closed, antennas are repaired on the global route,
fill is placed, and the detailed route runs on the nets without wires. An
antenna diode on a net that keeps its wires would stay unrouted, so the
stage stops if the repair puts one there.

The router can also move wires of neighbouring nets while it clears its
rule violations, and no command holds them. The sign-off ``frozen`` check's
``nets_rerouted`` figure therefore counts every net whose wiring differs from
the start (219 in the trial: 121 new nets, 7 removed ones, 41 others that
the stage touched, and 50 that the router alone moved, five of them nets of
the adder tree's gated clocks). The clock tree's cells,
places and sinks are held by ``frozen``, its skew and slew by the sign-off
clock check, and the trunks' layers and double spacing and the reserved
Metal5 tracks by the compliance report, which runs again on the result. The
abstract closes Metal5 over the whole outline apart from the reserved
tracks, whatever the wires below, so a moved wire cannot change it, and the
stage's abstract is compared byte for byte with release 1.4's.

The new paths start at the adder's last registers and end at
``result[0]``, one cycle on the gated clock of the round stage, as the old
cone did. In the trial the stage's own timing report after extraction kept
the partition's worst slack at +0.356 ns for setup (slow corner) and
+0.095 ns for hold (fast corner), the same as release 1.4's route stage.

5. Frozen tables
================

Each level that the ECO touches has a sign-off configuration of its own
with the same locked limits, a ``[frozen]`` table and its own goals.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Level
     - ``[frozen]`` keeps
     - Reason
   * - partition (``signoff/stripe_pipeline_eco.toml``)
     - ports, pins, pin order, outline, placement, clock tree, and the
       TopMetal1 and TopVia1 layers
     - the abstract and the top's view of the partition must not change,
       no start cell moves, and the supply straps stay. The netlist and its
       logic change by design. The seven removed cells are listed under
       ``except``.
   * - top (``signoff/lbp_top_eco.toml``)
     - ports, netlist and clock tree, from the base's routed netlist; the
       routed DEF whole by ``make base-unchanged``
     - the top's routed database is release 1.4's, unchanged. Only its GDS
       (merged with the new partition) and the partition's timing views are
       new. The sign-off ``frozen`` check refuses a start DEF equal to the
       final one, so its start is the routed netlist, and the placement,
       base layers, pins and outline are held by the DEF's SHA-256 against
       release 1.4's manifest.

The ECO's own goals, checked by the sign-off ``goals`` check of each
configuration, are given below. At the partition they bound the trial's
figures with a small margin for a change in the router or an antenna diode.
At the top, whose database does not change, every figure is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Goal
     - Trial run
   * - ``cells_added``
     - at most 125
     - 121
   * - ``cells_removed``
     - at most 8
     - 7
   * - ``cells_moved``, ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 250
     - 219
   * - top: ``cells_added``, ``cells_removed``, ``cells_resized``
     - 0
     - 0

6. Checks
=========

The checks run on each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Checks
   * - partition
     - the whole sign-off run of ``stripe_pipeline_eco``: the testbench
       on the patched RTL and netlists against the patched model, coverage
       and mutants, ``equiv`` against the resynthesized netlist and ``rtl``
       against the patched RTL, ``frozen``, timing at every corner, layout
       and decks. The project's own scripts: the compliance report (0
       violations), scan shift through all 8 chains, the four-state reset,
       and the abstract compared byte for byte with release 1.4's. Liberty
       is written at each corner in a session of its own.
   * - top
     - the whole sign-off run of ``lbp_top_eco`` with the ECO partition's
       views and GDS, including ``frozen`` and ``levels``. The project's own
       scripts: flat timing with the ECO partition's netlist and parasitics
       in all four instances, the compliance report, scan shift and the
       four-state reset with the ECO partition's netlist.

The testbench adds a directed case set, ``+test=rounding``, that gives ties
at every shift from 1 to 15 with both parities of ``q``, the sums one above
and one below a tie, exact multiples of the step, ties of negative sums,
results at 4094, 4095 and above the clamp, and shift 0. The design
description allows twelve runs, so the set also runs as the first part of
the ``config_packets`` run. Release 1.4's RTL must fail it.

The make targets are listed below. ``make signoff`` runs them all from a
clean checkout, after it has rebuilt both levels' base databases and shown
that their routed DEFs equal release 1.4's (``base-unchanged``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Step
   * - ``eco-sources``
     - the patched copy of the RTL, model and testbench
   * - ``synth-stripe-eco``
     - synthesis of the patched partition with the base's settings
   * - ``route-stripe-eco``
     - ``cone.py`` and the ECO stage ``eco.tcl`` on the routed base
   * - ``final-stripe-eco``, ``views-stripe-eco``
     - DEF, netlist, parasitics, GDS and picture; abstract and Liberty at
       each corner, with the abstract compared with the base's
   * - ``final-top-eco``
     - the top's GDS merged with the ECO partition's
   * - ``equiv-stripe-eco``, ``equiv-top-eco``
     - equivalence with the patched RTL
   * - ``checks-stripe-eco``, ``checks-top-eco``, ``flat-timing-eco``
     - the project's own scripts on the ECO layouts
   * - ``release``
     - hand-off of the ECO partition and the top with its views
