.. ============================================================================
.. 022_clean_signoff.rst  make signoff and CI of release 1.6
.. ============================================================================

============================================
Run 022: make signoff and CI of release 1.6
============================================

1. Commands
===========

The repository was cloned at commit ``3c22849``, which holds the release
1.6 flow, its four sign-off configurations, the sign-off record of runs 55
to 58 and the hand-off views of the working build, into a new folder beside
the project's working copy. Its ``build/`` was made a link to a new, empty
folder, and ``make signoff`` was run there once, with an empty ``HOME`` and
the default thread count of 4, under ``/usr/bin/time -v``:

::

    git clone <repository> clean && cd clean
    mkdir <empty folder> && ln -s <empty folder> build
    /usr/bin/time -v env HOME=$(mktemp -d) make signoff

It ended with ``make signoff: 0 steps failed`` and exit status 0 after
**1 h 47 min 33 s** of wall time, at a peak of 5,787,532 kB of resident
memory. The release-bar runs of section 4 shared the machine from 03:06.

``.ci/run`` ran on a fresh clone of commit ``63794e9``, which adds run
record 021, the runs table rows and the pictures to ``3c22849``, with an
empty ``HOME``, under ``/usr/bin/time -v``, beside the tail of the clean
run and the top's release-bar run. It ended with ``ci: every part passed``
at 04:31:21 and exit status 0 after **18 min 19 s**, at a peak of 3,413,620
kB. Its new parts built both spare bases through detailed route with the
sign-off command's layout and timing checks at both levels and the spare
checks, the metal-only ECO with its layout, timing and ``frozen`` checks,
its spare check with the failing copy, and its equivalence, and ran the
testbench on release 1.6's sources and the marker run on release 1.5's RTL.

After the release commit ``3808f49``, ``.ci/run`` ran once more, alone, on
a fresh clone of that commit with an empty ``HOME``: ``ci: every part
passed``, exit status 0, in **19 min 2 s**, at a peak of 3,414,340 kB.

2. Steps
========

The run started at 02:28:46 UTC.

=====  ==============================================================  =========  ===============================================
Step   Command                                                         Ended      Result
=====  ==============================================================  =========  ===============================================
1      ``make final-stripe views-stripe final-top base-unchanged       02:32:22   release 1.4's bases from RTL to GDS, with
       eco``                                                                      routed DEFs equal to release 1.4's; release
                                                                                  1.5's ECO
2      ``make spare meco``                                             02:35:56   both spare bases, the metal-only ECO, its views
                                                                                  and the top's merged GDS
3      ``make release-views-stripe``                                   02:35:59   the ECO partition's hand-off views
4      ``make --jobs=2 signoff-stripe_pipeline_spare                   03:01:17   SIGNOFF PASS, 29 passed; SIGNOFF PASS, 31
       signoff-stripe_pipeline_meco``                                             passed
5      ``make equiv-stripe-spare equiv-stripe-meco``                   03:01:32   both equivalent
6      ``make checks-stripe-spare checks-stripe-meco markers-bad``     03:07:27   floorplan 13, compliance 5 and targets 14
                                                                                  passed at both; 8 of 8 chains; netlist reset;
                                                                                  spare checks and their failing copy; paths;
                                                                                  release 1.5's RTL fails the marker run
7      ``make release-views-top``                                      03:07:40   the top's views with the ECO partition's
8      ``make --jobs=2 signoff-lbp_top_spare signoff-lbp_top_meco``    03:44:15   SIGNOFF OPEN, 30 passed, open: goals; SIGNOFF
                                                                                  OPEN, 32 passed, open: goals
9      ``make equiv-top-spare equiv-top-meco``                         03:44:46   both equivalent
10     ``make checks-top-spare checks-top-meco grant-wait``            03:56:12   floorplan (utilization listed), compliance 5
                                                                                  and targets 17 passed at both; 8 of 8 chains;
                                                                                  netlist reset; spare check; same DEF in both
                                                                                  top runs and its failing case; grant-wait 12
                                                                                  of 12 runs
11     ``make flat-timing-spare flat-timing-meco``                     04:08:10   17 passed, 0 failed, at both
12     ``make release``                                                04:16:18   hand-off sets, manifests and datasheet tables
=====  ==============================================================  =========  ===============================================

The end times come from the files that each step wrote last.

Step 1 printed:

::

    base-unchanged: stripe_pipeline.def equals release 1.4's (46bececb1dd2d50ef22dab7e971619ea397bbf39fc80284f598539b4de313d91)
    base-unchanged: lbp_top.def equals release 1.4's (7005b979b1112adb1a75c5884d56c171090b01abac35cd4ec4217be251f8beeb)

The routed DEFs of the spare bases and the ECO partition equal those of the
working build's runs 55 to 58 (``stripe_pipeline_spare`` ``28e3717c...``,
``stripe_pipeline_meco`` ``ed7f42ff...``, ``lbp_top_spare`` ``c6d4ad26...``),
so every layout figure of record 021 stands for this run.

3. Figures
==========

Every sign-off run compared the lock and passed it, and every whole run
passed its record check (17, 17, 18 and 18 figures, each equal to the
recorded one). The top's ``levels`` checks found the partition runs of step
4 on the GDS and RTL that they read. The verdicts and main figures:

=====================  =====================================  ========  ========  ========
Configuration          Verdict                                Setup     Hold      Power
=====================  =====================================  ========  ========  ========
stripe_pipeline_spare  SIGNOFF PASS, 29 passed                +0.492    +0.114    24.3 mW
stripe_pipeline_meco   SIGNOFF PASS, 31 passed                +0.492    +0.114    24.3 mW
lbp_top_spare          SIGNOFF OPEN, 30 passed, open: goals   +0.251    +0.066    165.3 mW
lbp_top_meco           SIGNOFF OPEN, 32 passed, open: goals   +0.251    +0.066    165.4 mW
=====================  =====================================  ========  ========  ========

The ECO partition's ``frozen`` check kept base layers, ports, pins, pin
order, outline and clock tree, and its goals gave 0 cells added, removed,
moved and resized and 28 nets rerouted (at most 60). The ECO top's
``frozen`` check kept ports, netlist and clock tree, with 0 cells added,
removed and resized. The mutant checks caught 29 of 30 at each level
(survivors 18 and 100 in the partition, 7 at the top, all proved), and
coverage reached 100% of lines at both levels. Each top run's one open item
is the die area, 5,864,329 um2 against 5,500,000.

The project's own scripts gave: flat timing setup +0.161 ns and hold +0.051
ns at both top layouts; paths into ``result[0]`` at setup +1.165 ns and
hold +0.401 ns after the ECO (+2.932 and +0.327 ns on the spare base);
compliance 0 violations at both levels; partition utilization 67.79%; the
top's utilization of 49.75%, listed; electromigration at 53.7% of the limit
at the top and 29.3% in the partition; clock slew 0.131 and 0.186 ns; and the
top's insertion 1.267 to 2.273 ns at the slow corner. The release folders
equal the committed views byte for byte; only the manifests' source commit
changed.

4. Release bars
===============

The sign-off command's release bars were applied to the ECO configurations
of the same build, in the clean checkout, each in a folder of its own, with
an empty ``HOME``:

::

    signoff run signoff/stripe_pipeline_meco.toml --release -j 3 --out build/signoff_release/stripe_pipeline_meco
    signoff run signoff/lbp_top_meco.toml --release -j 6 --out build/signoff_release/lbp_top_meco

The partition's run started at 03:06:31, after step 4, and the top's at
03:45:46, after step 8.

====================  =============================================  ============
Configuration         Verdict                                        Wall time
====================  =============================================  ============
stripe_pipeline_meco  SIGNOFF PASS, 31 passed (lock included)        20 min 2 s
lbp_top_meco          SIGNOFF FAIL, 32 passed, failed: goals         18 min 12 s
====================  =============================================  ============

The release bars allow no open item, so the top cannot meet them until its
die-area goal is met. The excerpts are
``runs/excerpts/stripe_pipeline_meco_release.txt`` and
``runs/excerpts/lbp_top_meco_release.txt``, and those of the whole runs
``runs/excerpts/*_spare_signoff.txt`` and ``*_meco_signoff.txt``.

5. Not run
==========

The release bars were not applied to the spare bases, which release 1.6
does not hand off. The antenna deck without diode credit was not run on the
new layouts. The protocol models were not run (``make model`` is outside
CI, and the bank protocol did not change). Release 1.4's and release 1.5's
configurations were not signed off again; their layouts were rebuilt, and
release 1.4's DEFs repeated.
