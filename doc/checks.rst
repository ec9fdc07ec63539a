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
