.. ============================================================================
.. 018_clean_signoff.rst  make signoff and CI of release 1.4
.. ============================================================================

============================================
Run 018: make signoff and CI of release 1.4
============================================

1. Commands
===========

The repository was cloned at commit ``c97de49``, which holds the bank-tier
RTL frozen at ``2c5ea21``, the layout of run record 017 with the route
stage's reserved-track round (``24d946d``) and the sign-off record of runs 39
and 49, into a new folder beside the project's working copy. Its ``build/``
was made a link to a new, empty folder, and ``make signoff`` was run there
once, with an empty ``HOME`` and the default thread count of 4, under
``/usr/bin/time -v``:

::

    git clone <repository> clean && cd clean
    mkdir <empty folder> && ln -s <empty folder> build
    /usr/bin/time -v env HOME=$(mktemp -d) make signoff

It ended with ``make signoff: 0 steps failed`` and exit status 0 after
**1 h 17 min 15 s** of wall time, at a peak of 6,078,528 kB of resident
memory. The partition's release-bar run (section 4) shared the machine from
17:50, and the top's and ``.ci/run`` from 18:27.

``.ci/run`` ran on a fresh clone of the same commit ``c97de49`` with an
empty ``HOME``, under ``/usr/bin/time -v``, beside steps 8 to 11 and the
top's release-bar run. It ended with ``ci: every part passed`` at 18:49:19
and exit status 0 after **21 min 30 s**, at a peak of 3,358,312 kB. A first
start of it a few seconds earlier was stopped and its clone made again; its
lines at the head of the log are those of the stopped start.

After the release commit ``ebd6641``, ``.ci/run`` ran once more, alone, on a
fresh clone of it with an empty ``HOME``: ``ci: every part passed``, exit
status 0, in **16 min 2 s**, at a peak of 3,358,416 kB.

2. Steps
========

The run started at 17:35:08 UTC.

=====  ==============================================================  =========  ===============================================
Step   Command                                                         Ended      Result
=====  ==============================================================  =========  ===============================================
1      ``make final-stripe views-stripe release-views-stripe``         17:36      partition RTL to GDS, views and hand-off views
2      ``signoff run signoff/stripe_pipeline.toml``                    17:46:49   SIGNOFF PASS, 30 passed
3      ``make equiv-stripe``                                           17:47:02   equivalent
4      ``make check-floorplan-stripe compliance-stripe                 17:49:50   13, 5 and 14 passed, 0 failed
       targets-stripe``
5      ``make scan-shift-stripe reset-x-rtl reset-x-stripe-netlist``   17:50:47   8 of 8 chains; RTL and netlist reset passed
6      ``make final-top release-views-top``                            17:52:50   top RTL to GDS, views and hand-off views
7      ``signoff run signoff/lbp_top.toml``                            18:26:15   SIGNOFF OPEN, 31 passed, open: goals
8      ``make equiv-top``                                              18:26:28   equivalent
9      ``make check-floorplan-top compliance-top targets-top           18:34:47   floorplan 20 passed and 1 listed
       scan-shift-top reset-x-top-netlist``                                       (utilization); compliance 5 and targets
                                                                                  17 passed; 8 of 8 chains; netlist reset passed
10     ``make flat-timing``                                            18:43      17 passed, 0 failed
11     ``make release``                                                18:56:16   hand-off sets, manifests and datasheet tables
=====  ==============================================================  =========  ===============================================

The end times come from the files that each step wrote last, to the
nearest minute where ``make release`` wrote them again. The whole run took
22 minutes less than that of release 1.3 (run record 016). Both sign-off
runs compared the lock and passed it, and both passed their record check
(17 of 17 and 18 of 18 figures within 2% of ``runs/signoff.csv``).

3. Figures
==========

Both routed DEFs equal those of the layout that runs 39 and 49 signed off
with the record option (top ``ac6aac2f...``, partition ``8b309130...``), so
every figure of both sign-off runs equals theirs: setup +0.578 and +0.560
ns, hold +0.108 and +0.067 ns, die areas 632,761 and 5,864,329 um2, power
23.9 and 165.4 mW, static drop 0.33% and 0.25%, 3.987 pixels per cycle and
a latency of 12 cycles. The route stage's reserved-track round rerouted the
same trunk net as in run record 017, and its product rule report gave 0
violations. The project's own scripts gave: flat timing setup +0.268 ns and hold +0.048 ns with 0 of 141,344 drivers
partly annotated (release 1.3: +0.198 and +0.050 ns), compliance 0
violations at both levels, 43,248 top instances against 41,339, clock slew
0.087 ns and insertion 1.603 to 2.566 ns at the slow corner (release 1.3:
1.108 to 2.025 ns), electromigration at 52.9% of the limit at the top and
29.9% in the partition, and the top's utilization of 47.95%, listed.

4. Release bars
===============

The sign-off command's release bars were applied to the same build, in the
clean checkout, each level in a folder of its own, with an empty ``HOME``:

::

    signoff run signoff/stripe_pipeline.toml --release -j 4 --out build/signoff_release/stripe_pipeline
    signoff run signoff/lbp_top.toml --release -j 6 --out build/signoff_release/lbp_top

The partition's started at 17:50:48, after step 2, and the top's at
18:27:32, after step 7.

===============  =============================================  ============
Level            Verdict                                        Wall time
===============  =============================================  ============
stripe_pipeline  SIGNOFF PASS, 30 passed (lock included)        16 min 18 s
lbp_top          SIGNOFF FAIL, 31 passed, failed: goals         24 min 29 s
===============  =============================================  ============

Both compared the lock and passed it, and both passed their record check.
The release bars allow no open item, so the top cannot meet them until its
die-area goal is met. The excerpts are
``runs/excerpts/stripe_pipeline_release.txt`` and
``runs/excerpts/lbp_top_release.txt``, and those of the whole runs
``runs/excerpts/*_signoff.txt``.

5. Not run
==========

The antenna deck without diode credit was not run on the new layout. The
protocol models were not run (``make model`` is outside CI, and the bank
protocol did not change).
