.. ============================================================================
.. release_notes.rst  Release notes of the line-buffer pool
.. ============================================================================

==============================================
muskrat-lbp line-buffer pool: release notes
==============================================

1. Release 1.5
==============

Release 1.5 is the commit that adds this section. Its layout, views and
figures come from one ``make signoff`` on a clean checkout of commit
``0c9bfa3`` with an empty build folder (run record 020). The commits
after ``0c9bfa3`` change only documents, run records, pictures and
sign-off excerpts of that run, the files that ``make release`` writes from
it, and the datasheet script's choice of the DEF that names an ECO run
(run record 020, section 3).

Release 1.5 is the block's first change after release, made as a
functional ECO on release 1.4's routed databases (*muskrat-lbp release 1.5:
rounding ECO on release 1.4*, reviewed as ECO-1 to ECO-6): the round stage
of every stripe pipeline rounds halves to even above shift 0, where release
1.4 rounds them up (interface specification, section 3.4). Release 1.4's
RTL, model and scripts are unchanged, and ``make`` still builds its
databases, whose routed DEFs the release run showed equal to release 1.4's.

* The RTL, model and testbench changes are the patches of ``eco/``, applied
  to a copy by ``make eco-sources``. The testbench adds ``+test=rounding``,
  which release 1.4's RTL fails (``make rounding-bad``), and review part 11
  with a grant-wait check of the arbiters outside the sign-off bench (``make
  grant-wait``).
* The ECO stage (``flow/eco/``) copies the fan-in cone of
  ``u_round.result[0]`` from the resynthesized netlist into the routed
  partition: 121 cells added in free sites, 7 removed, no start cell moved
  or resized, 219 nets rerouted, 0 router violations. The partition's
  abstract equals release 1.4's byte for byte, so the top keeps its routed
  database and takes the partition's new GDS and timing views.
* Each level has a sign-off configuration of its own for the ECO
  (``signoff/stripe_pipeline_eco.toml``, ``signoff/lbp_top_eco.toml``), with
  the same limits, a ``[frozen]`` table and its own goals.

The release is **not signed off on the specification's outline**, which the
ECO does not change. The partition's ECO configuration gives SIGNOFF PASS.
The top's ECO configuration gives SIGNOFF OPEN, on its die-area goal alone. Under the release bars
the partition gives SIGNOFF PASS and the top SIGNOFF FAIL on that goal alone
(section 4).

2. Release 1.4
==============

Release 1.4 (commit ``ebd6641``) came from one ``make signoff`` on a clean
checkout of commit ``c97de49`` (run record 018). It was the fifth attempt at
the die-area goal, and the third approach: each bank tier's arbiters,
address and write selects and read select pipeline moved from the central
allocator and crossbars into a unit of its own (``lbp_bank_tier``, plan
section 8), reviewed on the plan before the RTL (design review DR-29 to
DR-35). The die shrank from 6,188,026 to 5,864,329 um2 with a 490 um
spine, and the partition was re-hardened at 1,268.16 um x 498.96 um. Its
partition gave SIGNOFF PASS and its top SIGNOFF OPEN on the die-area goal.

Release 1.3 (commit ``4fc8be7``) came from the same command on commit
``cd980b5`` (run record 016), with the design of release 1.2 (commit
``5c98a19``, run record 014); release 1.1 (commit ``57badbb``) on commit
``6d1597a`` (run record 012), and release 1.0 (commit ``d0cbf88``) on commit
``d52bb41`` (run record 010).

3. Contents
===========

The hand-off set of each level is written by ``make release`` into
``build/release/<level>/`` and described in *muskrat-lbp line-buffer pool:
integration notes*, section 2. In release 1.5 the partition's set comes from
its ECO build and the top's from its unchanged database with the ECO
partition's GDS and views. The text views, constraints, compliance reports
and manifests are committed in ``release/``:

============================================  ==================================================
Files                                         Content
============================================  ==================================================
``release/<level>/<level>.lef``               abstract; the top's leaves the chip's reserved
                                              Metal5 tracks open
``release/<level>/<level>_<corner>.lib``      timing view at the slow, typical and fast corners,
                                              each written in a session of its own
``release/<level>/<level>_<mode>.sdc``        constraints of the func and shift modes
``release/<level>/compliance.txt``            product rule compliance of the routed database,
                                              0 violations
``release/<level>/MANIFEST``                  size and SHA-256 of every handed-off file, the
                                              sources' commit, the sign-off verdict and the
                                              tools' versions
============================================  ==================================================

The routed database, DEF, GDS, netlists with and without supplies and the
parasitics of each RC corner are listed in the manifests with their
checksums and are rebuilt by ``make signoff``; they are not committed. The
product rule script, its kit inputs and its use are described in
*muskrat-lbp line-buffer pool: product rules*. A rebuild of both levels at
two threads repeated every checksum of the set (run record 008).

4. Sign-off
===========

The sign-off command's verdicts on this release are given below. The whole
runs are steps 3 and 7 of ``make signoff`` in run record 020, without
``--record``, whose record check compared the figures with
``runs/signoff.csv``. The release runs applied the command's release bars
(``--release``) to the same build, in the clean checkout; their excerpts
are in ``runs/excerpts/``.

===================  ======================================  ======================================
Configuration        Whole run (``make signoff``)            Release bars (``--release``)
===================  ======================================  ======================================
stripe_pipeline_eco  SIGNOFF PASS, 31 passed                 SIGNOFF PASS, 31 passed
lbp_top_eco          SIGNOFF OPEN, 32 passed, open: goals    SIGNOFF FAIL, 32 passed, failed: goals
===================  ======================================  ======================================

All four runs compared the lock and passed it. The partition's and the
top's record checks passed with 17 of 17 and 18 of 18 figures within 2%.
Both ``frozen`` checks passed: the partition's with 121 cells added, 7
removed, none moved or resized and 219 nets rerouted, the top's with no
change to its ports, netlist and clock tree.

=============================  ===============  ================
Figure                         stripe_pipeline  lbp_top
=============================  ===============  ================
Setup slack, slow corner (ns)  +0.578           +0.560
Hold slack, fast corner (ns)   +0.108           +0.067
Die area (um2)                 632,761          5,864,329
Power, typical corner (mW)     24.0             165.6
Latency (cycles)               12               12
Pixels per cycle               3.987            3.987
=============================  ===============  ================

5. Closed
=========

* Release 1.5's change: the interface specification's rule, the ECO plan
  and its review (ECO-1 to ECO-6), the patches of ``eco/``, and the directed
  rounding run, which release 1.4's RTL fails. The testbench's twelve runs
  pass at both levels on the patched RTL against the patched model, and the
  mutant and coverage checks pass their bars on the patched RTL: 29 of 30
  mutants caught at the partition, whose survivors 18 and 100 are proved to
  change no port, and 28 of 30 at the top, whose survivor 7 is proved.
* The ECO stage on the routed partition, its equivalence with the patched
  RTL (``equiv`` and ``rtl``), and its views, whose abstract equals release
  1.4's. The ECO's goals are met at both levels.
* Both levels' base databases rebuilt from the frozen RTL and scripts, with
  routed DEFs equal to release 1.4's.
* Equivalence, scan shift of all eight chains, four-state reset,
  compliance with 0 violations and the target checks on the ECO layouts,
  and flat timing of the top with the ECO partition in all four instances.
* Review part 11 and the arbiters' grant-wait check, with its bad input.
* ``make signoff`` from a clean checkout in one invocation (1 h 12 min 20 s
  of wall time, run record 020), and CI on a fresh clone (16 min 31 s on
  ``0c9bfa3``).

6. Open
=======

Each item below is open in this release. Those that a check measures stand in
``signoff/pending`` with their figure, and are repeated in the integration
notes, section 12.

=====================================  ====================================================================
Item                                   State and cause
=====================================  ====================================================================
top die area                           5,864,329 um2 against the goal of 5,500,000 um2, as in release 1.4.
                                       Ten layouts at the goal over three approaches overflowed global
                                       route (run records 007, 015 and 017). The ECO keeps the top's
                                       database, so the item stands under both top configurations.
top utilization                        47.95% of the top's free area against 62%, for the same cause.
top mutant 24                          bit 19 of bank 2's even-cycle priority mask inverted where the
                                       search reads it. Review part 11 reaches it and the grant-wait
                                       check fails on it, but the sign-off bench may not bind a checker
                                       into the design, and the ports show no rule that it breaks.
top frozen check                       the sign-off ``frozen`` check refuses a start DEF equal to the
                                       final one, which the unchanged top is. The top's configuration
                                       compares its routed netlist, and ``make base-unchanged`` its routed
                                       DEF with release 1.4's by SHA-256.
ECO antenna path                       the ECO stage was not run with an antenna diode forced onto a new
                                       net (design review, ECO-1).
placement bands                        the plan's bands that hold each tier's cells at its height are off
                                       in the layout in use (run record 017).
clock spread at the top                insertion at the slow corner runs from 1.603 to 2.566 ns, 0.5 ns
                                       later than release 1.3's. Hold slack is +0.067 ns at sign-off and
                                       +0.048 ns in flat timing.
=====================================  ====================================================================

7. Rebuilding the release
=========================

On a machine with the tools of ``tools/README.rst``, the kit in
``$PDK_ROOT`` and the sign-off command, ``make signoff`` on a clean checkout
builds both levels' base databases, runs the ECO, runs the sign-off command
on both ECO configurations and the project's own scripts, and ends with
``make release``. It fails if any step fails. The figures that it gives are
those of ``README.md`` and of run record 020. Release 1.4's databases are
built by ``make final-stripe views-stripe final-top`` from the same commit,
and signed off by ``signoff/stripe_pipeline.toml`` and
``signoff/lbp_top.toml``. Release 1.4 is also rebuilt from its commit
``ebd6641`` the way run record 018 gives, release 1.3 from ``4fc8be7`` and
release 1.2 from ``5c98a19``.
