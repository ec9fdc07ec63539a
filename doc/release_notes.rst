.. ============================================================================
.. release_notes.rst  Release notes of the line-buffer pool
.. ============================================================================

==============================================
muskrat-lbp line-buffer pool: release notes
==============================================

1. Release 1.4
==============

Release 1.4 is the commit that adds this section. Its layout, views and
figures come from one ``make signoff`` on a clean checkout of commit
``c97de49`` with an empty build folder (run record 018). The commits after
``c97de49`` change only documents, run records, the layout pictures and
sign-off excerpts of that run and the files that ``make release`` writes
from it (``release/`` and the tables of *muskrat-lbp line-buffer pool:
integration notes*).

Release 1.4 is the fifth attempt at the die-area goal, and the third
approach. Each bank tier's arbiters, address and write selects and read
select pipeline moved from the central allocator and crossbars into a unit
of its own (``lbp_bank_tier``, plan section 8), reviewed on the plan before
the RTL (design review DR-29 to DR-35). The block's ports behave as in
release 1.3 cycle for cycle. At the specification's outline the layouts
still overflowed global route far beyond what detailed routing clears (run
record 017), but without placement bands the new RTL routed clean with a
490 um spine, and the die shrinks from 6,188,026 to 5,864,329 um2:

* RTL frozen at ``2c5ea21``; the testbench's twelve runs, coverage and the
  mutant check pass; the proofs of ``make formal-mutants`` follow the new
  units; top mutant 24 survives and is listed.
* The partition is 1,268.16 um x 498.96 um (33 steps of the 15.12 um grid),
  which sets the die's height at 2,071.44 um.
* The top's die is 2,831.04 um x 2,071.44 um (1.37:1), with a 490 um spine.
* The route stage routes a clock trunk whose Metal5 took a track beside a
  reserved one again, with those tracks guarded, which kept compliance at 0
  violations.
* ``make cut-estimate`` prints the plan's estimate of the spine's wiring, and
  ``make trial-top`` rebuilds the eight trial layouts of run record 017.

The release is **not signed off on the specification's outline**. The
partition ``stripe_pipeline`` gives SIGNOFF PASS. The top ``lbp_top`` gives
SIGNOFF OPEN, because its die area misses the goal of the specification, and
every other check of the top passes. The sign-off command's release bars
give SIGNOFF PASS for the partition and SIGNOFF FAIL for the top, whose
only failed check is the same die-area goal, since the release bars allow no
open item (section 3).

Release 1.3 (commit ``4fc8be7``) came from the same command on commit
``cd980b5`` (run record 016), with the design of release 1.2 (commit
``5c98a19``, run record 014); release 1.1 (commit ``57badbb``) on commit
``6d1597a`` (run record 012), and release 1.0 (commit ``d0cbf88``) on commit
``d52bb41`` (run record 010).

2. Contents
===========

The hand-off set of each level is written by ``make release`` into
``build/release/<level>/`` and described in *muskrat-lbp line-buffer pool:
integration notes*, section 2. The text views, constraints, compliance
reports and manifests are committed in ``release/``:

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

3. Sign-off
===========

The sign-off command's verdicts on this release are given below. The whole
runs are steps 2 and 7 of ``make signoff`` in run record 018, without
``--record``, whose record check compared the figures with
``runs/signoff.csv``. The release runs applied the command's release bars
(``--release``) to the same build, in the clean checkout; their excerpts
are in ``runs/excerpts/``.

===============  ======================================  ======================================
Level            Whole run (``make signoff``)            Release bars (``--release``)
===============  ======================================  ======================================
stripe_pipeline  SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 30 passed
lbp_top          SIGNOFF OPEN, 31 passed, open: goals    SIGNOFF FAIL, 31 passed, failed: goals
===============  ======================================  ======================================

All four runs compared the lock and passed it. The partition's and the
top's record checks passed with 17 of 17 and 18 of 18 figures within 2%.

=============================  ===============  ================
Figure                         stripe_pipeline  lbp_top
=============================  ===============  ================
Setup slack, slow corner (ns)  +0.578           +0.560
Hold slack, fast corner (ns)   +0.108           +0.067
Die area (um2)                 632,761          5,864,329
Power, typical corner (mW)     23.9             165.4
Latency (cycles)               12               12
Pixels per cycle               3.987            3.987
=============================  ===============  ================

4. Closed
=========

* Specification, plan and design review: the review table holds DR-1 to
  DR-35, each with the test or run that covers it; DR-8 stays open with its
  figures, DR-23 to DR-28 record the review of run record 015's crossbar
  change, and DR-29 to DR-35 the review of the bank tiers.
* RTL of both levels at full size, frozen at ``2c5ea21`` with the bank
  tiers. The testbench's twelve runs pass at both levels, and every port's
  trace equals that of release 1.3's RTL cycle for cycle. The mutant and
  coverage checks pass their bars. Survivor 7 of the top and the
  partition's survivors are proved to change no port under the interface's
  input rules (``make formal-mutants``), and each proof fails on an edited
  copy of the RTL (``make formal-mutants-bad``); the proofs of release 1.2's
  top survivors 11 and 14 follow the tiers.
* Both levels placed, scan-stitched, clock-tree built with Metal4 and Metal5
  trunks at double spacing, routed with no router violation, streamed to GDS
  and signed off as given in section 3.
* Equivalence of both levels' last netlists with their RTL; scan shift of all
  eight chains at both levels; four-state reset of the RTL and both
  netlists; compliance with 0 violations, floorplan and target checks at both
  levels; flat timing of the top with the partitions expanded and every
  driver fully annotated from each corner's own extraction.
* The top's die from 6,188,026 to 5,864,329 um2 (run record 017).
* Hand-off set, committed views under the sign-off command's rebuilt check,
  integration notes and the product rule script's description.
* ``make signoff`` from a clean checkout in one invocation (1 h 17 min 15 s of wall
  time, run record 018), and CI on a fresh clone (21 min 30 s on ``c97de49``,
  16 min 2 s on the release commit ``ebd6641``).

5. Open
=======

Each item below is open in this release. Those that a check measures stand in
``signoff/pending`` with their figure, and are repeated in the integration
notes, section 12.

=====================================  ====================================================================
Item                                   State and cause
=====================================  ====================================================================
top die area                           5,864,329 um2 against the goal of 5,500,000 um2 (release 1.3:
                                       6,188,026). Three floorplans at the goal (run record 007), four
                                       layouts with a two-step read crossbar (run record 015) and three
                                       layouts with the bank tiers (run record 017) overflowed global
                                       route; the last gave 41,976 to 76,470 at the route stage's shares
                                       against 2,184 at the 490 um spine in use. At the goal the spine's
                                       north-south demand stayed at 104% to 116% of its room, since the
                                       tiers' own arbitration and select wiring stays in it.
top utilization                        47.95% of the top's free area against 62%, for the same cause.
top mutant 24                          bit 19 of bank 2's even-cycle priority mask inverted where the
                                       search reads it: it changes the grant order and handshake cycles
                                       in a case that the locked testbench does not run, and no output
                                       value; no proof, since ports change (``tb/runs.md``).
placement bands                        the plan's bands that hold each tier's cells at its height raised
                                       the tier gaps' east-west demand to 117% to 125% of their room
                                       and are off in the layout in use.
buffers at the top                     15,319 buffers, inverters, ties and diodes added by the layout
                                       (release 1.3: 14,803), 3,475 of them setup repair and 4,143 trees
                                       on captured words, read line selects and write lines.
clock spread at the top                Insertion at the slow corner runs from 1.603 ns (SRAM clock pins,
                                       led by 0.8 ns on purpose) to 2.566 ns, 0.5 ns later than release
                                       1.3's; each sink group spreads over 0.029 to 0.044 ns (run record
                                       017). Hold slack is +0.067 ns at sign-off and +0.048 ns in flat
                                       timing.
=====================================  ====================================================================

6. Rebuilding the release
=========================

On a machine with the tools of ``tools/README.rst``, the kit in
``$PDK_ROOT`` and the sign-off command, ``make signoff`` on a clean checkout
builds both levels, runs the sign-off command at both levels and the
project's own scripts, and ends with ``make release``. It fails if any step
fails. The figures that it gives are those of ``README.md`` and of run record
018. Release 1.3 is rebuilt the same way from its commit ``4fc8be7``, and
release 1.2 from ``5c98a19``.
