.. ============================================================================
.. 023_release_17_layout.rst  Release 1.7 layouts and scan_en in shift
.. ============================================================================

=====================================================
Run 023: release 1.7 layouts and scan_en in shift
=====================================================

1. Change and method
====================

Release 1.7 lays out both levels anew from the frozen RTL with the patches
of releases 1.5, 1.6 and 1.7 (``make sources``), with the spare clusters of
the spare-cell plan, and times ``scan_en`` in shift mode (timing
constraints datasheet, sections 1 and 3). The runs below were made in the
working build at 4 threads for the flow. Trials were made in a copy of the
working tree with a build folder of its own and are not part of the flow.
Slacks of the flow's stages are its own estimates; those of sign-off runs
are the sign-off command's.

2. Partition
============

The first layout of the patched partition (run 60) routed with setup
+0.437 ns and hold +0.100 ns at the route stage. A sign-off subset
(parasitics, slack, clocks, sdc, constrained, exceptions, electrical) with
``scan_en`` free in shift passed: setup +0.632 ns and hold +0.101 ns, and
every path from ``scan_en`` in shift met setup with some 8 ns to spare.
RTL to GDS took 31 s.

3. Top: a clock trunk beside the partition stack
================================================

The first layout of the top on that partition (run 61) stopped at the
route stage's trunk check:

::

    route: clknet_3_0_0_clk has 614.77 um below Metal4 at (1527.69 262.36), 4 pins, does not rise
    route: clknet_3_0_0_clk has 568.94 um below Metal4 at (1531.54 262.36), 3 pins, does not rise
    Error: route.tcl: trunk nets clknet_3_0_0_clk have pieces below Metal4 that are no pin access stub

The net joins ``clkbuf_3_0_0_clk`` at (1528.32, 529.20) to the two buffers
that drive the clock pins of ``u_stripe3`` and ``u_stripe2``, at (1536.48,
260.82) and (1536.48, 782.46), so it runs 520 um north-south. All three
stood between the Metal4 VSS strap at x = 1534.97 to 1536.57 um and the
stack's west edge at 1547.52 um, where the partitions' pin access takes the
Metal4 tracks; the router put the net on Metal2 through all three rounds of
trunk access. Release 1.6's spare base, rebuilt at ``27e496d`` for the
comparison (2 min 26 s), had its tree buffers of that level far to the west
(``clkbuf_3_0_0_clk`` at (482.40, 1470.42)) and needed only 2.9 and 3.2 um
stubs in its rounds. The new partition's tree is longer (its view's clock
tree path 0.96 to 1.12 ns against 0.88 to 1.05 ns at the slow corner), and
the top's tree builder placed the stack's branch differently.

The keep-out west of the stack was widened from 5 to 13 um, past the strap
(``stripe_halo``). The next layout (run 62) needed one round of trunk
access, for a 2.08 um stub, and routed with setup +0.607 ns and hold
+0.063 ns; the top's RTL to GDS took 1 min 45 s. The floorplan check's
utilization of the top's free area rose from 49.75% to 50.66%.

4. scan_en in shift
===================

The sign-off subset of run 62 gave func setup +0.475 ns and hold +0.065 ns,
and failed one item:

::

    fail setup/shift/slow_1p08V_125C: -3.3196 ns (at least 0), scan_en to u_stripe3/scan_en; 206 of 16926 endpoints miss, by 363 ns in all

The path ran from the port through some 45 buffers of the fanout tree that
repair_design had built for ``scan_en``, which no run had timed. A repair
of setup and hold in shift was added to the tree stage (``cts.tcl``), after
the func repair. In its first form (run 63) it repaired with every move:
the top's shift setup went from -3.718 to +2.396 ns, but the repair removed
2,036 buffers and downsized cells on functional paths, which have 13 ns to
spare in shift, and func setup at the tree stage fell to -3.137 ns at the
top; the partition's route-stage setup fell from +0.437 to +0.178 ns. The
repair now runs only where shift misses its margins (setup 0.5 ns, hold
0.1 ns) and with no downsizing, buffer removal or logic rebuilding (run 64):

=================================  ===========  ===========
Stage figure (ns)                  partition    top
=================================  ===========  ===========
shift setup before the repair      +0.185       -3.874
shift setup after the repair       +2.441       +1.598
func setup at the route stage      +0.414       +0.803
hold at the route stage (fast)     +0.092       +0.059
=================================  ===========  ===========

Its sign-off subsets passed 42 of 42 slack items in the partition and 45 of
45 at the top, with top setup +0.437 ns, top hold +0.091 ns and top shift
setup +1.842 ns at the slow corner.

The first whole run of the top on it failed ``crossings`` in shift alone
(1,023 crossings from ``rst_n``): with ``scan_en`` free, the capture path
carries ``rst_n``, which shift's ``test_mode`` lets past the synchronizer,
into the synchronous logic that the reset feeds. The top's configuration
now lists ``rst_n`` in shift as a crossing of scheme ``other``, with the
reason that the tester holds it high through shift and capture.

Flat timing reports the worst path from ``scan_en`` in shift as items of
their own. On run 64's layouts with release 1.6's top constraints, which
hold ``scan_en`` at 1 in shift, one session of flat timing at the slow
corner (in ``build/scan_en_bad``, outside the flow) found no path from
``scan_en``, and the summary failed both items:

::

    FAIL flat_timing_scan_en_setup_shift_slow untimed paths from scan_en timed, worst setup slack at least 0 ns
    FAIL flat_timing_scan_en_hold_shift_slow untimed paths from scan_en timed, worst hold slack at least 0 ns

The same session's worst shift setup was +8.254 ns, against +1.579 ns with
``scan_en`` free. ``make flat-timing-bad`` checks the same two items on
edited session results (11 of 11 cases passed).

5. Sign-off of run 64
=====================

Both whole runs used ``--record``. The partition gave SIGNOFF PASS (29
passed; setup +0.643 ns, hold +0.099 ns, shift setup +2.671 ns at the slow
corner, 24.58 mW) and the top SIGNOFF OPEN on the die-area goal alone (30
passed; setup +0.437 ns, hold +0.091 ns, shift setup +1.842 ns, 166.51 mW).
The partition's ``rtl`` check took 1,801 s of its 32 min, and the top's
``drc`` 1,436 s of its 29 min. The top's clock insertion at the slow corner
is 1.066 to 2.002 ns (release 1.4: 1.603 to 2.566 ns), and the worst
electromigration use 28.8% in the partition and 54.4% at the top. Flat
timing passed every item: func setup +0.358 ns and hold +0.061 ns, and from
``scan_en`` in shift setup +1.579 ns at the slow corner and hold +0.116 ns
at the fast one.

6. Own checks
=============

On run 64's layouts: floorplan (partition 68.01%), compliance 0 at both
levels, scan shift of all eight chains, four-state reset, the spare check
(34 clusters in the partition and 67 at the top, none used, 0 failures),
equivalence of both levels and ``make grant-wait`` (12 of 12) passed. The
proofs of the mutant survivors passed on the patched RTL (5 of 5). ``make
short-line-bad`` passed: the patched RTL passes the 24 cases in 26,610
cycles and release 1.6's RTL fails all 24 (48 failing checks, 6 of them a
held port).

7. CI and the grant-wait check
==============================

CI on a fresh clone of commit ``63df927`` with an empty HOME failed one
part in 17 min 44 s: ``grant-wait-bad`` copied ``rtl/`` alone and found no
``build/src/rtl/lbp_pkg.sv`` in its copy. Its cause showed a second fault:
``run_grant_wait.sh`` added the arbiters' checker only beside a bench file
named exactly ``tb/lbp_tb.sv``, so with the design descriptions naming
``build/src/tb/lbp_tb.sv`` the bench was built without the checker and
``make grant-wait`` passed its twelve runs unchecked in the runs above. With
both scripts mended (commit ``5550c82``), ``make grant-wait`` passed 12 of 12
with the checker in 35 s, and ``make grant-wait-bad`` failed the changed
arbiter as it must:

::

    grant_wait:   ERROR: .../lbp_grant_wait_check.sv:38: lbp_tb.dut.u_tier0.g_bank[2].u_even_arbiter.u_grant_wait_check: requester 15 granted twice while requester 19 waits
    grant_wait_bad: PASS: the check failed on the changed arbiter

``reset_x_bad.sh`` copied ``rtl/`` the same way and was mended with it
(3 of 3 passed). Every other part of that CI run passed.
