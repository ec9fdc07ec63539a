.. ============================================================================
.. 002_stripe_route_signoff.rst  Stripe pipeline to GDS and sign-off
.. ============================================================================

==============================================
Run 002: stripe pipeline, routing and sign-off
==============================================

The placed partition was taken through the clock tree, setup and hold repair
at both corners, routing with the reserved Metal5 tracks, fill and the GDS
merge, in about 50 s on four threads. A second run from a clean stage gave
byte-identical DEF, netlist and SPEF.

The tree has 603 buffers in five to six levels, clusters of at most eight,
and keeps all 44 clock gates. With only a layer range for clock nets, 42 short
trunk nets were routed wholly on Metal2 and Metal3, because the range does
not reach nets that the global router leaves local. Each trunk net is now held
to Metal4 and Metal5 by name, and the route stage stops when a trunk has more
than 2.5 um of wire below Metal4. 39.2 mm of trunk runs on Metal4 and Metal5.

Detailed routing went from 148 violations after the first pass to 0 after
the fourth, with no antenna violation.

The first whole sign-off run failed three checks, none of them in the
layout.

.. code-block:: text

   FAIL  slack      setup/func/slow_1p08V_125C: -0.19021 ns,
                    stripe_index[1] to u_config.check_ok$_DFF_PN1_/D
   FAIL  structure  test_mode is an unread input
   FAIL  record     runs/signoff.csv has no row for stripe_pipeline

``stripe_index`` had taken the test controls' 4.7 ns input budget, which
left 1.77 ns for a path of ten cells. It is tied to a constant at every
instance of the top, so it now takes the spine inputs' 2.0 ns. ``test_mode``
is read only by the top's reset synchronizer and is listed as an unread input
of the partition with that reason. The record was written by the next run.

The figures before and after the fix are given below.

=====================  ================  =================
Figure                 First run         After the fix
=====================  ================  =================
verdict                FAIL (25 of 28)   PASS (27 of 27)
setup slack            -0.190 ns         +0.549 ns
hold slack             +0.105 ns         +0.106 ns
power                  23.95 mW          23.77 mW
static drop            0.34%             0.34%
utilization            68.98%            68.98%
=====================  ================  =================

Sign-off held the trunk nets to the LEF's spacing, not to the double-spacing
rule, so trunk spacing rests on the router and the project's compliance
report. The drop was computed with the supply fed over every Metal5 pin shape
of the partition. Metal density was not checked.
