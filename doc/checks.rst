.. ============================================================================
.. checks.rst  Floorplan and scan target check of the placed levels
.. ============================================================================

======================================================
muskrat-lbp line-buffer pool: floorplan and scan check
======================================================

1. Design
=========

Each level's placed design is held to the floorplan and scan targets that
sign-off does not measure. The check reads the placed DEF with the kit's LEFs
(and the partition's abstract LEF at the top) in OpenROAD, and reads the
flow's own Tcl settings. It checks no placement legality, routing, timing or
power, which sign-off covers. CI runs it after placement with the make
targets below.

======================  ===================================================  ==============================================
Make target             DEF                                                  Report
======================  ===================================================  ==============================================
check-floorplan-stripe  ``build/stripe_pipeline/place/stripe_pipeline.def``  ``build/stripe_pipeline/checks/floorplan.txt``
check-floorplan-top     ``build/lbp_top/place/lbp_top.def``                  ``build/lbp_top/checks/floorplan.txt``
======================  ===================================================  ==============================================

The report holds one line per item, ``PASS``, ``FAIL`` or ``OPEN``, then its
key, its figure (one word) and its target, and ends with the counts in the
form ``N passed, N failed``. The failed count includes the open items. A
failed item whose key stands as a row of ``signoff/pending`` is printed as
``OPEN`` and does not fail the run. Any other failed item makes the check exit
with 1. The log beside the report (``floorplan.log``) gives the figures behind
each item, such as the chain lengths, the partition offsets and the names of
wrong pins. An item that cannot run, because a file, instance or port is
missing or a setting cannot be resolved, fails with the figure ``error``.

2. Partition items
==================

The items of ``stripe_pipeline`` are given below.

================================  =========================================  =================================
Key                               Target                                     Source
================================  =========================================  =================================
floorplan_stripe_utilization      68%, passing from 65% to 72%               specification, utilization target
floorplan_stripe_rows             die height a whole number of 3.78 um rows  plan, floorplan
floorplan_stripe_height_grid      die height a multiple of 15.12 um          plan, floorplan
floorplan_stripe_pins_west        every port but ``out_*`` on the west edge  plan 3.4
floorplan_stripe_pins_east        ``out_*`` and ``out_ready`` on the east    plan 3.4
floorplan_stripe_scan_flops       every register a scan flip-flop            plan 4
floorplan_stripe_scan_chains      eight chains, each scan flip-flop on one   plan 4
floorplan_stripe_scan_balance     chain lengths within 10%                   plan 4
floorplan_stripe_scan_chain_ends  no chain ends on a synchronizer's first    plan 4
                                  stage
floorplan_stripe_signal_layers    signals on Metal2 to Metal5                product rules
floorplan_stripe_signal_wires     no signal wire above Metal5                product rules
floorplan_stripe_metal5_tracks    Metal5 tracks at 0.42 um from the origin   product rules
floorplan_stripe_topmetal2        no shape on TopMetal2                      product rules
================================  =========================================  =================================

3. Top items
============

The items of ``lbp_top`` are given below. The top also has the four scan
items and the four layer items of section 2, under the prefix
``floorplan_top``. Its chain items cover the top's own segment of each chain,
from ``scan_in[c]`` to ``u_stripe0`` ``scan_in[c]``.

===================================  ================================================  =================================
Key                                  Target                                            Source
===================================  ================================================  =================================
floorplan_top_aspect                 die width over height from 1.2 to 1.4             specification, outline of 1.3:1
floorplan_top_utilization            62%, passing from 59% to 66%                      specification, utilization target
floorplan_top_keepouts               5 um halo or placement blockage round every       plan, floorplan and budgets
                                     bank, and no standard cell within 5 um
floorplan_top_bank_orientation       every bank R90, R270, MXR90 or MYR90              plan, floorplan
floorplan_top_bank_pins              bank pins face a pin channel or the spine         plan, floorplan
floorplan_top_partition_order        ``u_stripe0`` to ``u_stripe3`` stacked north      plan, floorplan
                                     to south
floorplan_top_partition_orientation  partitions R0 or MX, so west pins stay west       plan 3.4
floorplan_top_partition_grid         partition lower edges on the 15.12 um y grid      plan, floorplan
floorplan_top_channels               channels between partitions under 30 um           specification, channel target
floorplan_top_pins_west              ``in<s>_*`` on the west edge, stripe 0 north      interface 2
floorplan_top_pins_east              ``out<s>_*`` on the east edge, stripe 0 north     interface 2
floorplan_top_pins_north             every other port on the north edge                interface 2
floorplan_top_scan_links             ``u_stripe<n>`` ``scan_out[c]`` to the next       plan 4
                                     ``scan_in[c]``, ``u_stripe3`` to ``scan_out[c]``
===================================  ================================================  =================================

4. Definitions
==============

Utilization is the area of the standard cells over the free core area, with
the cells at their own size. Padding is not counted, because the
specification's 68% and 62% are the starting utilization that the padding of
pin-dense cells raises. The log also gives the density with one site of
padding on each side of every master that the product rules list. Filler,
decap and antenna cells are not counted. The partition's free area is its
core. The top's free area is its core less the union of the bank outlines
grown by 5 um and the partition outlines.

A port is on an edge when its pin shape touches that edge of the die. Stripe
order holds when every pin of stripe ``s`` lies north of every pin of stripe
``s + 1``.

A bank keeps out when the ring of 5 um round its outline, within the die, is
covered by its own halo or by hard placement blockages, and no standard cell
overlaps the outline grown by 5 um. The pin side of a bank is the edge of its
outline nearest to its signal pins. Each bank's pins must face the pins of
the next bank in that direction that overlaps it in y, across a pin channel,
or face east with no bank in front, toward the spine.

A register is a cell with a ``Q`` output, and a scan register also has
``SCD`` and ``SCE``. Chains are traced from ``scan_in[c]`` through ``SCD`` and
``Q`` in the DEF's nets, passing through any cell with one input and one
output (buffers, inverters and delay cells). From each net exactly one scan
endpoint must follow: an ``SCD`` pin, the port ``scan_out[c]`` or, at the top,
``u_stripe0`` ``scan_in[c]``. The balance is the difference between the
longest and shortest chain over the shortest. The first stage of a reset
synchronizer is a register of a ``reset_sync`` instance whose ``D`` is not
driven by another register of it. Balance and chain ends are judged only when
every chain is traced to its end.

Signal layers are read from every ``set_routing_layers -signal`` and every
``detailed_route`` layer range in the product rules, the level's settings
(``flow/<level>/*.tcl``) and the shared stage scripts (``flow/scripts/*.tcl``),
with their variables resolved from the assignments in those files. Each must
be Metal2 to Metal5. No layer above Metal5 may carry routing tracks. Where
the flow sets no routing layers, the figure says ``no_setting`` and only the
tracks are checked.

5. Bad inputs
=============

``tests/floorplan_check_bad.sh`` (``make check-floorplan-bad``) shows that
the check fails on bad inputs. It copies the placed DEF of each level into a temporary folder, runs the
check on the copy, and then applies one edit per case (a Tcl edit in
OpenROAD or a sed script, from ``tests/cases/floorplan_bad/``). A case passes
when its item passes on the unedited copy, fails on the edited one and the
check exits with 1. Pending misses are ignored in these runs. When the
unedited design itself misses the item, the case shows nothing and fails,
unless the item is listed in ``signoff/pending``. The cases are given below.

=======================  ====================================================  ===================================
Case                     Edit                                                  Item expected to fail
=======================  ====================================================  ===================================
stripe_west_pin_east     ``beat_valid`` moved to the east edge                 floorplan_stripe_pins_west
stripe_out_pin_west      ``out_ready`` moved to the west edge                  floorplan_stripe_pins_east
stripe_plain_flop        plain ``sg13g2_dfrbpq_1`` added                       floorplan_stripe_scan_flops
stripe_chain_broken      chain 3 cut after its tenth flip-flop                 floorplan_stripe_scan_chains
stripe_chain_short       ``scan_out[0]`` taken from the tenth flip-flop        floorplan_stripe_scan_balance
stripe_height_off_grid   die one row taller                                    floorplan_stripe_height_grid
stripe_height_half_row   die half a row taller                                 floorplan_stripe_rows
stripe_utilization_high  buffers of a fifth of the core area added             floorplan_stripe_utilization
stripe_metal5_tracks     Metal5 tracks started at 0.21 um                      floorplan_stripe_metal5_tracks
stripe_topmetal2         ground strap on TopMetal2                             floorplan_stripe_topmetal2
stripe_signal_topmetal1  clock wire on TopMetal1                               floorplan_stripe_signal_wires
stripe_settings_layers   settings routing signals up to TopMetal1              floorplan_stripe_signal_layers
stripe_tracks_topmetal1  tracks added on TopMetal1                             floorplan_stripe_signal_layers
stripe_missing_def       DEF missing                                           floorplan_stripe_inputs
top_bank_r0              one bank turned back to R0                            floorplan_top_bank_orientation
top_bank_backwards       one bank turned by 180 degrees in place               floorplan_top_bank_pins
top_cell_in_halo         a cell moved 2 um from a bank                         floorplan_top_keepouts
top_halo_removed         halo and placement blockage of one bank removed       floorplan_top_keepouts
top_partition_off_grid   ``u_stripe2`` moved down by 3.78 um                   floorplan_top_partition_grid
top_partition_swap       ``u_stripe1`` and ``u_stripe2`` exchanged             floorplan_top_partition_order
top_partition_mirrored   ``u_stripe1`` mirrored to MY in place                 floorplan_top_partition_orientation
top_die_wide             die a fifth wider                                     floorplan_top_aspect
top_channel_wide         ``u_stripe0`` moved up by 30.24 um                    floorplan_top_channels
top_pin_order            ``in0_valid`` and ``in3_valid`` exchanged             floorplan_top_pins_west
top_out_pin_west         ``out2_valid`` moved to the west edge                 floorplan_top_pins_east
top_clk_south            ``clk`` moved to the south edge                       floorplan_top_pins_north
top_utilization_low      every second combinational cell removed               floorplan_top_utilization
top_chain_broken         top segment of chain 3 cut after its tenth flip-flop  floorplan_top_scan_chains
top_link_broken          ``u_stripe1`` ``scan_in[3]`` disconnected             floorplan_top_scan_links
top_chain_sync_end       synchronizer first stage moved to a chain's end       floorplan_top_scan_chain_ends
top_topmetal2            ground strap on TopMetal2                             floorplan_top_topmetal2
top_signal_topmetal1     clock wire on TopMetal1                               floorplan_top_signal_wires
top_missing_lef          partition abstract LEF missing                        floorplan_top_inputs
=======================  ====================================================  ===================================

6. Limits of the check
======================

The check does not compare the chains with the chain order file that the
scan shift simulation reads, and it does not check that ``SCE`` is driven by
``scan_en``. It judges the pin channels' existence but not their width, which
the log reports. The partitions' x positions and the position of the north
pins over the spine are not checked. Padding is checked by the compliance
report, not here.

Five items have no case of their own. The partition has no synchronizer, so
floorplan_stripe_scan_chain_ends is shown only through the top's case, which
runs the same code. Likewise floorplan_top_scan_flops,
floorplan_top_scan_balance, floorplan_top_metal5_tracks and
floorplan_top_signal_layers run the code that the partition's cases show.

7. Compliance report and unmeasured targets
===========================================

The routed database of each level is held to the product rules and to the
targets of the specification that sign-off does not measure. Both checks
read the routed DEF with the kit's LEFs (and the partition's abstract LEF at
the top) in OpenROAD, and the product rules from ``build/rules/rules.tcl``.
The targets check also reads the last sign-off run of the level and times
the clock tree in one OpenROAD session for each mode and corner. The make
targets below are kept in ``flow/checks/compliance.mk``.

=================  ===================================================  ===============================================
Make target        DEF                                                  Report
=================  ===================================================  ===============================================
compliance-stripe  ``build/stripe_pipeline/final/stripe_pipeline.def``  ``build/stripe_pipeline/checks/compliance.txt``
compliance-top     ``build/lbp_top/final/lbp_top.def``                  ``build/lbp_top/checks/compliance.txt``
targets-stripe     ``build/stripe_pipeline/final/stripe_pipeline.def``  ``build/stripe_pipeline/checks/targets.txt``
targets-top        ``build/lbp_top/final/lbp_top.def``                  ``build/lbp_top/checks/targets.txt``
compliance-bad     ``build/stripe_pipeline/final/stripe_pipeline.def``  log only
=================  ===================================================  ===============================================

The reports have the form of section 1, with ``PASS``, ``FAIL`` or ``OPEN``
on each line. A failed item whose key is a row of ``signoff/pending`` is
printed as ``OPEN`` and does not make the check exit with 1. The
variables ``STRIPE_ROUTED_DEF`` and ``TOP_ROUTED_DEF`` select another DEF,
such as the top's placed one. On a DEF without signal routing, every item
that judges wires fails with the figure ``not_routed``.

7.1 Compliance items
--------------------

The compliance items are given below, with ``<level>`` being ``stripe`` or
``top``. Each figure is the count of violations over the count of shapes or
instances checked.

==================================  =============================================  ================================
Key                                 Target                                         Source
==================================  =============================================  ================================
compliance_<level>_reserved_tracks  no signal or clock wire, via or pin on Metal5  specification, technology change
                                    within the LEF spacing of a reserved track
compliance_<level>_strap_spacing    every Metal5 supply shape at the LEF spacing   design review DR-7
                                    from the reserved tracks
compliance_<level>_trunk_layers     no trunk wire below Metal4 outside pin access  specification, technology change
                                    stubs of at most 2.5 um
compliance_<level>_trunk_spacing    trunk shapes on Metal4 and Metal5 at least     specification, technology change
                                    0.42 um from other nets and reserved tracks
compliance_<level>_padding          no cell closer than one site beside an         specification, technology change
                                    instance of a pin-dense master
==================================  =============================================  ================================

Reserved track k is centred at k x 1.68 um from the level's origin, every
fourth track of the 0.42 um Metal5 grid, and is a band of the minimum Metal5
width (0.20 um) across the die, like the product rules' obstructions. The gap
of a Metal5 shape is measured across the tracks to the nearest band. The
required spacing is read from the Metal5 spacing table of the technology LEF.
Its row is the wider of the shape's width (its smaller side) and 0.20 um, and
its column is the shape's length along the track. The table's thresholds are
strict, so a shape of exactly 0.39 um needs 0.21 um, and a wider one with a
run over 1 um needs 0.24 um. Signal shapes are the wires, router patches, via
pads and pins of every net that is not a supply. Supply shapes are the
straps, rails, via pads and pins of the supply nets.

The clock network is followed from the port ``clk`` through buffers and
inverters (one signal input and one signal output in the LEF) and clock
gates (an output ``GCLK``). A net with a load on any other cell, such as a
register or a bank, is a leaf net, and every other net is a trunk net. A
partition's clock pin ends the walk at the top without making its net a
leaf. In the partition this gives 160 trunk nets, the same nets that the
clock tree stage gives the trunk rule.

A piece of a trunk net below Metal4 is a set of wires, patches and vias up
to Via3 that touch one another. It is a pin access stub when it touches
exactly one pin of the net, rises through a Via3 to Metal4 and holds at most
2.5 um of wire, counted along the centre lines. Every wire of any other piece
is a violation.

The route stage keeps every piece a stub in two steps and measures the
pieces in the same way from the router's own wires. Before global route it
moves each clock tree cell whose pin on a trunk net lies within 0.52 um of a
Metal4 supply strap (the trunk spacing of 0.42 um and half the Metal4 width)
sideways by whole sites, so that a Metal4 track over the pin keeps clear of
the strap. After detailed route, where a piece is still no stub, it takes up
that net and every net with wire on Metal2 to Metal4 within 0.90 um of the
pin (the trunk spacing and one Metal4 pitch), routes the trunk net first and
the others after it, and repeats this up to three times. The stage stops with
an error if a piece is still no stub.

The trunk spacing is the edge-to-edge distance from each trunk shape on
Metal4 and Metal5 to the wires, patches, via pads, supply shapes, block pins
and cell pins of other nets on the same layer, and on Metal5 also to the
reserved bands. It must be at least the trunk rule's double spacing, 0.42 um
on both layers. A trunk shape within 2.5 um of a pin of its own net is pin
access, where the router tapers to the default width and spacing. Such
shapes are counted in the log and are not judged. Obstructions of cells and
macros are not wires and are not neighbours.

A pin-dense master is one of the 19 masters that the product rules pad. In
its row, the free space between such an instance and the nearest other cell
on each side must be at least one site (0.48 um). Fill and decap cells
(class CORE SPACER) leave their sites free, a macro across the row counts as
a cell, and the die edge is no neighbour.

7.2 Target items
----------------

The target items are given below. The modes are ``func`` and ``shift``, and
the corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and
``fast`` (1.32 V, -40 C).

=============================================  ==============================================  ===============================
Key                                            Target                                          Source
=============================================  ==============================================  ===============================
targets_<level>_instances                      at most the sign-off cells limit (52,000 and    plan 5.1, level limits
                                               56,000), reported against the estimate
                                               (26,000 and 28,000)
targets_<level>_electromigration               every supply wire and via within the            specification, power
                                               technology LEF's DCCURRENTDENSITY
targets_<level>_clock_slew_<mode>_<corner>     every clock-tree pin within its slew limit      specification, clock paths
targets_<level>_clock_skew_<corner>            reported                                        report only
targets_<level>_insertion_delay_<corner>       reported                                        report only
=============================================  ==============================================  ===============================

The instances are the cells of class CORE other than fill, decap and well
tap cells. Banks and partitions are counted apart. The figure gives the
count, the estimate and their ratio.

The currents are those of sign-off's static drop solution, one file per
supply net (``ir/NET.current.csv``, in amperes per resistor). They are used
only when the last sign-off run of the level read the same DEF, by SHA-256,
and the item fails with ``missing``, ``no_layout`` or ``stale`` otherwise. A
resistor between two nodes on one layer is a wire, whose limit is the
layer's DCCURRENTDENSITY AVERAGE (mA per um) times the width of the widest
supply shape that holds both nodes, measured across the segment. Where no
shape holds both, as from a rail to a cell's supply pin, the narrower of the
widest shapes that hold each node is taken. A resistor between two layers is
a via. Its limit is the cut layer's value times the cuts of one supply via
whose centres lie in the box of the two nodes, grown by 0.5 um, and of
several such vias the one with the fewest such cuts. Only those cuts are
counted because the solver splits a long via array into several resistors,
one at each of its nodes. The top has Via4 arrays up to 119 um long over the
banks, whose origin lies far from most of their nodes, so a via found by its
origin alone was missed there. The kit gives its via limits
per via (SG13G2 Process Specification, section 2.15), so the LEF's values
for cut layers are read in mA per cut. The limits are 1 mA/um on Metal1,
2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1, 0.4 mA per cut of Via1
to Via4 and 1.4 mA per cut of TopVia1. The figure is the largest current as
a share of its limit.

At the top, a resistor whose two nodes lie on one supply pin shape of a
hardened block is counted apart and not judged. Those shapes are the
partition's own Metal5 and Metal4 straps. The top's solution draws each
partition's whole current at the nodes of its pins, so one pin segment next
to a TopVia1 carried up to 2.275 mA there (114% of a 1.00 um strap's
limit), while the partition's own check spreads the same load over its grid
and finds its worst at 26.1%. The TopVia1 cuts that feed the partitions
are the top's and stay judged.

Sign-off feeds a partition over the whole length of its Metal5 supply pins,
so the Metal5 straps carry almost no current along their length. The
currents that matter are those of the Via4 arrays under them and of the
Metal4 straps.

Each mode and corner is timed in a session of its own, with that corner's
Liberty and sign-off's ``parasitics/CORNER.spef`` when the run is current,
or else with parasitics extracted by the flow's rules
(``rcx_patterns.rules``). The SDC is read with the clock tree built, so the
clock is propagated. Every pin on the nets of the clock network is judged:
buffers, inverters, clock gates, and the clock pins of registers, banks and
partitions. The slew is the larger of rise and fall. The limit is the SDC's
``set_max_transition -clock_path`` if there is one, else the pin's Liberty
``max_transition`` (a bus's value for each bit), else the library's
``default_max_transition``. The constraints set no clock path limit and the
plan sets no clock slew target, so the limits are Liberty's. The clock port
itself is not judged, since its slew comes from the SDC's driving cell.

The insertion delay is the latest rising arrival at each register and bank
clock pin in ``func`` mode, without the SDC's derates, and the figure gives
its range. These pins are the timer's register clock pins, less the
partitions' clock pins at the top. Any other load of a clock net, such as an
antenna diode that the route stage adds, is judged for slew but gives no
insertion delay. The skew is the width of that range. Sign-off's clock skew
figure is computed in its own way and is not compared.

7.3 Results
-----------

The partition's compliance figures below come from ``make
compliance-stripe`` on the routed DEF
``build/stripe_pipeline/final/stripe_pipeline.def`` of the route stage with
both trunk steps. Its target figures come from ``make targets-stripe`` on the
DEF before those steps, which is the DEF that the last sign-off run of the
partition read. The top's figures come from ``make compliance-top
targets-top`` in the clean-checkout ``make signoff`` of run record 014, on the
final stage's ``build/lbp_top/final/lbp_top.def`` with the parasitics and
drop solution of that run's sign-off of the top.

==============================  =====================================  ==========================  ======
Item                            Partition                              Top (routed)                Result
==============================  =====================================  ==========================  ======
reserved_tracks                 0/10,096                               0/50,583                    PASS
strap_spacing                   0/171, smallest margin 0.000 um        0/7,141, 0.000 um           PASS
trunk_layers                    0/1,767, longest stub 2.28 um          0/2,416, 1.44 um            PASS
trunk_spacing                   0/1,968, closest 0.55 um               0/2,728, 0.425 um           PASS
padding                         0/7,198, smallest gap 0.48 um          0/14,559, 0.48 um           PASS
instances                       24,184 of 26,000 (0.93)                41,339 of 28,000 (1.48)     PASS
electromigration                26.1 % (Via4)                          28.5 % (Metal1 cell pin)    PASS
clock slew, slow                0.177 ns (limit 2.507 ns)              0.099 ns (limit 0.595 ns)   PASS
clock slew, typ                 0.117 ns                               0.060 ns (limit 0.476 ns)   PASS
clock slew, fast                0.091 ns                               0.038 ns (limit 0.380 ns)   PASS
clock skew, slow / typ / fast   0.105 / 0.066 / 0.053 ns               0.917 / 0.612 / 0.448 ns    reported
insertion delay, slow           1.066 to 1.172 ns                      1.108 to 2.025 ns           reported
insertion delay, typ            0.679 to 0.745 ns                      0.718 to 1.330 ns           reported
insertion delay, fast           0.452 to 0.504 ns                      0.496 to 0.944 ns           reported
==============================  =====================================  ==========================  ======

The slews are the same in both modes. The straps' margin of zero is by
design, since a 1.00 um strap centred between reserved tracks lies exactly
0.24 um from each. The largest shares of the electromigration limit by layer
are 16.6 % on Metal1 (a cell's 0.26 um supply pin), 4.6 % on Via1 to Via3,
11.5 % on Metal4 and 26.0 % on Via4.

Before the trunk steps, three trunk wires below Metal4 formed one piece of
``clknet_leaf_8_clk`` at (1180.34, 436.28) um, with 2.69 um of Metal2 and
Metal3 between the clock pin of ``u_output.g_entry[5].u_gate.u_gate`` and its
Via3. The Metal4 trunks of ``clknet_0__00018_`` and ``clknet_0__00015_`` ran
1.44 um apart on either side of that pin, so the trunk rule's spacing left no
Metal4 track over it, and the router jogged on Metal3 to the next free track.
The route stage passed the piece because it then judged only the longest
single wire (1.49 um).

With the reroute step alone, the same piece was found after detailed route
and routed again with six neighbours, and the pin rose straight to Metal4.
The longest stubs were then 2.34 um and two of 2.28 um, each at a pin under a
Metal4 strap, where no Metal4 track reaches the pin. With the placement step
as well, 62 clock tree cells were moved, no piece needed the reroute, and the
longest stub is 2.28 um, at a pin clear of the straps. The route stage's reports before the steps and
with both are given below. The figures before are those of the first
detailed route of the reroute step's own run, whose wires equal the earlier
run's (the same 188,060 vias and the same piece).

==================================  ================  ================
Figure                              Before            After
==================================  ================  ================
trunk pieces that are no stub       1 (2.69 um)       0
longest trunk stub                  2.69 um           2.28 um
worst setup slack, slow / fast      0.377 / 1.057 ns  0.403 / 1.052 ns
worst hold slack, slow / fast       0.196 / 0.094 ns  0.224 / 0.103 ns
total negative slack                0                 0
router DRC violations               0                 0
total wire length                   978,814 um        978,859 um
vias                                188,060           188,138
design area                         426,792 um2       426,751 um2
==================================  ================  ================

Setup at the fast corner lost 5 ps and the wire grew by 45 um (0.005%).
Setup at the slow corner, which binds, gained 26 ps. Ten pin access
shapes of five trunk nets lie 0.31 to 0.36 um from other nets on Metal4,
against sixteen of seven nets before. They are short pieces of Metal4, up to
0.62 um long, just above a Via3, where the router tapers to the default rule.

At the top, 332 trunk nets were found, every one with the trunk rule. The
instance count includes the 36 antenna diodes that the route stage adds and
is below the ceiling of 56,000. The
top's clock slew is judged at 6,543 pins, with the least margin at a bank's
``A_CLK``. The top's skew and insertion delay are taken at its 4,671
registers and 20 banks. The banks' clocks are meant to arrive about 0.8 ns
early at the slow corner, so the skew includes that lead. Antenna diodes on the clock nets are
not counted as registers (section 7.2). The partition's clock figures come
from ``make targets-stripe`` on its current DEF, which its last sign-off run
read.

The electromigration item was first run on an earlier routed top, whose
sign-off run left no report of its inputs, so the DEF was marked as read by
hand in a copy of the run's folder outside the repository. It failed at its
first via until the top's long Via4 arrays were found by their cuts (section
7.2), and then on 32 Metal5 resistors on the partitions' own supply pins, at
up to 110.7%. Those are the resistors that the rule above leaves to the
partition's own check. On the signed-off top (sign-off run of commit
``0837cdc``), 627,764 resistors were judged and none is over its limit. The
largest shares by layer are given below, and 29,448 resistors on the
partitions' pins carried up to 2.275 mA in the top's solution.

==========  ==========  ======================================================
Layer       Worst       Where
==========  ==========  ======================================================
Metal1      24.5 %      a 0.26 um cell supply pin
Via1 to 3   10.2 %      2 cuts
Metal4      3.6 %       a 1.60 um bar
Via4        7.9 %       6 cuts
Metal5      3.8 %       a 0.99 um strap of the top
TopVia1     15.9 %      2 cuts into a partition's Metal5 pin
TopMetal1   0.0 %       no current along the straps
==========  ==========  ======================================================

7.4 Bad inputs
--------------

``tests/compliance_bad.sh`` (``make compliance-bad``) shows that both checks
fail on bad inputs. It runs the compliance check on a copy of the routed
partition's DEF and then on one edited copy per case, made by a Tcl text
edit or a sed script from ``tests/cases/compliance_bad/``. A case passes when
its item fails on the edited copy and the check exits with 1, and the
unedited copy either passed the item or counted fewer violations. The target
cases share one run at the slow corner of ``func``, with three edits that
each touch only their own item. Pending rows are ignored in these runs. The
cases are given below, and all of them passed in the run of the partition
before the trunk steps of 7.1.

========================  ==============================================  =================================
Case                      Edit                                            Item expected to fail
========================  ==============================================  =================================
signal_on_reserved_track  a 104.6 um Metal5 signal wire moved onto the    compliance_stripe_reserved_tracks
                          nearest reserved track
trunk_on_metal3           a 16.2 um Metal4 trunk wire moved to Metal3     compliance_stripe_trunk_layers
padded_cells_abutted      the closest two padded cells of a row           compliance_stripe_padding
                          abutted
wide_strap                the first Metal5 strap widened to 1.06 um       compliance_stripe_strap_spacing
missing_def               DEF missing                                     compliance_stripe_inputs
cells_limit               a cells limit of 20,000                         targets_stripe_instances
clock_slew_limit          ``set_max_transition -clock_path 0.05``         targets_stripe_clock_slew_func_slow
current_over_limit        the largest supply current made ten times       targets_stripe_electromigration
                          larger
========================  ==============================================  =================================

The trunk case raised the count from three to four, since the unedited
partition already fails the item. The edited copies gave 1/9,961 on the
reserved tracks, 2/7,198 on padding, 1/171 on the straps, 0.182 ns against
0.05 ns and 255.9 % of the limit. On the DEF with both trunk steps the five
compliance cases passed again, and the trunk case went from a pass to 1/1,768.
Of the target cases, cells_limit (24,184 instances) and clock_slew_limit
(0.174 ns, with parasitics extracted by the flow's rules) passed as well.
current_over_limit failed there, since the build held no sign-off drop
solution of that DEF and the unedited item already failed with ``missing``.

7.5 Limits of the checks
------------------------

The compliance check reads the DEF, so the router's patches are decoded from
the wire data, and an unreadable patch fails the items that read wires. A
partition is checked on its own database, and its inside is not checked
again at the top. The trunk spacing is not judged against obstructions, and
pin access within 2.5 um of a pin is exempt. The stub length is the
project's own choice.

The electromigration item covers only what sign-off's static solution
covers, which is the supply grid of the level from its own pins or feed
points. Signal wires are not checked for current. The clock slew limits are
Liberty's, about 2.5 ns, far above the tree's slews. Sign-off's own limit on
the clock pin slew of registers at the typical corner is not repeated here.
The top's items share the code of the partition's and have no case of their
own.

8. Flat timing
==============

The top is timed with each of ``u_stripe0`` to ``u_stripe3`` expanded to the
partition's routed netlist, so that paths across a partition boundary see
the partition's own cells, wires and clock tree instead of its timing view.
Each mode and corner is timed in an OpenSTA session of its own, with one
thread. A session reads that corner's standard-cell and SRAM Liberty, the
top's netlist and the partition's netlist, links ``lbp_top``, and reads one
SPEF of the flat design, joined from both levels' extraction of that corner
(8.1). It then reads ``constraints/lbp_top.sdc`` with ``SIGNOFF_MODE`` set to
the mode and ``clock_tree_built`` set to 1, so the clock is propagated and the
SDC's derates of 5% early and late apply to every cell and net, as at
sign-off. The SPEF is read once more after the SDC, because the ports'
``set_load`` is timed only after that. A warning or error from ``read_spef``,
such as a net or pin that the design lacks, stops the session. The make
targets below are kept in ``flow/checks/flat_timing.mk``.

===============  ====================================================  ===========================================
Make target      Inputs                                                Report
===============  ====================================================  ===========================================
flat-timing      routed netlists and partition views of                ``build/lbp_top/checks/flat_timing.txt``
                 ``FLAT_BUILD``, corner SPEFs of both sign-off runs
flat-timing-bad  see 8.4                                               log only
spef-join-bad    see 8.4                                               log only
===============  ====================================================  ===========================================

The inputs are set by the make variables below. The defaults are the folders
that the flow and ``make signoff`` leave behind, and the sign-off folders are
the same variables that the target checks of section 7 read.

======================  ===================================  =================================================
Variable                Default                              Read from it
======================  ===================================  =================================================
``FLAT_BUILD``          ``build``                            ``lbp_top/final/lbp_top.v``,
                                                             ``stripe_pipeline/final/stripe_pipeline.v``,
                                                             ``stripe_pipeline/views/stripe_pipeline_<corner>.lib``
``TOP_SIGNOFF_DIR``     ``build/signoff/lbp_top``            ``parasitics/<corner file>.spef``
``STRIPE_SIGNOFF_DIR``  ``build/signoff/stripe_pipeline``    ``parasitics/<corner file>.spef``
======================  ===================================  =================================================

Each corner reads the sign-off command's extraction of that corner, as given
below. The typical corner's file is not read.

=======  =====================  =============================
Corner   Standard-cell Liberty  Corner file
=======  =====================  =============================
slow     1.08 V, 125 C          ``slow_1p08V_125C.spef``
fast     1.32 V, -40 C          ``fast_1p32V_m40C.spef``
=======  =====================  =============================

The target stops before any session when a netlist, a view or one of the four
corner files is missing, and when a join fails. Otherwise the two joins run
side by side, then eight sessions, ``THREADS`` at a time: the flat timing of
each mode and corner, and the same top with the partition's timing view of
that corner for comparison. The view-based session reads the top's corner
SPEF alone. Each session leaves its figures, its worst paths and the worst
paths through a partition pin in ``flat_timing/`` beside the report, in
``shift`` also the worst paths from ``scan_en``
(``<analysis>_shift_<corner>.scan_en.rpt``), together with the joined SPEF
of each corner and the join's log. A summary then judges the items of 8.2.
The report has the form of section 1, and the log gives each session's
annotation counts, worst paths and the comparison.

8.1 Parasitics join
-------------------

OpenSTA keeps one parasitic network per net of the flat design, under the
highest hierarchical net of it, which for a net across a partition pin is the
top's net. ``flow/checks/spef_join.py`` writes that network from both levels:

- The top's nets keep their names and name map. The name map entries of
  each partition instance are added with the instance's path in front
  (``u_stripe0/...``) and their numbers raised by one power of ten above the
  largest in either file for each instance.
- A top net that reaches a partition pin takes in the partition's net at that
  port. The top's pin node and the partition's port node become one internal
  node of the top's net, the partition's nodes are numbered after the top's,
  and every coupling capacitance to one of them, in any net, is renamed to
  match. The total capacitance is the sum of both parts.
- Capacitances of the partition are scaled to the top's ``*C_UNIT``. Time and
  resistance units must be equal.
- A partition port without a net in the partition's SPEF is accepted only
  where the partition's netlist leaves the port unused. The top's wire then
  ends in an internal node. In this design that is ``test_mode``, at four
  pins.

The join reads both netlists, and every net and every connected instance of
each SPEF must be in its level's netlist. It exits with 1, writes no file and
names the file and line on each of the faults below.

==================================================  =======================================================
Fault                                               Example of the message
==================================================  =======================================================
a top net reaches a partition pin whose port has    ``net to_part reaches u_part0:a``, where the partition
no partition net, and the netlist uses the port     SPEF has no net
a partition port net that no top net reaches        ``no top net reaches u_part0:y``
a line of no known form, a net without ``*END``     ``unparsed line: 2 *4:A 0.001 extra``
a name map number, node, net, instance or port      ``*15 is not in the name map``,
that does not resolve                               ``*12:1 is a node of no net``
a partition net that reaches two ports              ``net *2 reaches 2 ports``
an instance of the partition that is not joined     ``mini_part instance u_part1 is not joined``
another divider, delimiter or bus delimiter than    ``*DIVIDER is ...``
``/``, ``:`` and ``[]``, or another time or
resistance unit
==================================================  =======================================================

The previous form of this check read the partition's SPEF once per instance
with ``read_spef -path`` and then the top's SPEF, twice. Read in that order,
the timer leaves the partition's part of each boundary net apart from the
top's, and 1,306 drivers were only partly annotated. Read with the top's SPEF
first, the timer joins the parts at the hierarchical pin itself. The test of
8.4 shows both orders on a small design, and the join does not depend on
either.

8.2 Items
---------

The items are given below, with ``<mode>`` being ``func`` or ``shift``,
``<corner>`` being ``slow`` or ``fast`` and ``<side>`` being ``setup`` or
``hold``.

============================================  ===================================================  ==================================
Key                                           Target                                               Source
============================================  ===================================================  ==================================
flat_timing_annotation_<mode>_<corner>        every driver of the flat design fully annotated      specification, flat timing
                                              by the joined SPEF
flat_timing_setup_<mode>_<corner>             worst setup slack at least 0 ns                      specification, targets
flat_timing_hold_<mode>_<corner>              worst hold slack at least 0 ns                       specification, targets
flat_timing_scan_en_<side>_shift_<corner>     paths from ``scan_en`` timed, worst slack of the     timing constraints, section 1
                                              side at least 0 ns
flat_timing_views_<mode>_<corner>             reported: flat against view-based timing             report only
flat_timing_parasitics                        each corner timed with its own extraction of both    specification, sign-off corners
                                              levels
============================================  ===================================================  ==================================

A driver is a pin that drives a net, as OpenSTA's parasitic annotation
report counts them. The annotation figure is the count of drivers left
without parasitics or only partly annotated, over the count of drivers in
the design. Each partition instance must also have at least one driver fully
annotated, and the log gives that count for each instance.

The slacks are OpenSTA's worst setup and hold slack over every path group,
with recovery and removal of the asynchronous resets included. A path crosses
a partition boundary when it passes through a pin of a partition instance. The
comparison gives the worst setup slack, the worst hold slack and the worst
crossing path of each side in the flat and view-based sessions, and their
difference. The item's figure is the setup difference. In ``shift``,
``scan_en`` is free within its port budget, and the worst setup and hold
paths that start at that port are judged apart, since they time its switch
between shift and capture at every scan flip-flop and clock gate. A session
with no such path fails the item with the figure ``untimed``, and a result
without it with ``not_reported``. A session that did not run, stopped on a
missing or unreadable input, or left no complete result fails its items
with the figure ``not_run``, ``error`` or ``incomplete``.
``flat_timing_parasitics`` fails with ``shared`` when one SPEF of either level
was read at more than one corner.

8.3 Results
-----------

The check was first run on a routed build made before release 1.0 and on
both levels' sign-off run folders of that build, with

``make flat-timing THREADS=2 FLAT_BUILD=<build> TOP_SIGNOFF_DIR=<build>/signoff/lbp_top STRIPE_SIGNOFF_DIR=<build>/signoff/stripe_pipeline``

where ``<build>`` is that build's folder. Its netlists have SHA-256 sums
beginning ``ea4cce20`` (top) and ``2530a410`` (partition), and the top's slow
corner SPEF one beginning ``94ba3c37``. All 17 items passed, in 15
minutes and at most 1.8 GB in one process. Each join took about 70 s and
wrote a SPEF of 146,347 nets (176 MB), of which 1,306 top nets were joined
with 1,696 partition nets and four ``test_mode`` pins had no load inside. In
every mode and corner, all 146,347 drivers were fully annotated, 24,184 of
them inside each instance. The figures are given below.

============  ==========  =========  ==============  ==============  ===================
Mode, corner  Setup (ns)  Hold (ns)  Crossing setup  Crossing hold   Setup, flat - views
============  ==========  =========  ==============  ==============  ===================
func, slow    0.346       0.107      0.396           0.539           -0.096
func, fast    2.408       0.042      2.408           0.170           -0.069
shift, slow   7.944       0.107      8.056           0.539           -0.109
shift, fast   9.742       0.042      9.742           0.170           -0.069
============  ==========  =========  ==============  ==============  ===================

The worst setup path at the slow corner of ``func`` runs inside
``u_stripe0``, from ``u_window.window[4][0][5]`` to
``u_multiply.product[20][19]``. The worst crossing setup path runs from the
write queue of ``u_stripe0`` (``wr_data[34]``) to the write data register of
``u_bank14``. The worst hold path at the fast corner runs from the write data
register of ``u_bank1`` to its SRAM's ``A_DIN[34]``, inside the top, and is
the same with the views. At the slow corner it runs from ``scan_in[4]`` to
the top's scan entry register.

The previous form of the check had read the flow's single extraction of each
level at both corners, in the order of 8.1, on the same routed build. Its
report in that build's checks folder gives the figures below against those of
this run.

============  =====================  =====================  ===================================
Mode, corner  Setup (ns), before     Hold (ns), before      Drivers not fully annotated,
              and after              and after              before and after
============  =====================  =====================  ===================================
func, slow    0.403, 0.346           0.078, 0.107           1,306 of 98,598, 0 of 146,347
func, fast    2.366, 2.408           0.034, 0.042           1,306 of 98,598, 0 of 146,347
shift, slow   8.074, 7.944           0.078, 0.107           1,306 of 98,598, 0 of 146,347
shift, fast   9.700, 9.742           0.034, 0.042           1,306 of 98,598, 0 of 146,347
============  =====================  =====================  ===================================

The previous count left out the top's drivers. The change in slack comes
mostly from the corner files, whose capacitance is 1.12 times the typical at
the slow corner and 0.88 times at the fast corner, against the flow's single
extraction.

As a cross-check, one session outside the make targets read the top's slow
corner SPEF first and then the partition's four times with ``-path``, and
timed ``func`` without reading the SPEF again after the SDC. It also
annotated every driver, and gave the same worst setup (0.346 ns) and hold
(0.107 ns) slack as the same session on the joined SPEF. Its worst path
through ``u_stripe0/acc_valid`` to ``u_bank10`` arrived 2.5 ps earlier, with
0.4 fF less load on the partition's output buffer, which points to a pin
node capacitance dropped at the hierarchical pin. This was not traced further.

In the clean-checkout ``make signoff`` of run record 014, on the top of run
record 013 and the partition above, all 17 items passed. The joined SPEF held
139,096 nets, every driver was fully annotated, and the worst slack was
+0.198 ns for setup (``func``, slow) and +0.050 ns for hold (fast, in both
modes). The worst setup path runs from ``u_allocator.slot_odd`` to
``u_bank5.write_data[16]``, and the worst hold path from the write data
register of ``u_bank8`` to its SRAM's ``A_DIN[17]``.

The runs above timed ``shift`` with ``scan_en`` held high and judged 17
items, without the ``scan_en`` items. On the release 1.7 layouts the check
judges 21 items. The figures of its run in run record 023 (run 64) are
given below; all 21 items passed.

======================  ======================  =====================
Mode, corner            ``scan_en`` setup (ns)  ``scan_en`` hold (ns)
======================  ======================  =====================
shift, slow             +1.579                  +0.332
shift, fast             +7.473                  +0.116
======================  ======================  =====================

8.4 Bad inputs
--------------

``tests/flat_timing_bad.sh`` (``make flat-timing-bad``, with the make
variables of the check) shows that the check fails on bad inputs. It joins
the slow corner's SPEFs and runs four sessions of ``func`` at the slow corner
on the routed top and partition: the joined SPEF, the joined SPEF edited by a
sed script, the top's SPEF alone, and an absent partition netlist. It then
runs the summary on copies of one session result of a routed top, written
for the test (``routed.result``), in both modes and corners, with one edit
per case. A case passes when its item passed on the unedited copy, fails on
the edited one and the summary exits with 1. The cases, in
``tests/cases/flat_timing_bad/``, are given below.

================  =================================================  ================================
Case              Edit                                               Item expected to fail
================  =================================================  ================================
spef_renamed      every name in the joined SPEF's name map           flat_timing_annotation_func_slow
                  prefixed, so that it names no net
top_only          the top's SPEF read instead of the joined one      flat_timing_annotation_func_slow
missing_netlist   partition netlist absent                           flat_timing_setup_func_slow
mode_not_run      the result of ``shift`` at the fast corner         flat_timing_setup_shift_fast
                  removed
negative_setup    worst setup slack of ``func`` at the slow corner   flat_timing_setup_func_slow
                  set to -0.050 ns
top_unannotated   twelve top drivers without parasitics              flat_timing_annotation_func_slow
boundary_partial  the 1,306 partly annotated drivers of the          flat_timing_annotation_func_slow
                  previous form of the check
corner_shared     the slow corner timed with the fast corner's top   flat_timing_parasitics
                  SPEF
================  =================================================  ================================

A last case lists the setup miss of ``negative_setup`` in a pending file of
its own and expects the item to print as ``OPEN`` and the summary to exit
with 0.

``tests/spef_join_bad.sh`` (``make spef-join-bad``) runs the join on a small
design written for the test, ``mini_top`` with two instances of
``mini_part`` in series and a tied input that the partition leaves unused,
in ``tests/cases/spef_join_bad/``. On the good inputs it expects eight nets
and no pin of a partition cell left, and times the result in OpenSTA: every
driver must be annotated, with the same load and arrival at the output as
the timer gives when it reads the top's SPEF first and each copy's after it,
and reading the top's SPEF last must leave drivers partly annotated. A copy
of the partition's SPEF with ``*C_UNIT 2 PF`` must come out doubled. Each bad
input below must make the join exit with 1, name the fault and write no
file.

=================  ===============  ==================================================
Case               Input edited     Edit
=================  ===============  ==================================================
part_net_missing   partition SPEF   net of port ``a`` removed
top_net_missing    top SPEF         net from ``u_part0`` to ``u_part1`` removed
unparsed_line      partition SPEF   a word after a capacitance value
no_end             top SPEF         last ``*END`` removed
unmapped_name      partition SPEF   a pin of instance ``*15``, which is not mapped
dangling_node      top SPEF         a coupling to node ``*12:1`` of no net
unknown_instance   top netlist      load buffer renamed
unknown_net        partition        inner net ``n1`` renamed
                   netlist
unknown_port       top SPEF         a top net at port ``b``, which the partition lacks
feedthrough        partition SPEF   the output net also reaching port ``spare``
instance_left_out  instances        only ``u_part0`` given
=================  ===============  ==================================================

Both tests were run with the make variables of 8.3 and ``THREADS=2``. All
nine cases of ``make flat-timing-bad`` passed, in 5 minutes. The renamed SPEF
stopped the session on ``read_spef``'s warnings, and the top's SPEF alone
left 95,984 partition drivers without parasitics and 1,306 partly annotated
(752 inside the partitions, 554 at the top), the count of the previous form
of the check. All 16 checks of ``make spef-join-bad`` passed, in 5 seconds.

8.5 Limits of the check
-----------------------

The join does not take a partition net that reaches two ports, and fails on
one. It checks names against the netlists, so a sign-off folder of another
layout with the same names would not be noticed. The typical corner is not
timed. Pulse width and the electrical limits are not judged here, and
sign-off's port skew and clock checks are not repeated. The comparison with
the views is reported and has no limit.

The ``scan_en`` items have no case in 8.4. The result file of 8.4
(``routed.result``) holds neither the ``scan_en`` figures nor the count of
output pins without load. The summary alone, run with ``tclsh`` on copies of
it in both modes and corners as the test makes them, fails the four
annotation items with ``error`` and the four ``scan_en`` items with
``not_reported`` (13 passed, 8 failed), so ``make flat-timing-bad`` fails
on its unedited results.

9. Continuous integration
=========================

``make ci`` runs its parts side by side under one ``make -j`` with
``--keep-going``, so a failed part fails CI while every part that does not
depend on it still runs to its end. The function checks of both levels run
one level after the other on six cores from the start, beside the mutant
proofs and the checks of the RTL and test cases. The top's flow starts when
the partition's views and GDS are written, beside the partition's early
check, layout checks, equivalence and own scripts. The top's own scripts run
beside its sign-off runs, and each level's targets of section 7 run after
that level's layout checks, whose parasitics they read. Every flow step and
sign-off run of the layout uses ``THREADS`` cores, every sign-off run writes
to a folder of its own under ``build/ci``, and each part prints its start
and end time in the log.
