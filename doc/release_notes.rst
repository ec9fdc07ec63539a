.. ============================================================================
.. release_notes.rst  Release notes of the line-buffer pool
.. ============================================================================

==============================================
muskrat-lbp line-buffer pool: release notes
==============================================

1. Release 1.6
==============

Release 1.6 is the commit that adds this section. Its layout, views and
figures come from one ``make signoff`` on a clean checkout of commit
``3c22849`` with an empty build folder (run record 022). The commits
after ``3c22849`` change only documents, run records, pictures and
sign-off excerpts of that run, and the files that ``make release`` writes
from it.

Release 1.6 clamps every filtered pixel to 1 to 4094, because the
tone-mapping block reserves codes 0 and 4095 as line markers (interface
specification, section 3.4). Only bit 0 of the result changes, where the
clamped result is 0 or 4095, at every shift. The release is made in two
steps, as *muskrat-lbp release 1.6: spare cells and a metal-only ECO* sets
out, reviewed as SP-1 to SP-7:

* New bases of both levels with spare cells, laid out from release 1.5's
  sources on release 1.4's floorplans (``stripe_pipeline_spare``,
  ``lbp_top_spare``). Clusters of 16 gates, a scan register and a diode
  with their ties stand on a grid over each core and in rings round the
  units that hold control state: 782 cells (2.10% of the cell area) in the
  partition and 1,541 (2.07%) at the top. The spare registers are in the
  scan chains.
* The marker change as a metal-only ECO on the partition's spare base
  (``stripe_pipeline_meco``). Synthesis maps the new cone onto the spare
  types alone, and ``flow/meco/meco.tcl`` takes the ten nearest free spares
  (17 to 53 um from the changed registers), rewires them, destroys and
  reroutes the 28 touched nets and checks antennas. No cell is added,
  removed, moved or resized, no clock wire changes, and the abstract equals
  the spare base's, so the top keeps the spare base's routed database and
  takes the partition's new GDS and timing views (``lbp_top_meco``).
* The RTL, model and testbench changes are patches in ``eco/`` that stack
  on release 1.5's (``make meco-sources``). The testbench adds
  ``+test=markers``, which release 1.5's RTL fails (``make markers-bad``),
  and review part 12, which makes top mutant 24 visible at the ports.

The release is **not signed off on the specification's outline**, which it
does not change. Both partition configurations give SIGNOFF PASS. Both top
configurations give SIGNOFF OPEN, on the die-area goal alone. Under the
release bars the ECO partition gives SIGNOFF PASS and the ECO top SIGNOFF
FAIL on that goal alone (section 4).

2. Earlier releases
===================

Release 1.5 (commit ``07d1146``) came from one ``make signoff`` on a clean
checkout of commit ``0c9bfa3`` (run record 020). It rounded halves to even
in every stripe pipeline, made as a functional ECO on release 1.4's routed
databases (*muskrat-lbp release 1.5: rounding ECO on release 1.4*, ECO-1 to
ECO-6): 121 cells added in free sites, 7 removed, 219 nets rerouted. Its
partition gave SIGNOFF PASS and its top SIGNOFF OPEN on the die-area goal.
It is built by ``make eco`` from this commit.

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
integration notes*, section 2. In release 1.6 the partition's set comes from
its metal-only ECO build and the top's from its spare base's unchanged
database with the ECO partition's GDS and views. The text views, constraints, compliance reports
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
runs are steps 4 and 8 of ``make signoff`` in run record 022, without
``--record``, whose record check compared the figures with
``runs/signoff.csv``. The release runs applied the command's release bars
(``--release``) to the ECO configurations of the same build, in the clean
checkout; their excerpts are in ``runs/excerpts/``.

=====================  ======================================  ======================================
Configuration          Whole run (``make signoff``)            Release bars (``--release``)
=====================  ======================================  ======================================
stripe_pipeline_spare  SIGNOFF PASS, 29 passed                 not run
stripe_pipeline_meco   SIGNOFF PASS, 31 passed                 SIGNOFF PASS, 31 passed
lbp_top_spare          SIGNOFF OPEN, 30 passed, open: goals    not run
lbp_top_meco           SIGNOFF OPEN, 32 passed, open: goals    SIGNOFF FAIL, 32 passed, failed: goals
=====================  ======================================  ======================================

Every run compared the lock and passed it, and every whole run passed its
record check. The partition's ``frozen`` check kept base layers, ports,
pins, pin order, outline and clock tree, with 0 cells added, removed, moved
and resized and 28 nets rerouted. The top's kept ports, netlist and clock
tree against the spare base's routed netlist.

=============================  ===============  ================
Figure                         stripe_pipeline  lbp_top
=============================  ===============  ================
Setup slack, slow corner (ns)  +0.492           +0.251
Hold slack, fast corner (ns)   +0.114           +0.066
Die area (um2)                 632,761          5,864,329
Power, typical corner (mW)     24.3             165.4
Latency (cycles)               12               12
Pixels per cycle               3.987            3.987
=============================  ===============  ================

5. Closed
=========

* Release 1.6's change: the interface specification's rule and sixteen
  cases, the spare-cell plan and its review (SP-1 to SP-7), the patches of
  ``eco/`` and the directed marker run, which release 1.5's RTL fails. The
  twelve runs pass at both levels on the patched RTL against the patched
  model. The mutant checks catch 29 of 30 at both levels, and every
  survivor (18 and 100 in the partition, 7 at the top) is proved to change
  no port. Coverage is 100% of lines at both levels.
* Both spare bases, their spare check (complete clusters, unused spares
  tied, spare registers in the chains) and their sign-off.
* The metal-only ECO, its equivalence with the patched RTL (``equiv`` and
  ``rtl``), the check that no used spare keeps a tie, with its failing copy,
  its views, whose abstract equals the spare base's, and its goals at both
  levels. A trial with a spare diode forced onto a new net routed clean.
* Review part 12 catches top mutant 24 at the ports.
* Equivalence, scan shift of all eight chains, four-state reset, compliance
  with 0 violations and the target checks on both bases and the ECO
  layouts, and flat timing of the top with each partition in all four
  instances.
* Release 1.4's databases and release 1.5's ECO rebuilt from the same
  commit, with release 1.4's routed DEFs repeated.
* ``make signoff`` from a clean checkout in one invocation (1 h 47 min 33 s of
  wall time, run record 022), and CI on a fresh clone (18 min 19 s on ``63794e9``).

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
                                       route (run records 007, 015 and 017). The item stands under every
                                       top configuration.
top utilization                        49.75% of the top's free area against 62% (47.95% before the spare
                                       cells), for the same cause.
top frozen check                       the sign-off ``frozen`` check refuses a start DEF equal to the
                                       final one (retried for this release). The top's ECO configuration
                                       compares its routed netlist, and ``make top-meco-unchanged`` shows
                                       that both top runs read the same routed DEF.
top timing on the spare base           setup slack fell from +0.560 to +0.251 ns, on a read crossbar path;
                                       hold went from +0.067 to +0.066 ns on the banks' write data. The
                                       clock insertion fell to 1.267 to 2.273 ns, and flat timing gives
                                       setup +0.161 ns and hold +0.051 ns.
used spare registers                   no ECO of this release takes one, so the plan's rules for their
                                       reset and scan pins are not exercised.
placement bands                        the plan's bands that hold each tier's cells at its height are off
                                       in the layout in use (run record 017).
=====================================  ====================================================================

7. Rebuilding the release
=========================

On a machine with the tools of ``tools/README.rst``, the kit in
``$PDK_ROOT`` and the sign-off command, ``make signoff`` on a clean checkout
builds release 1.4's bases and release 1.5's ECO, both spare bases and the
metal-only ECO, runs the sign-off command on the four release 1.6
configurations and the project's own scripts, and ends with ``make
release``. It fails if any step fails. The figures that it gives are those
of ``README.md`` and of run record 022. Release 1.4's databases are built
by ``make final-stripe views-stripe final-top`` and release 1.5's by ``make
eco`` from the same commit, and signed off by their configurations in
``signoff/``. Release 1.5 is also rebuilt from its commit ``07d1146`` the
way run record 020 gives, release 1.4 from ``ebd6641``, release 1.3 from
``4fc8be7`` and release 1.2 from ``5c98a19``.
