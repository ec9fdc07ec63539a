.. ============================================================================
.. verification_scripts.rst  Scan shift and reset simulations of both levels
.. ============================================================================

=====================================================================
muskrat-lbp line-buffer pool: scan shift and four-state reset checks
=====================================================================

1. Design
=========

Two short simulations of the project's own cover what sign-off does not
simulate. The scan shift simulation pushes patterns through all eight chains
of each level's netlist. The reset simulation runs the top-level RTL and the
partition's final netlist in four states from an unknown start and checks
that no control output is unknown once reset has been released. Both run in
the simulator whose command ``tools/sim.mk`` sets, with the kit's cell models
and its UDP file, the kit's SRAM model with ``FUNCTIONAL`` defined, and no
path delays or timing checks. They are started by the make targets below.

=================  ================================  ==============================================
Make target        Script                            Log
=================  ================================  ==============================================
scan-shift-stripe  ``tests/scan/run_scan_shift.sh``  ``build/scan_shift/stripe_pipeline/sim.log``
scan-shift-top     ``tests/scan/run_scan_shift.sh``  ``build/scan_shift/lbp_top/sim.log``
scan-shift-bad     ``tests/scan/scan_shift_bad.sh``  ``build/scan_shift/bad/*.log``
reset-x-rtl        ``tests/reset/run_reset_x.sh``    ``build/reset_x/rtl/sim.log``
reset-x-netlist    ``tests/reset/run_reset_x.sh``    ``build/reset_x/netlist/sim.log``
reset-x-bad        ``tests/reset/reset_x_bad.sh``    ``build/reset_x/bad/*.log``
=================  ================================  ==============================================

The targets do not build their inputs. ``make final-stripe`` writes the
partition netlist and ``make place-top`` the top netlist and chain list. Each
script ends with a line of the form ``N passed, N failed`` and exits with 1
on any failure. A missing or empty input, a chain list line that does not
parse, a simulator exit other than 0, a missing pass line in the log or a
run past the time limit (3,600 s for scan, 600 s for reset) is a failure.

2. Scan shift simulation
========================

2.1 Inputs
----------

The inputs of each level are given below. At the top, chain ``c`` runs
through the top's own segment and then through chain ``c`` of ``u_stripe0``
to ``u_stripe3``, so its length is the top segment plus four times the
partition chain. The top is simulated with the partition's final netlist in
each of its four instances.

===============  =================================================  ===============================================
Level            Netlist                                            Chain list
===============  =================================================  ===============================================
stripe_pipeline  ``build/stripe_pipeline/final/stripe_pipeline.v``  ``build/stripe_pipeline/place/scan_chains.txt``
lbp_top          ``build/lbp_top/place/lbp_top.v`` and the          ``build/lbp_top/place/scan_chains.txt`` and the
                 partition netlist                                  partition list
===============  =================================================  ===============================================

The driver reads each chain list, in which every line must name a chain,
a position counting from 0 and an instance, and writes the chain order into
``scan_chain_probes.svh`` in its work folder as references to each flop's
``Q``. The testbench is ``tests/scan/scan_shift_tb.sv``, with
``SCAN_LEVEL_TOP`` defined for the top.

2.2 Shift sequence
------------------

The device is held in shift mode for the whole run: ``scan_en`` and
``test_mode`` high, ``rst_n`` high, every functional input low and ``clk``
at the shift period of 20 ns. Every flop starts unknown. Each chain of length
``L`` receives the five segments below, each ``L`` bits long, and zeros
after them until the longest chain has had its five segments.

=======  ===========================================================
Segment  Bits driven into ``scan_in[c]``
=======  ===========================================================
1        zeros
2        ones
3        alternating, starting with 0
4        pseudo-random, from a 16-bit LFSR seeded per chain
5        zeros
=======  ===========================================================

``scan_in`` is driven and ``scan_out`` sampled at every falling edge of
``clk``, so a bit driven before rising edge ``k`` must be seen at
``scan_out[c]`` just before rising edge ``k + L``.

2.3 Pass criterion
------------------

The run is judged on the four conditions below.

1. From cycle ``L`` on, every sample of ``scan_out[c]`` is 0 or 1 and equals
   the bit driven ``L`` cycles earlier.
2. The first step from 0 to 1 at ``scan_out[c]`` comes exactly ``L`` shifts
   after the first one was driven, where ``L`` is the chain list's length.
3. Each time segments 1 to 4 fill the chain, the flop at list position ``p``
   holds the bit driven ``p + 1`` edges before. Every flop is therefore read
   holding 0, 1, its alternating bit and its random bit, which also checks
   the order of the chain list.
4. The netlist holds no flip-flop or latch cell that the chain lists leave
   out (counted by cell name before the simulation).

A chain passes when it meets the first three conditions. A level passes when
all eight chains pass and the fourth condition holds.

2.4 Results
-----------

The figures below come from the last run of ``make scan-shift-stripe
scan-shift-top`` on the partition's routed netlist (3,668 scan flip-flops)
and the top's placed netlist (5,046 scan flip-flops of its own, 19,718 with
the four partitions). Every chain passed on both levels.

=====  =========  =======  ========  ===========  =====  =======  ========
Chain  Partition  Samples  Readings  Top segment  Top    Samples  Readings
=====  =========  =======  ========  ===========  =====  =======  ========
0      458        1,839    1,832     630          2,462  9,875    9,848
1      459        1,838    1,836     631          2,467  9,870    9,868
2      458        1,839    1,832     631          2,463  9,874    9,852
3      459        1,838    1,836     631          2,467  9,870    9,868
4      458        1,839    1,832     630          2,462  9,875    9,848
5      459        1,838    1,836     631          2,467  9,870    9,868
6      458        1,839    1,832     631          2,463  9,874    9,852
7      459        1,838    1,836     631          2,467  9,870    9,868
=====  =========  =======  ========  ===========  =====  =======  ========

The lengths are in flops. Samples counts the ``scan_out`` samples checked
and readings the flop readings checked. None was wrong, and every measured
length equalled the list's. The run lengths are given below.

===============  ============  ==========================
Level            Shift cycles  Simulation time, 3 threads
===============  ============  ==========================
stripe_pipeline  2,297         1.2 s
lbp_top          12,337        10.9 s
===============  ============  ==========================

2.5 Bad inputs
--------------

``tests/scan/scan_shift_bad.sh`` first runs the unedited partition netlist,
which must pass, and then two edited copies in ``build/scan_shift/bad``,
each of which must fail in the way given below. Both failed as expected in
the last run.

==========  =============================================  ==================================================
Case        Edit                                           Result
==========  =============================================  ==================================================
moved_scd   netlist copy: ``SCD`` of chain 3 position 200  chain 3 arrives after 458 shifts against 459,
            taken from position 198 instead of 199         704 of 1,838 output bits and 403 of 1,836 flop
                                                           readings wrong, the other chains pass
swapped     chain list copy: chain 3 positions 200 and     2 of 1,836 flop readings wrong, length and output
            201 exchanged                                  bits right
==========  =============================================  ==================================================

3. Reset simulation
===================

3.1 Sequence
------------

``tests/reset/reset_x_tb.sv`` drives ``clk`` at 6.666 ns from time 0 and
follows the sequence below. Every register, memory and net starts unknown.
The design's assertions are off until ``rst_n`` rises, because they cannot
hold on an unknown state. The reset length is the minimum of the interface
specification, section 6.

=================  ======  =============  ============================================
Phase              Cycles  ``rst_n``      Other inputs
=================  ======  =============  ============================================
power-up           3       unknown        unknown
reset              2       0              idle
after release      51      1              idle
=================  ======  =============  ============================================

Idle means every valid, grant, drop and data input at 0, ``out_ready``
(``out<s>_ready`` at the top) at 1, and ``scan_en`` and ``test_mode`` at 0.
``rst_n`` falls and rises at falling edges of ``clk``, so the reset covers
exactly two rising edges.

3.2 Control outputs
-------------------

The control outputs of each run are given below. The RTL run uses the file
list of the top's design description (``designs/lbp_top.json``). The netlist
run drives the partition's ``rst_n`` directly.

=======  ==================================================  ===============================================
Run      Design                                              Control outputs
=======  ==================================================  ===============================================
rtl      ``lbp_top`` RTL                                     ``in<s>_ready``, ``out<s>_valid``,
                                                             ``config_error[3:0]`` (12 bits)
netlist  ``build/stripe_pipeline/final/stripe_pipeline.v``   ``beat_credit``, ``beat_backlog``,
                                                             ``acc_valid[4:0]``, ``claim_valid``,
                                                             ``release_valid``, ``out_valid``,
                                                             ``config_error`` (11 bits)
=======  ==================================================  ===============================================

3.3 Pass criterion
------------------

Every control output is sampled at the falling edge after each rising edge
from the second to the 51st after ``rst_n`` rises, 50 samples each. The run
passes when every sample is 0 or 1, no assertion of the design fails after
the release, and at least one control output was unknown before reset, which
shows that the run started from an unknown state.

3.4 Results
-----------

The last run of ``make reset-x-rtl reset-x-netlist`` gave the figures below.
Both runs passed.

=======  ====================  =======================  =======  =======  =====
Run      Unknown before reset  Unknown at end of reset  Samples  Unknown  Time
=======  ====================  =======================  =======  =======  =====
rtl      12 of 12              0 of 12                  600      0        0.2 s
netlist  11 of 11              0 of 11                  550      0        0.2 s
=======  ====================  =======================  =======  =======  =====

In both runs every control output was known from the first rising edge after
the release.

3.5 Bad inputs
--------------

``tests/reset/reset_x_bad.sh`` runs each unedited input, which must pass,
and then a copy without the reset of the sticky ``config_error`` register,
which must fail with ``config_error`` unknown at the second edge. Both
copies failed as expected in the last run.

=======  ==============================================  =============================================
Case     Edit                                            Result
=======  ==============================================  =============================================
rtl      RTL copy in ``build/reset_x/bad/rtl_copy``:     ``config_error[0]`` to ``[3]`` unknown at
         the reset assignment of ``config_error`` in     every edge, 200 of 600 samples unknown
         ``stripe_config`` deleted
netlist  netlist copy: ``RESET_B`` of                    ``config_error`` unknown at every edge,
         ``u_config.config_error`` tied to 1              50 of 550 samples unknown
=======  ==============================================  =============================================

4. Limits
=========

Both simulations run without delays, so they show neither shift timing nor
hold, and the scan run checks no capture cycle. The top is simulated from its
placed netlist, because it has not yet been routed. Only the partition
netlist is run in the bad-input cases of the scan simulation.

The reset simulation covers one start (every state unknown), the minimum
reset length, idle inputs and 50 cycles. It does not cover a random start,
a reset in mid-traffic or inputs that are unknown after the release. The RTL
can hide an unknown where a condition reads one, so the netlist run matters
for the partition. The top's own netlist is not run through the reset
simulation.
