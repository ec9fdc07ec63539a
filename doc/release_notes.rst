.. ============================================================================
.. release_notes.rst  Release notes of the line-buffer pool
.. ============================================================================

==============================================
muskrat-lbp line-buffer pool: release notes
==============================================

1. Release 1.7
==============

Release 1.7 is the commit that adds this section. Its layout, views and
figures come from one ``make signoff`` on a clean checkout of commit
``5550c82`` with an empty build folder (run record 024). The commits
after ``5550c82`` change only documents, run records, pictures and
sign-off excerpts of that run with their generator ``runs/excerpt.py``, and
the files that ``make release`` writes from it.

Release 1.7 lays out both levels anew from the frozen RTL with the patches
of ``eco/`` applied in order to a copy (``make sources``): release 1.5's
rounding of halves to even, release 1.6's clamp of filtered pixels to 1 to
4094, and release 1.7's two changes:

* A line shorter than the width as line K-2 of a frame no longer holds the
  port. ``window_builder`` takes the line start that ends such a line
  without waiting for row words, as the interface specification, section
  3.2, requires (``eco/short_line_rtl.patch``). The testbench's overlap run
  ends with 24 cases of such lines at kernels 3 and 5, while another stripe
  waits for the frame's half banks; release 1.6's RTL fails all 24 (``make
  short-line-bad``).
* ``scan_en`` is held low in func alone. In shift it is free and timed by
  its port budget, so that its switch between shift and capture is set up
  and held at every scan flip-flop and clock gate at both levels, in the
  timing views and in flat timing. The tree stage repairs shift where it
  misses, since the fanout tree of ``scan_en`` at the top missed shift
  setup by about 3.5 ns (run record 023).

Both layouts carry the spare clusters of *muskrat-lbp release 1.6: spare
cells and a metal-only ECO*, none used. The top's keep-out beside the
partition stack is 13 um wide, past the Metal4 strap beside the stack (run
record 023). The interface datasheet also states the allocator's claim
order, the beat and stall count of ``config_error``, the windows of a cut
line, the hold after a frame cut in its first line and ``config_error`` at
reset, and the plan defines the mixed-width workload.

The release is **not signed off on the specification's outline**, which it
does not change. The partition gives SIGNOFF PASS and the top SIGNOFF OPEN,
on the die-area goal alone (section 4).

2. Earlier releases
===================

Release 1.6 (commit ``3808f49``) came from one ``make signoff`` on a clean
checkout of commit ``3c22849`` (run record 022). It clamped every filtered
pixel to 1 to 4094, made as a metal-only ECO on new bases of both levels
with spare cells (*muskrat-lbp release 1.6: spare cells and a metal-only
ECO*, SP-1 to SP-7). Its partition configurations gave SIGNOFF PASS and its
top configurations SIGNOFF OPEN on the die-area goal. It is built by ``make
spare meco`` at commit ``27e496d``.

Release 1.5 (commit ``07d1146``) came from one ``make signoff`` on a clean
checkout of commit ``0c9bfa3`` (run record 020). It rounded halves to even
in every stripe pipeline, made as a functional ECO on release 1.4's routed
databases (*muskrat-lbp release 1.5: rounding ECO on release 1.4*, ECO-1 to
ECO-6): 121 cells added in free sites, 7 removed, 219 nets rerouted. Its
partition gave SIGNOFF PASS and its top SIGNOFF OPEN on the die-area goal.
It is built by ``make eco`` at commit ``27e496d``.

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
integration notes*, section 2. Each level's set comes from its own build.
The text views, constraints, compliance reports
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
runs are steps 3 and 6 of ``make signoff`` in run record 024, without
``--record``, whose record check compared the figures with
``runs/signoff.csv``. The release runs applied the command's release bars
(``--release``) to the same build, in the clean checkout; their excerpts are
in ``runs/excerpts/``.

=====================  ======================================  ======================================
Configuration          Whole run (``make signoff``)            Release bars (``--release``)
=====================  ======================================  ======================================
stripe_pipeline        SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 30 passed
lbp_top                SIGNOFF OPEN, 31 passed, open: goals    SIGNOFF FAIL, 31 passed, failed: goals
=====================  ======================================  ======================================

Every run compared the lock and passed it, and every whole run passed its
record check.

=============================  ===============  ================
Figure                         stripe_pipeline  lbp_top
=============================  ===============  ================
Setup slack, slow corner (ns)  +0.643           +0.437
Hold slack, fast corner (ns)   +0.099           +0.091
Shift setup, slow corner (ns)  +2.671           +1.842
Shift hold, fast corner (ns)   +0.099           +0.091
Die area (um2)                 632,761          5,864,329
Power, typical corner (mW)     24.6             166.5
Latency (cycles)               12               12
Pixels per cycle               3.987            3.987
=============================  ===============  ================

5. Closed
=========

* Release 1.7's changes: the short line mend and its run, which release
  1.6's RTL fails, and ``scan_en`` timed in shift at both levels, in the
  views and in flat timing, with the integration notes and the timing
  constraints datasheet saying what is timed. The interface datasheet's
  claim order and the other statements of section 1, and the plan's
  workload.
* Both levels laid out anew from the patched sources with the spare
  clusters, none used, and their sign-off. The twelve runs pass at both
  levels on the patched RTL against the patched model. The mutant checks
  catch 29 of 30 at both levels, and every survivor (18 and 100 in the
  partition, 7 at the top) is proved on the patched RTL to change no port.
  Coverage is 100% of lines at both levels.
* Equivalence, scan shift of all eight chains, four-state reset, compliance
  with 0 violations, the spare check and the target checks on both levels,
  and flat timing of the top with the partition in all four instances,
  with the worst paths from ``scan_en`` in shift.
* ``make signoff`` from a clean checkout in one invocation (1 h 20 min 35 s of
  wall time, run record 024), and CI on fresh clones of ``5550c82``
  (15 min 14 s) and of the release commit ``a6c2250`` (13 min 45 s).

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
                                       route (run records 007, 015 and 017).
top utilization                        50.66% of the top's free area against 62%, for the same cause.
used spare registers                   no change takes one, so the plan's rules for their reset and scan
                                       pins are not exercised.
placement bands                        the plan's bands that hold each tier's cells at its height are off
                                       in the layout in use (run record 017).
=====================================  ====================================================================

7. Rebuilding the release
=========================

On a machine with the tools of ``tools/README.rst``, the kit in
``$PDK_ROOT`` and the sign-off command, ``make signoff`` on a clean checkout
builds the patched sources and both levels, runs the sign-off command on
each level beside the project's own scripts, then flat timing, and ends with
``make release``. It fails if any step fails. The figures that it gives are
those of ``README.md`` and of run record 024. Release 1.6 is rebuilt from
commit ``27e496d`` by its ``make signoff``, which also builds release 1.4's
bases and release 1.5's ECO; release 1.5 from ``07d1146`` the way run record
020 gives, release 1.4 from ``ebd6641``, release 1.3 from ``4fc8be7`` and
release 1.2 from ``5c98a19``.
