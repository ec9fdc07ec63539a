.. ============================================================================
.. 016_clean_signoff.rst  make signoff and CI of release 1.3
.. ============================================================================

============================================
Run 016: make signoff and CI of release 1.3
============================================

1. Commands
===========

The repository was cloned at commit ``cd980b5``, which holds the release's
flow and sources (the design of release 1.2, the dated hand-off SPEF and the
CI in parallel parts), into a new folder beside the project's working copy.
Its ``build/`` was made a link to a new, empty folder, and ``make signoff``
was run there once, with an empty ``HOME`` and the default thread count of
4, under ``/usr/bin/time -v``:

::

    git clone <repository> clean && cd clean
    mkdir <empty folder> && ln -s <empty folder> build
    /usr/bin/time -v env HOME=$(mktemp -d) make signoff

It ended with ``make signoff: 0 steps failed`` and exit status 0
after **1 h 39 min 43 s** of wall time, at a peak of 5,979,696 kB of resident memory.
The partition's release-bar run (section 5) shared the machine from 13:09,
and the top's from 13:54.

Before it, ``.ci/run`` ran alone on a fresh clone of commit ``86f9344``
(the same flow and sources, before the SPEF date was narrowed to the
sources' commits), with an empty ``HOME``, under ``/usr/bin/time -v``. It
ended with ``ci: every part passed`` and exit status 0 after **20 min 56 s**,
at a peak of 3,503,008 kB. Its parts, from the start and end times that
each printed, are below.

==========================  ========  ========  ==========================================
Part                        Started   Ended     Checks
==========================  ========  ========  ==========================================
``ci-checks-rtl``           12:12:46  12:12:53  rule script bad input, SPEF join bad input,
                                                four-state reset of the RTL
``ci-synth-top``            12:12:46  12:12:57  top synthesis
``ci-flow-stripe``          12:12:46  12:13:40  partition to GDS and views
``ci-equiv-stripe``         12:13:40  12:13:49  partition equivalence
``ci-early-stripe``         12:13:40  12:14:25  early check of the placed partition
``ci-checks-stripe``        12:13:40  12:14:30  floorplan, compliance, scan shift, reset
``ci-flow-top``             12:13:40  12:17:03  top to GDS
``ci-equiv-top``            12:17:03  12:17:22  top equivalence
``ci-early-top``            12:17:03  12:18:32  early check of the placed top
``ci-checks-top``           12:17:03  12:19:45  floorplan, compliance, scan shift, reset
``ci-layout-stripe``        12:13:40  12:22:19  14 layout and timing checks
``ci-formal``               12:12:46  12:23:43  mutant proofs and their bad inputs
``ci-targets-stripe``       12:22:19  12:25:27  partition targets
``ci-function``             12:12:46  12:25:34  lock, design, bench, mutants, coverage
``ci-layout-top``           12:17:03  12:28:02  14 layout and timing checks
``ci-targets-top``          12:28:02  12:33:36  top targets
==========================  ========  ========  ==========================================

The longest chain is the partition's flow, the top's flow, the top's layout
checks and its targets, 20 min 50 s of the 20 min 56 s; the rest is the
package install. The function checks
of both levels took 12 min 48 s beside it. The targets of each level run
their six clock sessions one after another, 5 min 34 s at the top.

After the release commit ``4fc8be7``, ``.ci/run`` ran once more, alone, on a
fresh clone of it with an empty ``HOME``: ``ci: every part passed``, exit
status 0, in **17 min 45 s**.

2. Steps
========

The run started at 12:35:00 UTC. The end times come from the files that each
step wrote last; steps 4 and 9 wrote reports that ``make release`` wrote
again, so their end is given by the step after.

=====  ==============================================================  =========  ===============================================
Step   Command                                                         Ended      Result
=====  ==============================================================  =========  ===============================================
1      ``make final-stripe views-stripe release-views-stripe``         12:36:01   partition RTL to GDS, views and hand-off views
2      ``signoff run signoff/stripe_pipeline.toml``                    12:58:10   SIGNOFF PASS, 30 passed
3      ``make equiv-stripe``                                           12:58:22   equivalent
4      ``make check-floorplan-stripe compliance-stripe                 13:00      13, 5 and 14 passed, 0 failed
       targets-stripe``
5      ``make scan-shift-stripe reset-x-rtl reset-x-stripe-netlist``   13:01:11   8 of 8 chains; RTL and netlist reset passed
6      ``make final-top release-views-top``                            13:05:09   top RTL to GDS, views and hand-off views
7      ``signoff run signoff/lbp_top.toml``                            13:49:37   SIGNOFF OPEN, 31 passed, open: goals
8      ``make equiv-top``                                              13:49:59   equivalent
9      ``make check-floorplan-top compliance-top targets-top           13:56:55   floorplan 20 passed and 1 listed
       scan-shift-top reset-x-top-netlist``                                       (utilization); compliance 5 and targets
                                                                                  17 passed; 8 of 8 chains; netlist reset passed
10     ``make flat-timing``                                            14:04      17 passed, 0 failed
11     ``make release``                                                14:14:42   hand-off sets, manifests and datasheet tables
=====  ==============================================================  =========  ===============================================

The whole run took 16 minutes longer than that of release 1.2 (run record
014), while the two release-bar runs shared the machine from 13:09 and
13:54. Both sign-off runs compared the lock and passed it, and both passed
their record check (17 of 17 and 18 of 18 figures within 2% of
``runs/signoff.csv``).

3. Figures
==========

Every figure of both sign-off runs equals that of run record 014: setup
+0.596 and +0.318 ns, hold +0.111 and +0.071 ns, die areas 632,195 and
6,188,026 um2, power 24.4 and 164.1 mW, 3.987 pixels per cycle and a
latency of 12 cycles. The routed DEFs equal those of run record 014 (top
``3b9fb47f...``, partition ``b0e7f674...``), and so do the layout pictures.
The project's own scripts gave the same figures too: flat timing setup
+0.198 ns and hold +0.050 ns with 0 of 139,096 drivers partly annotated,
compliance 0 violations at both levels, 41,339 top instances, clock slew
0.099 ns and insertion 1.108 to 2.025 ns at the slow corner, and the top's
utilization of 39.98%, listed.

4. Hand-off checksums
=====================

``make release`` wrote the manifests of both levels. Against those of
release 1.2, only the sources' commit and the checksums of the six SPEFs
changed, since the hand-off SPEF now carries the date of the sources' last
commit. The release-bar runs of section 5 extracted both layouts again. The
hand-off step, run once more on their parasitics into a folder of its own,
wrote six SPEFs whose checksums equal those of the manifests, while the
extracted files differ in their ``*DATE`` line alone.

5. Release bars
===============

The sign-off command's release bars were applied to the same build, in the
clean checkout, each level in a folder of its own, with an empty ``HOME``:

::

    signoff run signoff/stripe_pipeline.toml --release -j 4 --out build/signoff_release/stripe_pipeline
    signoff run signoff/lbp_top.toml --release -j 6 --out build/signoff_release/lbp_top

The partition's started at 13:09, after step 2, and the top's at 13:54,
after step 7.

===============  =============================================  ============
Level            Verdict                                        Wall time
===============  =============================================  ============
stripe_pipeline  SIGNOFF PASS, 30 passed (lock included)        28 min 36 s
lbp_top          SIGNOFF FAIL, 31 passed, failed: goals         23 min 28 s
===============  =============================================  ============

Both compared the lock and passed it, and both passed their record check.
The release bars allow no open item, so the top cannot meet them until its
die-area goal is met. The excerpts are
``runs/excerpts/stripe_pipeline_release.txt`` and
``runs/excerpts/lbp_top_release.txt``, and those of the whole runs
``runs/excerpts/*_signoff.txt``.

6. Not run
==========

The antenna deck without diode credit was not run again, since the GDS of
both levels has the checksums of release 1.2's manifests, on whose top GDS
it gave 0 results (run record 014). The protocol models were not run (``make model`` is
outside CI and its inputs did not change).
