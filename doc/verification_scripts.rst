.. ============================================================================
.. verification_scripts.rst  Scan, reset, equivalence and arbiter checks
.. ============================================================================

=======================================================================================
muskrat-lbp line-buffer pool: scan shift, four-state reset and top equivalence checks
=======================================================================================

1. Design
=========

Two short simulations of the project's own cover what sign-off does not
simulate. The scan shift simulation pushes patterns through all eight chains
of each level's netlist. The reset simulation runs the top-level RTL and the
final netlists of both levels in four states from an unknown start and checks
that no control output is unknown once reset has been released. Both run in
the simulator whose command ``tools/sim.mk`` sets, with the kit's cell models
and its UDP file, the kit's SRAM model with ``FUNCTIONAL`` defined, and no
path delays or timing checks. The top's netlist is also proved equal to its
RTL (section 4). The checks are started by the make targets below.

==================  ===================================  ==============================================
Make target         Script                               Log
==================  ===================================  ==============================================
scan-shift-stripe   ``tests/scan/run_scan_shift.sh``     ``build/scan_shift/stripe_pipeline/sim.log``
scan-shift-top      ``tests/scan/run_scan_shift.sh``     ``build/scan_shift/lbp_top/sim.log``
scan-shift-bad      ``tests/scan/scan_shift_bad.sh``     ``build/scan_shift/bad/*.log``
reset-x-rtl         ``tests/reset/run_reset_x.sh``       ``build/reset_x/rtl/sim.log``
reset-x-netlist     ``tests/reset/run_reset_x.sh``       ``build/reset_x/netlist/sim.log`` and
                                                         ``build/reset_x/top-netlist/sim.log``
reset-x-bad         ``tests/reset/reset_x_bad.sh``       ``build/reset_x/bad/*.log``
equiv-top           ``tools/equiv.sh``                   ``build/equiv/lbp_top/run.log``
equiv-top-bad       ``tests/equiv_top_bad.sh``           ``build/equiv/bad/*.log``
grant-wait          ``tests/arbiter/run_grant_wait.sh``  ``build/grant_wait/*.log``
grant-wait-bad      ``tests/arbiter/grant_wait_bad.sh``  ``build/grant_wait_bad/run/*.log``
short-line-bad      ``tests/eco/short_line_bad.sh``      ``build/short_line_bad/*/sim.log``
formal-mutants      ``tests/formal/prove_mutants.sh``    ``build/formal/*.log``
spares-stripe       ``flow/checks/spares.tcl``           ``build/stripe_pipeline/checks/spares.rpt``
spares-top          ``flow/checks/spares.tcl``           ``build/lbp_top/checks/spares.rpt``
==================  ===================================  ==============================================

The targets do not build their inputs, apart from ``short-line-bad`` and
``formal-mutants``, which write the patched sources first. ``make sources``
writes the RTL that ``reset-x-rtl`` and ``grant-wait`` read, ``make
final-stripe`` the partition netlist, ``make place-top`` the top's chain
list and ``make final-top`` the top's routed netlist. The scan and reset
scripts end with a line of the form ``N passed, N failed``, the others with
their verdict, and every script exits with 1 on any failure.
A missing or empty input, a chain list line that does not parse, a simulator
exit other than 0, a missing pass line in the log or a run past the time
limit (3,600 s for scan, 600 s for reset, 300 s for each short-line run) is
a failure.

``make checks-stripe`` and ``make checks-top`` run the floorplan check, the
compliance report, the scan shift simulation, the netlist reset run and the
spare-cell check on one level's layout. ``make formal-mutants`` proves on the
patched RTL in ``build/src/rtl`` that the surviving mutants change no port.

The checks of the release 1.5 and 1.6 ECOs below are not in the Makefile,
CI or ``make signoff``. They run at commit 27e496d (sections 6, 7, 9 and 10).

========================  ===================================  ================================================
Make target               Script                               Log
========================  ===================================  ================================================
rounding-bad              ``tests/eco/rounding_bad.sh``        ``build/rounding_bad/*/sim.log``
markers-bad               ``tests/eco/markers_bad.sh``         ``build/markers_bad/*/sim.log``
spares-stripe-meco        ``flow/checks/spares.tcl``           ``build/stripe_pipeline_meco/checks/spares.rpt``
spares-bad                ``tests/spares/tied_bad.sh``         ``build/spares_bad/*.rpt``
top-meco-unchanged        ``flow/checks/same_def.py``          printed
top-meco-unchanged-bad    ``flow/checks/same_def.py``          ``build/lbp_top_meco/same_def_bad.log``
========================  ===================================  ================================================

2. Scan shift simulation
========================

2.1 Inputs
----------

The inputs of each level are given below. At the top, chain ``c`` runs
through the top's own segment and then through chain ``c`` of ``u_stripe0``
to ``u_stripe3``, so its length is the top segment plus four times the
partition chain. The top's segment of chain ``c`` ends on its register
``scan_entry[c]``, which drives ``u_stripe0`` ``scan_in[c]`` (interface
specification, section 7), and the chain list names that register last in
the segment. The top is simulated with the partition's final netlist in each
of its four instances. The chain list comes from placement, where the chains
are stitched, and the routed netlist keeps its instance names.

===============  =================================================  ===============================================
Level            Netlist                                            Chain list
===============  =================================================  ===============================================
stripe_pipeline  ``build/stripe_pipeline/final/stripe_pipeline.v``  ``build/stripe_pipeline/place/scan_chains.txt``
lbp_top          ``build/lbp_top/final/lbp_top.v`` and the          ``build/lbp_top/place/scan_chains.txt`` and the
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

The figures below come from ``make scan-shift-stripe scan-shift-top`` on the
partition's routed netlist (3,668 scan flip-flops) and the top's routed
netlist from the final stage (4,671 scan flip-flops of its own, 19,343 with
the four partitions), with the chain lists of their placements. Every chain
passed on both levels.

=====  =========  =======  ========  ===========  =====  =======  ========
Chain  Partition  Samples  Readings  Top segment  Top    Samples  Readings
=====  =========  =======  ========  ===========  =====  =======  ========
0      458        1,839    1,832     583          2,415  9,687    9,660
1      459        1,838    1,836     584          2,420  9,682    9,680
2      458        1,839    1,832     584          2,416  9,686    9,664
3      459        1,838    1,836     584          2,420  9,682    9,680
4      458        1,839    1,832     584          2,416  9,686    9,664
5      459        1,838    1,836     584          2,420  9,682    9,680
6      458        1,839    1,832     584          2,416  9,686    9,664
7      459        1,838    1,836     584          2,420  9,682    9,680
=====  =========  =======  ========  ===========  =====  =======  ========

The lengths are in flops, and each top segment includes its
``scan_entry[c]``. Samples counts the ``scan_out`` samples checked and
readings the flop readings checked. None was wrong, and every measured
length equalled the list's. The run lengths are given below.

===============  ============  ==========================
Level            Shift cycles  Simulation time, 2 threads
===============  ============  ==========================
stripe_pipeline  2,297         1.1 s
lbp_top          12,102        16.1 s
===============  ============  ==========================

2.5 Bad inputs
--------------

``tests/scan/scan_shift_bad.sh`` first runs the unedited partition netlist,
which must pass, and then two edited copies in ``build/scan_shift/bad``.
It then runs the unedited top netlist, which must pass, and two copies that
break the end of the top's segment of chain 3 at its entry register. Each
copy must fail in the way given below, and all four did in the last run.

=================  ===============================================  ==================================================
Case               Edit                                             Result
=================  ===============================================  ==================================================
moved_scd          partition netlist copy: ``SCD`` of chain 3       chain 3 arrives after 458 shifts against 459,
                   position 200 taken from position 198 instead     704 of 1,838 output bits and 403 of 1,836 flop
                   of 199                                           readings wrong, the other chains pass
swapped            partition chain list copy: chain 3 positions     2 of 1,836 flop readings wrong, length and output
                   200 and 201 exchanged                            bits right
top_entry_moved    top netlist copy: ``SCD`` of ``scan_entry[3]``   chain 3 arrives after 2,419 shifts against
                   taken from top position 581 instead of 582       2,420, 3,652 of 9,682 output bits and 2,769 of
                                                                    9,680 flop readings wrong
top_entry_swapped  top chain list copy: ``scan_entry[3]`` and       4 of 9,680 flop readings wrong, length and output
                   top position 582 exchanged                       bits right
=================  ===============================================  ==================================================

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
run drives the partition's ``rst_n`` directly. The top-netlist run takes the
top's routed netlist with the partition's final netlist in its four
instances, and its outputs are those of the RTL run.

===========  ==================================================  ===============================================
Run          Design                                              Control outputs
===========  ==================================================  ===============================================
rtl          ``lbp_top`` RTL                                     ``in<s>_ready``, ``out<s>_valid``,
                                                                 ``config_error[3:0]`` (12 bits)
netlist      ``build/stripe_pipeline/final/stripe_pipeline.v``   ``beat_credit``, ``beat_backlog``,
                                                                 ``acc_valid[4:0]``, ``claim_valid``,
                                                                 ``release_valid``, ``out_valid``,
                                                                 ``config_error`` (11 bits)
top-netlist  ``build/lbp_top/final/lbp_top.v`` and the           as rtl (12 bits)
             partition netlist
===========  ==================================================  ===============================================

3.3 Pass criterion
------------------

Every control output is sampled at the falling edge after each rising edge
from the second to the 51st after ``rst_n`` rises, 50 samples each. The run
passes when every sample is 0 or 1, no assertion of the design fails after
the release, and at least one control output was unknown before reset, which
shows that the run started from an unknown state.

3.4 Results
-----------

The last run of ``make reset-x-rtl reset-x-netlist`` on the routed netlists
of both levels gave the figures below. All three runs passed.

===========  ====================  =======================  =======  =======  =====
Run          Unknown before reset  Unknown at end of reset  Samples  Unknown  Time
===========  ====================  =======================  =======  =======  =====
rtl          12 of 12              0 of 12                  600      0        1.2 s
netlist      11 of 11              0 of 11                  550      0        0.3 s
top-netlist  12 of 12              0 of 12                  600      0        1.3 s
===========  ====================  =======================  =======  =======  =====

In every run each control output was known from the first rising edge after
the release.

3.5 Bad inputs
--------------

``tests/reset/reset_x_bad.sh`` runs each unedited input, which must pass,
and then a copy without the reset of one register, which must fail. The
partition's copies lose the reset of the sticky ``config_error`` register
and must fail with ``config_error`` unknown at the second edge. The top's
copy loses the reset of the three flip-flops of the credit counter of
``u_decoder0`` and must fail with ``in0_ready`` unknown. One of those flops
alone is not enough, because the counter's other bits decide the credit
check. All three copies failed as expected in the last run.

===========  ==============================================  =============================================
Case         Edit                                            Result
===========  ==============================================  =============================================
rtl          RTL copy in ``build/reset_x/bad/rtl_copy``:     ``config_error[0]`` to ``[3]`` unknown at
             the reset assignment of ``config_error`` in     every edge, 200 of 600 samples unknown
             ``stripe_config`` deleted
netlist      partition netlist copy: ``RESET_B`` of          ``config_error`` unknown at every edge,
             ``u_config.config_error`` tied to 1              50 of 550 samples unknown
top_netlist  top netlist copy: ``RESET_B`` of                ``in0_ready`` unknown from the third edge on,
             ``u_decoder0.credits[2:0]`` tied to 1            49 of 600 samples unknown
===========  ==============================================  =============================================

4. Equivalence of the top
=========================

``make equiv-top`` proves the top's last netlist
(``build/lbp_top/final/lbp_top.v``, the route stage's netlist that the final
stage copies) equal to the top's RTL, with the equivalence tool and options
of ``tools/equiv.sh``. The reference is written from the file list of the
top's design description. The 20 banks are compared at their pins, through
the SRAM's Liberty, and ``u_stripe0`` to ``u_stripe3`` are black boxes in
both designs, because the partition is proved on its own by ``make
equiv-stripe``. ``scan_en`` and ``test_mode`` are held low, so the proof
covers the functional mode. ``scan_out`` stays in the proof, since it comes
from ``u_stripe3`` in both designs, and ``scan_in[c]`` reaches ``u_stripe0``
through ``scan_entry[c]`` in both. The synthesis stages of the top serve as
hints. Registers need not pair one to one, and the netlist must act, from
every start, as the RTL does from some start.

The make target fails unless the proof ends equivalent. A difference, a
proof that does not finish within its budget (3,600 s by default, set by
``EQUIV_BUDGET_S``), a refused input or a tool that does not run each end
the script with exit 1 and a line naming the outcome. The work folder is
``build/equiv/lbp_top``.

``tests/equiv_top_bad.sh`` (``make equiv-top-bad``) proves the unedited
netlist, which must pass, and then two bad inputs, which must fail with the
outcome given below. Their recipes are in ``tests/cases/equiv_top_bad/``.

============  ==============================================  ==========================
Case          Input                                           Expected outcome
============  ==============================================  ==========================
gate_changed  netlist copy with its first ``sg13g2_nand2_1``  not equivalent
              turned into a ``sg13g2_nor2_1``
no_answer     unedited netlist with a proof budget of 1 s     no answer within the
                                                              budget
============  ==============================================  ==========================

The last run of ``make equiv-top``, step 8 of the clean-checkout ``make
signoff`` in run record 014, on the route stage's netlist
(``build/lbp_top/final/lbp_top.v``) ended equivalent. It compared 24 black
boxes at their pins (20 banks, 4 partitions), left out the 121,584 fill
cells, which have no pins, and set aside the 23 antenna diodes, which only
load a net. On the layouts of releases 1.1 and 1.0 the same run had left out
121,489 and 121,219 fill cells and set aside 36 and 2,038 diodes.
In the bad-input run the unedited netlist passed again, gate_changed was
found not equivalent and no_answer ended without an answer, so the script
failed both, as it should (1 min 36 s for the three proofs).

5. Grant-wait check of the arbiters
===================================

The interface specification, section 5.4, bounds the wait at a shared bank:
while an access waits, no other requester of its bank and slot parity is
granted twice. ``tb/lbp_grant_wait_check.sv`` checks that bound in each of
the 41 round-robin arbiters, to which it is bound by module name: the 40
bank arbiters of the tiers (one for each slot parity of each bank) and the
claim arbiter of ``lbp_bank_allocator``. It also checks that every grant
names exactly one requester that asks. The sign-off bench may not bind into the design, so
``run_grant_wait.sh`` builds the testbench with the checker in the
simulator of this document and runs the twelve runs of the design
description on the top's RTL. The checker is added ahead of the bench file
``lbp_tb.sv`` that the description names, from the same folder, and the
script fails if the description names none. A run passes when the
simulator exits 0, the bench prints ``BENCH PASS`` and the checker prints
nothing.

``grant_wait_bad.sh`` inverts bit 19 of every arbiter's priority mask where
the search reads it, in a copy of the description's RTL files under their
own paths, as top mutant 24 does at one
arbiter, and runs review part 11 on it. It passes only when the check fails
with ``granted twice while requester 19 waits``. On the RTL of the RTL
freeze all twelve runs pass in 32 s, and the bad input fails in part 11 at
bank 2 of ``u_tier0``, where requesters 9, 15 and 5 are each granted twice
while requester 19 waits. On release 1.7's patched RTL the twelve runs pass
with the checker in 35 s, and the bad input fails in part 11 with requester
15 granted twice while requester 19 waits (run record 023, section 7).

6. Rounding run on release 1.4's RTL
====================================

This check of release 1.5 runs at commit 27e496d.
``rounding_bad.sh`` runs ``+test=rounding`` of the release 1.5 testbench and
model (the patched copy that ``make eco-sources`` writes) twice: on the
patched RTL, which must pass, and on the RTL of ``rtl/``, which rounds halves
up and must fail. The bench ends a failed run with ``BENCH FAIL`` and the
simulator can still exit 0, so the script reads the bench's own lines. On
release 1.4's RTL the run fails at its first tie:

::

    CHECK FAIL cycle 222: stripe 0 frame 2 line 2 column 5: output pixel 001 sync 0000, expected pixel 000 sync 0000
    CHECK FAIL cycle 222: stripe 0: rounding case 33 output 1, expected 0

7. Marker run on release 1.5's RTL
==================================

This check of release 1.6 runs at commit 27e496d.
``markers_bad.sh`` runs ``+test=markers`` of the release 1.6 testbench and
model (the copy that ``make meco-sources`` writes) on release 1.6's RTL,
which must pass, and on release 1.5's patched RTL (``make eco-sources``),
which clamps to 0 and 4095 and must fail. It reads the bench's own lines, as
the rounding script does. The run also prints how many cases it reached in
each class of result, and the bench fails a run that misses a class. On
release 1.5's RTL the run fails with 3,422 failing checks, the first at the
first result of 0:

::

    markers_bad:   markers: shift 0: 3 below 0, 1 at 0, 1 at 1, 2 from 2 to 4093, 1 at 4094, 1 at 4095, 3 above 4095
    markers_bad: release 1.5's RTL fails +test=markers, 3422 failing checks, first lines:
    markers_bad:   CHECK FAIL cycle 121: stripe 1 frame 1 line 2 column 2: output pixel 000 sync 0101, expected pixel 001 sync 0101

8. Short-line run on release 1.6's RTL
======================================

``short_line_bad.sh`` (``make short-line-bad``) runs ``+test=short_line`` of
the testbench and model in ``build/src`` twice: on the RTL of ``build/src``,
which must pass all 24 cases, and on release 1.6's RTL, which holds the port
behind a short line as line K-2 and must fail. The target writes release
1.6's sources, without the short-line patches, to ``build/src_release_16``.
The script reads the bench's own lines, as the rounding script does, and
passes only if the new RTL prints ``short line: 24 cases, 0 failed`` and
release 1.6's RTL ends with failing checks. In the run of commit bf678a4 the
new RTL passed in 26,610 cycles, and release 1.6's RTL failed all 24 cases
with 48 failing checks and 6 held ports.

9. Spare-cell check
===================

``flow/checks/spares.tcl`` reads a routed DEF and the level's spare-cell
plan (``flow/spares/``) and fails on any of the items below. ``make
spares-stripe`` and ``make spares-top`` run it on each level's final DEF
(``build/<level>/final/<level>.def``) with no spare used, and draw the
clusters into ``build/<level>/final/<level>_spares.png``.

- A cluster ``spare_NN`` does not hold exactly the plan's cells by master.
- An unused spare gate or diode has an input that is not on a ``sg13g2_tielo``
  net, or an unused spare register a ``D`` not tied low or a ``RESET_B`` not
  tied high.
- A spare register's ``CLK`` is not on a clock net, its ``SCD`` or ``SCE`` is
  on a tie net, or its ``Q`` drives nothing (it is out of the chains).
- A used spare keeps an input on a tie net. A spare is used when its output
  drives a load other than a scan data input, directly or through the
  buffers and delay cells of the scan path, or, for a diode, when its pin
  left its tie net.
- The number of used spares differs from the one given: 0 for both levels'
  layouts, and for release 1.6's ECO layout the cone's gates plus the diodes
  that the ECO took.

``make spares-bad`` (``tests/spares/tied_bad.sh``, at commit 27e496d)
moves input ``A`` of the first spare that release 1.6's ECO took back to its
cluster's first tie net in a copy of the ECO's DEF. The check passes on the
ECO layout and fails on the copy:

::

    spares_bad: FAIL spare_29_nand3_0/A is still tied (sg13g2_tielo) while its output drives meco_01

10. The top's DEF in both release 1.6 runs
==========================================

This check of release 1.6 runs at commit 27e496d. The release 1.6 ECO
keeps the top's routed database, and the sign-off ``frozen`` check refuses
a start DEF equal to the final one. ``make top-meco-unchanged``
(``flow/checks/same_def.py``) reads the ``report.json`` of the spare top's
and the ECO top's sign-off runs, and passes only if both read
``build/lbp_top_spare/final/lbp_top.def`` with the SHA-256 that the file
has now. ``make top-meco-unchanged-bad`` gives it the partition's run, which
read no top DEF, and must see it fail with ``did not read``.

11. Limits
==========

Both simulations run without delays, so they show neither shift timing nor
hold, and the scan run checks no capture cycle.

The reset simulation covers one start (every state unknown), the minimum
reset length, idle inputs and 50 cycles. It does not cover a random start,
a reset in mid-traffic or inputs that are unknown after the release. The RTL
can hide an unknown where a condition reads one, so the netlist runs matter.

The grant-wait check runs on the RTL alone. A netlist has no arbiter module
to bind to, and the simulator then builds the bench without the check.

The spare-cell check reads connections, not timing or layout: a spare
moved by the legalizer or a tie net routed long passes it.

The top's equivalence proof covers the functional mode alone. It does not
look inside the partitions, whose proof is separate, nor at the banks'
contents, and it holds no timing. The scan path through the top's segment is
shown only by the scan shift simulation.
