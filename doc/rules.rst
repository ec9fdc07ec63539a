.. ============================================================================
.. rules.rst  Product rule script: inputs, rules and use
.. ============================================================================

============================================
muskrat-lbp line-buffer pool: product rules
============================================

1. Design
=========

The chip's manufacturability rules only tighten the kit, so the kit's own
decks apply unchanged. The rules are not typed into the flow. The script
``flow/rules/product_rules.tcl`` derives them from the installed kit's LEF
files each time the kit or the script changes, and every layout stage and
check of both levels reads what it writes. ``make rules`` runs it and leaves
two files in ``build/rules/``:

* ``rules.tcl``, the values as Tcl variables and three procedures that the
  flow calls (``rules_reserve_metal5_tracks``, ``rules_create_clock_trunk_ndr``
  and ``rules_pad_pin_dense_cells``);
* ``rules.txt``, a table of every derived value with the LEF statement that
  it comes from, and the list of padded masters.

The script uses only OpenROAD's LEF reader and database calls. It runs in the
layout tool, as ``make rules`` does, and in ``openroad -exit -no_init``, and
both gave the same ``rules.tcl`` on the installed kit.

2. Kit files read
=================

The script reads the two files below, named by the environment.

============  ==================================================  ==================================================
Variable      File in the installed kit                           Statements read
============  ==================================================  ==================================================
``TECH_LEF``  ``ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/``         ``MANUFACTURINGGRID``; Metal5 ``DIRECTION``,
              ``sg13g2_tech.lef``                                 ``PITCH``, ``OFFSET``, ``WIDTH`` and ``SPACINGTABLE
                                                                  PARALLELRUNLENGTH``; the minimum spacing of
                                                                  Metal4 and Metal5; TopMetal1 and TopMetal2 as
                                                                  routing layers
``CELL_LEF``  ``ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/``         every core ``MACRO``, its pins with their ``USE``,
              ``sg13g2_stdcell.lef``                              and its ``SITE``
============  ==================================================  ==================================================

``RULES_DIR`` names the output folder. The Makefile takes both LEFs from
``PDK_ROOT`` (default ``/opt/pdk``) and writes to ``build/rules``.

3. Rules and their derivation
=============================

The rules are derived as given below. The values are those of the installed
kit, IHP SG13G2 0.3.0.

======================  ==========================================================  ==============================
Rule                    Derivation                                                  Value on the installed kit
======================  ==========================================================  ==============================
reserved Metal5 tracks  every fourth track of Metal5, counted from the level's      0.42 um pitch, a reserved track
                        origin at the LEF's ``OFFSET``; wire of the layer's         every 1.68 um from y = 0, 0.20
                        minimum ``WIDTH``                                           um wire
Metal5 straps           widest strap, in steps of twice the manufacturing grid,     1.00 um, centred at y = 0.84 +
                        that leaves the spacing table's value to the reserved       k x 1.68 um; 0.24 um from a
                        wires on both sides, read at an unbounded run length        reserved wire
clock trunk rule        non-default rule ``clock_trunk``: default width, twice the  0.42 um on Metal4 and on
                        minimum spacing of Metal4 and Metal5 (the spacing table at  Metal5
                        the minimum width and zero run length)
clock trunk layers      Metal4 and Metal5                                           product rule
padding                 one site on each side of every core master with five or     19 masters, site 0.48 um
                        more pins whose ``USE`` is neither ``POWER`` nor
                        ``GROUND`` (clock and scan pins count)
signal layers           Metal2 to Metal5 for the block's signals                    product rule
supply layers           TopMetal1 for the block, TopMetal2 for the chip only        product rule
======================  ==========================================================  ==============================

The padded masters are ``sg13g2_a221oi_1``, ``sg13g2_a22oi_1``,
``sg13g2_and4_1``, ``sg13g2_and4_2``, ``sg13g2_dfrbp_1``, ``sg13g2_dfrbp_2``,
``sg13g2_dlhr_1``, ``sg13g2_dllr_1``, ``sg13g2_mux4_1``, ``sg13g2_nand4_1``,
``sg13g2_nor4_1``, ``sg13g2_nor4_2``, ``sg13g2_or4_1``, ``sg13g2_or4_2``,
``sg13g2_sdfbbp_1``, ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbp_2``,
``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2``.

4. Rules in the layout
======================

Each rule is applied by the flow and judged on the routed database by the
compliance report of each level, as given below.

======================  ==============================================================  ======================
Rule                    Form in the layout                                              Compliance item
======================  ==============================================================  ======================
reserved Metal5 tracks  one routing obstruction per reserved track, as wide as the      ``reserved_tracks``
                        reserved wire, across the whole die of each level, made by the
                        floorplan stage once the grid stands. The partition's abstract
                        closes its Metal5, and the top obstructs the same tracks over
                        it, since the partitions sit on a 15.12 um grid (nine
                        periods). The top's abstract leaves the tracks open for the
                        chip (integration datasheet, section 7)
Metal5 straps           the grid scripts place every Metal5 strap at a legal centre     ``strap_spacing``
                        and no wider than the rule (the top's are 0.99 um, because the
                        grid builder drops a strap whose gap equals the table's value
                        exactly)
clock trunk rule        after the tree, every clock net from ``clk`` up to the last     ``trunk_layers``,
                        buffer or gate before the register leaf nets gets               ``trunk_spacing``
                        ``clock_trunk``, and clock nets are routed on Metal4 and
                        Metal5; below Metal4 a trunk net keeps only pin access pieces
                        of at most 2.5 um. The router keeps the double spacing to
                        other wires but only the layer's spacing to the reserved
                        tracks' obstructions, so the route stage routes a trunk
                        whose Metal5 takes a track beside a reserved one again,
                        with those tracks guarded round it for that route alone
padding                 ``set_placement_padding`` on the listed masters before every    ``padding``
                        global and detailed placement and every legalization in the
                        placement, tree, repair and route stages
signal and supply       ``set_routing_layers -signal Metal2-Metal5`` in every stage;    floorplan check items
layers                  no shape on TopMetal2                                           ``signal_layers``,
                                                                                        ``signal_wires``,
                                                                                        ``topmetal2``
======================  ==============================================================  ======================

5. Use against the installed kit
================================

The chip team runs the script against its own installation of the kit with
``make rules PDK_ROOT=<folder holding ihp-sg13g2>``. The stage is repeated
whenever either LEF or the script changes, since the stamp holds their
content. A run prints one line, such as ``product_rules: Metal5 straps up to
1.000 um, 19 padded masters, rules in build/rules``, and ``rules.txt`` then
gives each value of section 3 with its source. A value that differs from
section 3 means that the kit differs from the one that the released layout
was built on, and both levels must be rebuilt and signed off again. The
script can also be run outside make:

.. code-block:: sh

   env TECH_LEF=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
       CELL_LEF=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
       RULES_DIR=rules openroad -exit -no_init flow/rules/product_rules.tcl

6. Failures
===========

The script deletes the rules of an earlier run before it reads anything,
writes both files under a temporary name and renames them only at the end,
so that a failed run never leaves rules for the flow to find. It stops with
exit 1 and a line starting ``product_rules: ERROR:`` in each case below.

=================================================  ====================================================
Message                                            Cause
=================================================  ====================================================
environment variable ... is not set                ``TECH_LEF``, ``CELL_LEF`` or ``RULES_DIR`` missing
cannot read LEF ..., reading ...: ...              a file missing, unreadable or not LEF
... holds no technology                            the technology LEF has no layers
... has no routing layer ...                       Metal4, Metal5, TopMetal1 or TopMetal2 missing
Metal5 in ... has no PITCH                         no track pitch to count the reserved tracks on
Metal5 has no SPACINGTABLE PARALLELRUNLENGTH ...   no table to derive the strap width from
no Metal5 strap fits between two reserved tracks   the table's spacing leaves no room for a strap
the midpoint between reserved Metal5 tracks is     strap centres would be off the manufacturing grid
off the manufacturing grid
... has no minimum spacing                         no spacing to double for the trunk rule
no standard cell in ... has five or more signal    the cell LEF gives no master to pad
pins
=================================================  ====================================================

7. Bad input
============

``tests/rules_bad_input.sh`` runs the script on a technology LEF whose Metal5
has a single ``SPACING`` value instead of a table, with a cell LEF, both in
``tests/cases/rules_bad_input/``. It passes only when the script exits with
an error, prints ``Metal5 has no SPACINGTABLE`` and writes no ``rules.tcl``.
It runs in the RTL part of ``make ci-checks`` (``ci-checks-rtl``), so CI runs
it on every landing, with the layout tool given by ``PNR``. It passed with the layout tool and with
``openroad -exit -no_init``. Only this one failure case has a test; the other
messages of section 6 were not provoked.

8. Limits
=========

The script reads LEF only, not the kit's DRC decks, so a rule that exists
only in a deck is not seen. The reserved tracks are counted from each level's
own origin. A level placed with its origin off the 1.68 um period, or
mirrored about the x axis with a height that is not a whole number of
periods, would put its obstructions between the parent's reserved tracks.
The script does not check that the flow calls its procedures; the compliance
report judges the result instead.
