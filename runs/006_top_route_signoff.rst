.. ============================================================================
.. 006_top_route_signoff.rst  Top clock tree, routing and sign-off
.. ============================================================================

====================================================
Run 006: top level, clock tree, routing and sign-off
====================================================

The top was taken from placement through its clock tree, routing and GDS for
the first time, and then through whole sign-off runs. The clock tree builds
trunks on Metal4 and Metal5 at double spacing into each partition's clock
pin, leads each SRAM clock by a set latency of 0.4 ns against its bank's
registers, and balances the partitions' clock pins against the latency that
their timing views give. Setup and hold are repaired at the slow and fast
corners after the tree and again after global route.

The first routes are compared below. Slack is the route stage's own, from
the router's extraction, and the sign-off figures are those of the sign-off
command on the same layout.

=====  ===========================  ==========  ==========  ======  ==============  ================
Run    Top                          Setup slow  Hold fast   DRC     Sign-off setup  Sign-off result
=====  ===========================  ==========  ==========  ======  ==============  ================
11     crossbar of run 003          -           -           0       not run         trunk piece of
                                                                                    2.6 um on Metal3
12     shared lines (run 005)       +0.041      +0.005      0       -0.186          FAIL: slack,
                                                                                    port buffers,
                                                                                    scan entry
14     fixes below                  +0.609      +0.041      0       +0.501          PASS, 30 checks
=====  ===========================  ==========  ==========  ======  ==============  ================

Run 12's whole sign-off run passed 24 checks, DRC and LVS among them, and
found three faults.

* The read line's select missed setup by 0.186 ns at the slow corner on 7
  endpoints. The path ran from the line's bank number register through a
  decoder to the enables of all 48 bits, whose nets the repair had strung
  with small buffers at 0.7 ns of slew. The bank number is now decoded a
  cycle earlier into a one-hot register, so the enables start at registers.
* 73 ports met logic with no buffer (``port_buffers``). The east ports were
  wired straight to the partitions, because an earlier port buffer had been
  legalized 1.2 mm away in the spine: the strip between the partition stack
  and the die edge had no rows, and the partitions' keep-out covered it.
  The strip now has rows and a ground bar, and each east port and
  ``rst_n`` has a fixed buffer 5.6 to 13.3 um from its pin.
* The equivalence and RTL checks found ``u_stripe0/scan_in`` driven by the
  top's last stitched flop instead of the ``scan_in`` port. Each chain now
  enters ``u_stripe0`` from a register of the top, ``scan_entry[c]``, which
  the stitching puts last in the top's segment.

The route stage also met two faults of its own trunk step. Cells on the
partitions' clock nets were shifted off their rows, and a macro pin on
Metal3 was read as lying on Metal1, so the 1.44 um pieces into the
partitions' clock pins counted as routing. Moves are now limited to standard
cells within their rows, never onto a fixed or already moved cell, and pins
are read from their shapes. The global route ends 53 tracks over the
adjusted capacity in the spine's middle with no gcell edge short of real
tracks, and the detailed route finishes with 0 violations.

The first whole sign-off run on these fixes failed only its drc check: 268
places where the new strip's cell wells stood 0.96 um from the partitions'
edge wells, which the kit's rules count as another net (NBL.c 3.2 um, NBL.d
2.2 um, NW.b1 1.8 um). The strip now starts eight sites, 3.84 um, east of
the partition stack. The next run gave SIGNOFF PASS with 30 checks, on the
sources of commit ``0837cdc`` and the partition's own passing run on the
same GDS and RTL. Its main lines are given below.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 244 s
   PASS  lvs          11 of 11 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 2695 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.50137 hold_slack_ns=0.059871 power_mw=159.88
            synth_cells=28513 wire_length_um=5.323e+06
   SIGNOFF PASS lbp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 45 minutes on 12 jobs, most of it in drc. The routed top has
50,598 cells without fill, antenna diodes at the partitions' edges among
them, and its clock tree reaches the registers in 1.82 to 2.35 ns at the
slow corner, with the SRAM clocks 0.4 ns ahead of their banks' registers.
The project's own checks on this layout pass: compliance 0 violations,
electromigration 24.5% at worst, clock slew 0.099 ns at worst, flat timing
+0.403 ns setup and +0.034 ns hold, with the boundary nets' partial
annotation listed.
Not run here: a second placement seed, and a narrower spine, which the
shared lines may now allow.
