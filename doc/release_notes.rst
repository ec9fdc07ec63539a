.. ============================================================================
.. release_notes.rst  Release notes of the line-buffer pool
.. ============================================================================

==============================================
muskrat-lbp line-buffer pool: release notes
==============================================

1. Release 1.3
==============

Release 1.3 is the commit that adds this section. Its design, RTL and
layout scripts are those of release 1.2, and its layout, views and figures
come from one ``make signoff`` on a clean checkout of commit ``cd980b5``
with an empty build folder (run record 016). The commits after ``cd980b5``
change only documents, run records, the layout pictures and sign-off
excerpts of that run and the files that ``make release`` writes from it
(``release/`` and the tables of *muskrat-lbp line-buffer pool: integration
notes*).

Release 1.3 records a fourth attempt at the die-area goal. A read crossbar
that selects in each bank tier first was reviewed (design review DR-23 to
DR-28), built in two forms that pass the testbench, and laid out to global
route on partitions 498.96 um high at the specification's outline (run
record 015). Every layout at the goal overflowed global route 12 to 15
times as much as the signed-off floorplan, because the allocator's and the
write path's nets alone need about 70% of the narrower spine's north-south
room, so the change was not taken into the design. Beside it, the release
changes how the design is built and checked:

* The hand-off SPEFs carry the date of the sources' last commit in place of
  the extraction's start time, so a rebuild repeats every checksum of the
  manifests.
* CI runs its parts side by side and passed in 20 min 56 s, where it took
  50 to 53 minutes.
* The top's flow checks the partition's stages on every use of its views.
* ``make groute-top`` writes a report of the nets and north-south wiring
  across the crossbar's cuts by class, and ``make trial-top`` rebuilds the
  trial layouts of the run records from ``runs/trials``.
* The README shows a picture of 1,200 pixels made by ``make readme-image``.

The release is **not signed off on the specification's outline**. The
partition ``stripe_pipeline`` gives SIGNOFF PASS. The top ``lbp_top`` gives
SIGNOFF OPEN, because its die area misses the goal of the specification, and
every other check of the top passes. The sign-off command's release bars
give SIGNOFF PASS for the partition and SIGNOFF FAIL for the top, whose
only failed check is the same die-area goal, since the release bars allow no
open item (section 3).

Release 1.2 (commit ``5c98a19``) came from the same command on commit
``6a1b4de`` (run record 014), release 1.1 (commit ``57badbb``) on commit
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
runs are steps 2 and 7 of ``make signoff`` in run record 016, without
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
Setup slack, slow corner (ns)  +0.596           +0.318
Hold slack, fast corner (ns)   +0.111           +0.071
Die area (um2)                 632,195          6,188,026
Power, typical corner (mW)     24.4             164.1
Latency (cycles)               12               12
Pixels per cycle               3.987            3.987
=============================  ===============  ================

4. Closed
=========

* Specification, plan and design review: the review table holds DR-1 to
  DR-28, each with the test or run that covers it; DR-8 stays open with its
  figures (section 5), and DR-23 to DR-28 record the review of the crossbar
  change that run record 015 tried and did not take.
* RTL of both levels at full size, frozen at ``ccf88fc``. The testbench's
  twelve runs pass at both levels, and the mutant and coverage checks pass
  their bars. Every mutant survivor, top 5, 11 and 14 and partition 18 and
  100, is proved to change no port under the interface's input rules
  (``make formal-mutants``), and each proof fails on an edited copy of the
  RTL (``make formal-mutants-bad``). Top mutants 94, 99 and 106 are caught
  by review parts 9 and 10.
* Both levels placed, scan-stitched, clock-tree built with Metal4 and Metal5
  trunks at double spacing, routed with no router violation, streamed to GDS
  and signed off as given in section 3.
* Equivalence of both levels' last netlists with their RTL; scan shift of all
  eight chains at both levels; four-state reset of the RTL and both
  netlists; compliance with 0 violations, floorplan and target checks at both
  levels; flat timing of the top with the partitions expanded and every
  driver fully annotated from each corner's own extraction.
* Hand-off set, committed views under the sign-off command's rebuilt check,
  integration notes and the product rule script's description.
* ``make signoff`` from a clean checkout in one invocation, 1 h 39 min 43 s of wall
  time (run record 016), and CI in 20 min 56 s on a fresh clone.
* The top's added cells fixed at their cause, 24,100 to 15,792 (run record
  011) and to 14,803 with the hold cells ahead of the SRAMs cut from 1,432 to
  746 (run record 013), and its registers' clock spread at the slow corner
  narrowed from 0.192 to 0.119 ns.

5. Open
=======

Each item below is open in this release. Those that a check measures stand in
``signoff/pending`` with their figure, and are repeated in the integration
notes, section 12.

=====================================  ====================================================================
Item                                   State and cause
=====================================  ====================================================================
top die area                           6,188,026 um2 against the goal of 5,500,000 um2. Three floorplans
                                       at the goal (run record 007) and four layouts of a fourth attempt
                                       with a read crossbar that selects in each bank tier first (run
                                       record 015) overflowed global route; the last gave 38,392 to
                                       47,193 at the route stage's shares against 3,099 for the
                                       signed-off floorplan. At the goal's 313 to 335 um spine the
                                       allocator's and the write path's nets alone need about 70% of its
                                       north-south room, so the goal needs per-tier arbiters and address
                                       selects as well, which were not tried.
top utilization                        39.98% of the top's free area against 62%, for the same cause.
buffers at the top                     14,803 buffers, inverters, ties and diodes added by the layout
                                       (run record 013). The repeater trees on captured words, selects and
                                       write lines grew by 727 cells with the last change, since the tree
                                       stage's repair kept 2,024 more of the global placer's repeaters,
                                       for a reason not looked at. The worst setup path runs from the slot
                                       parity register through a write line's select tree, whose slack
                                       moved from +0.18 to +0.55 ns between layouts that differ only in
                                       repairs.
clock spread at the top                Insertion at the slow corner runs from 1.108 ns (SRAM clock pins,
                                       led by 0.8 ns on purpose) to 2.025 ns (run record 016). The
                                       registers spread over 0.119 ns, and no new floorplan was made
                                       for the spread. Hold slack is +0.071 ns at sign-off and +0.050 ns
                                       in flat timing.
=====================================  ====================================================================

6. Rebuilding the release
=========================

On a machine with the tools of ``tools/README.rst``, the kit in
``$PDK_ROOT`` and the sign-off command, ``make signoff`` on a clean checkout
builds both levels, runs the sign-off command at both levels and the
project's own scripts, and ends with ``make release``. It fails if any step
fails. The figures that it gives are those of ``README.md`` and of run record
016. Release 1.2 is rebuilt the same way from its commit ``5c98a19``.
