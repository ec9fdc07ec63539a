.. ============================================================================
.. 019_rounding_eco.rst  Release 1.5 rounding ECO on release 1.4's layouts
.. ============================================================================

=====================================================
Run 019: rounding ECO on release 1.4's routed layouts
=====================================================

1. Change and method
====================

Release 1.5 rounds halves to even in the round stage of every stripe
pipeline (interface specification, section 3.4). The change was made as a
functional ECO on release 1.4's routed databases, as the ECO plan
(*muskrat-lbp release 1.5: rounding ECO on release 1.4*) sets out: the
patched RTL was synthesized with the base's settings, the new cone of
``u_round.result[0]`` was copied into the routed partition, and the top kept
its routed database. The runs below were made in the working build, whose
base databases equal release 1.4's (``make base-unchanged``), at 4 threads.

2. ECO stage
============

``make route-stripe-eco`` ran ``flow/eco/cone.py`` and ``flow/eco/eco.tcl``
in 9 s of wall time. Its report (``eco.rpt``) gives:

::

    start: 52796 cells
    old cones: 78 cells
    removed: 7 cells, 7 nets
    leaf: _17782_/A moved from u_adder.sum_shift\[0\] to eco_leaf_net_0
    new cones: 117 cells, 117 nets, 4 leaf buffers
    fill removed: 303 cells within 40 um in x and y of (1112.16, 376.11)
    rerouted: 162 nets
    antenna diodes: 0
    router rule violations: 0

Shift register bit 0 already drove eight loads, so the load nearest
``result[0]`` moved behind a new buffer, which also takes the cone's six
loads; bits 1 to 3 each got a buffer for the cone's loads. The new cells'
origins lie within 39.8 um in x and 39.7 um in y of the window's centre. The
ECO partition's abstract equals release 1.4's byte for byte (``cmp`` in
``views-stripe-eco``).

The sign-off ``frozen`` check counts the changes against release 1.4's
routed DEF. A comparison of the two DEFs by net, made for this record,
splits the rerouted nets by cause.

==========================================  =======
Figure                                      Count
==========================================  =======
cells added (117 cone, 4 leaf buffers)      121
cells removed (old cone)                    7
cells moved or resized                      0
nets rerouted                               219
  new nets                                  121
  removed nets                              7
  other nets that the stage touched         41
  nets that the router alone moved          50
  of these, clock nets                      5
==========================================  =======

The five clock nets belong to the gated clocks of the adder tree's last two
stages (``u_adder.u_gate_2`` and ``u_gate_3``): one branch net
(``clknet_2_1__f__00024_``) and four leaf nets. The ``frozen`` check's clock tree (cells, places and sinks), the
sign-off clock check and the compliance report hold them.

3. Partition sign-off
=====================

``signoff run signoff/stripe_pipeline_eco.toml -j 4 --record`` read the ECO
layout, the patched RTL, model and testbench, and the release 1.5 views:

::

    PASS  frozen       9 of 9 items passed, 112 s
    PASS  bench        15 of 15 items passed, 1011 s
    PASS  coverage     3 of 3 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1074 s
    PASS  gatesim      24 of 24 items passed, 1153 s
    PASS  rtl          6 of 6 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1256 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS stripe_pipeline_eco: 30 passed; not applicable: macros, levels, faults, record

The goals check gave 121 cells added (at most 125), 7 removed (at most 8), 0
moved, 0 resized and 219 nets rerouted (at most 250). The mutant check drew
its 30 and 20 mutants from the patched RTL: 29 of 30 and 19 of 20 caught.
Mutant 7, which holds the tie flag's shift test at 1, is caught by the
``config_packets`` run, whose first part is the rounding case set. The
survivors are 18 and 100 of ``window_builder``, which the patches do not
touch and which ``make formal-mutants`` proves to change no port, as in
release 1.4. Coverage reached 100% of 552 lines and 242 of 243 branches.

An earlier whole run, on a copy of the testbench that still bound the
grant-wait checker into the design, failed its design check with
``bench/inside: ... bind lbp_round_robin``. The checker then left the
sign-off bench's file lists (``tb/runs.md``, section "Grant turns at bank 2
(mutant 24)").

The project's own scripts on the ECO layout (``make checks-stripe-eco``):
compliance 5 passed and 0 violations, targets 14 passed (electromigration
30.1% of the limit, clock slew 0.176 ns), scan shift 8 of 8 chains, and the
four-state reset of the netlist passed. ``make equiv-stripe-eco`` proved the
ECO netlist equal to the patched RTL in 7 s. ``make paths-stripe-eco``
gives the paths into ``result[0]`` on the sign-off parasitics: setup +1.386
ns at the slow corner (from ``u_adder.sum_shift[2]`` through a leaf buffer
and 11 cone cells), hold +0.407 ns at the fast corner (from
``u_adder.level_3[0][24]``).

4. Top
======

The top's whole run in the working build was stopped after 77 minutes,
with its ``rtl`` check alone taking 4,639 s while the partition's run and
CI shared the machine. Before it stopped it had passed lock, rebuilt,
design, size, equiv, structure, crossings, bench, antenna, placement, grid,
routing, power, parasitics, electrical, slack, corners, macros, ir,
exceptions, constrained, clocks, sdc, coverage and rtl. Its ``lvs`` check
stopped with ``inside/stripe_pipeline: nothing shows that this macro is
clean``, since the partition's ECO run had not yet ended, and its
``frozen`` check with ``frozen.start is the final layout itself``: the top's
routed DEF does not change, and the check refuses a start DEF equal to the
final one. The top's ``[frozen]`` start became the base's routed netlist,
which keeps ports, netlist and clock tree (3 of 3 passed, 0 cells added,
removed and resized), and ``make base-unchanged`` holds the DEF itself. A
run of the checks that give the recorded figures then wrote them with
``--record``:

::

    PASS  frozen       3 of 3 items passed, 46 s
    PASS  bench        15 of 15 items passed, 319 s
    PASS  power        3 of 3 items passed, 356 s
    PASS  slack        45 of 45 items passed, 368 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 5.8643e+06 (at most 5.5e+06) [open: ...]

The top's own scripts on the ECO layouts: compliance 5 passed with 0
violations, scan shift of all 8 chains and the four-state reset with the
ECO partition's netlist in its four instances, and 16 of 17 targets; the
electromigration target found no sign-off report of the stopped run, and
is left to the clean run. ``make flat-timing-eco`` passed 17 of 17 with
setup +0.268 ns and hold +0.048 ns, as in release 1.4.

5. Before and after
===================

The figures below are the sign-off command's and the flat timing check's,
before the ECO (run record 018) and after it (this record's runs).

==========================================  ============  ============
Figure                                      Release 1.4   ECO
==========================================  ============  ============
partition setup, slow corner (ns)           +0.578        +0.578
partition hold, fast corner (ns)            +0.108        +0.108
partition cell area (um2)                   425,321       426,380
partition wire length (um)                  990,880       1,001,480
partition power, typical corner (mW)        23.9          24.0
top setup, slow corner (ns)                 +0.560        +0.560
top hold, fast corner (ns)                  +0.067        +0.067
top power, typical corner (mW)              165.4         165.6
flat timing setup (ns)                      +0.268        +0.268
flat timing hold (ns)                       +0.048        +0.048
==========================================  ============  ============

The worst paths of both levels lie outside the round stage, so neither
level's worst slack moved; the new paths have setup +1.386 ns and hold
+0.407 ns.

6. Not run
==========

The ECO stage was not run with an antenna diode forced onto a new net
(design review, ECO-1); the trial needed none. The top's mutant, gatesim,
DRC, LVS and levels checks on the ECO layout were left to the clean-checkout
run of run record 020, as was the top's electromigration target. Results at
negative sums show at the ports only as 0, in both releases, so ties of
negative sums are checked against the model's rounding and the testbench's
own rule, not at the ports.
