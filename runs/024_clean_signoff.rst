.. ============================================================================
.. 024_clean_signoff.rst  make signoff and CI of release 1.7
.. ============================================================================

============================================
Run 024: make signoff and CI of release 1.7
============================================

1. Commands
===========

The repository was cloned at commit ``5550c82``, which holds the release
1.7 flow, both sign-off configurations, the sign-off record of run 64 and
the hand-off views of the working build, into a new folder beside the
project's working copy. Its ``build/`` was made a link to a new, empty
folder, and ``make signoff`` was run there once, with an empty ``HOME`` and
the default thread count of 4, under ``/usr/bin/time -v``:

::

    git clone <repository> clean && cd clean
    mkdir <empty folder> && ln -s <empty folder> build
    /usr/bin/time -v env HOME=$(mktemp -d) make signoff

It ended with ``make signoff: 0 steps failed`` and exit status 0 after
**1 h 20 min 35 s** of wall time, at a peak of 5,578,644 kB of resident
memory. The release-bar runs of section 4 shared the machine.

Two earlier attempts did not count. The first, on commit ``63df927``, was
stopped when CI found the grant-wait fault of run record 023, section 7.
The second, on ``5550c82`` with ``HOME`` unset instead of empty, failed the
partition's ``lvs`` check: the extractor stopped at its start (``magic
exited with -11``), in the clean checkout and in a second one alike. The
same check on the second checkout's build passed 9 of 9 items with ``HOME``
set to an empty folder, as ``.ci/run`` sets it, so the run above sets it
too.

``.ci/run`` ran on a fresh clone of commit ``5550c82``, with ``HOME``
unset, which the script replaces by an empty folder, beside the start of
the second attempt: ``ci: every part passed``, exit status 0, in **15 min
14 s**. Its parts built both levels through detailed route with the
sign-off command's early, layout and timing checks, equivalence, the own
checks of both layouts (floorplan, compliance, scan shift, reset, spares),
the targets, the RTL checks (product rules, SPEF join, reset, grant-wait
and its failing arbiter, the short line run on release 1.6's RTL), the
proofs and their failing cases, and the function checks of both levels
(lock, design, bench, mutants, coverage).

After the release commit ``a6c2250``, ``.ci/run`` ran once more, alone, on
a fresh clone of that commit with ``HOME`` unset: ``ci: every part
passed``, exit status 0, in **13 min 45 s**.

2. Steps
========

The run started at 16:31:08 UTC.

=====  ==============================================================  =========  ===============================================
Step   Command                                                         Ended      Result
=====  ==============================================================  =========  ===============================================
1      ``make final-stripe views-stripe final-top``                    16:33:37   the patched sources, both levels from RTL to
                                                                                  GDS, the partition's views
2      ``make release-views-stripe``                                   16:33:40   the partition's hand-off views
3      ``make --jobs=4 --output-sync=recurse signoff-stripe_pipeline   17:05:27   SIGNOFF PASS, 30 passed; equivalent;
       equiv-stripe checks-stripe short-line-bad``                                floorplan, compliance, 8 of 8 chains, netlist
                                                                                  reset, 34 spare clusters; release 1.6's RTL
                                                                                  fails the short line run
4      ``make targets-stripe``                                         17:07:13   14 passed
5      ``make release-views-top``                                      17:07:13   the top's hand-off views
6      ``make --jobs=4 --output-sync=recurse signoff-lbp_top           17:33:40   SIGNOFF OPEN, 31 passed, open: goals;
       equiv-top checks-top grant-wait``                                          equivalent; floorplan (utilization listed),
                                                                                  compliance, 8 of 8 chains, netlist reset, 67
                                                                                  spare clusters; grant-wait 12 of 12
7      ``make targets-top``                                            17:34      17 passed
8      ``make flat-timing flat-timing-bad``                            17:46      21 of 21 items; bad inputs 11 of 11
9      ``make release``                                                17:51:43   hand-off sets, manifests and datasheet tables
=====  ==============================================================  =========  ===============================================

The end times come from the files that each step wrote last; those of steps
7 and 8 are to the minute, since ``make release`` writes the targets'
files again.

Every routed DEF, netlist and view of the run equals that of the working
build's run 64, so every layout figure of record 023 stands for this run.

3. Figures
==========

Every sign-off run compared the lock and passed it, and both whole runs
passed their record checks (17 and 18 figures). The top's ``levels`` check
found the partition run of step 3 on the GDS and RTL that it read.

=================  =====================================  ========  ========  ==============  ==============  ========
Configuration      Verdict                                Setup     Hold      Shift setup     Shift hold      Power
=================  =====================================  ========  ========  ==============  ==============  ========
stripe_pipeline    SIGNOFF PASS, 30 passed                +0.643    +0.099    +2.671          +0.099          24.6 mW
lbp_top            SIGNOFF OPEN, 31 passed, open: goals   +0.437    +0.091    +1.842          +0.091          166.5 mW
=================  =====================================  ========  ========  ==============  ==============  ========

Setup and shift setup are at the slow corner, hold at the fast one. The
mutant checks caught 29 of 30 at each level (survivors 18 and 100 in the
partition, 7 at the top, all proved on the patched RTL by ``make
formal-mutants``), and coverage reached 100% of lines at both levels. The
top's one open item is the die area, 5,864,329 um2 against 5,500,000.

The project's own scripts gave: flat timing func setup +0.358 ns and hold
+0.061 ns, and from ``scan_en`` in shift setup +1.579 ns (slow, to the test
enable of a clock gate in ``u_stripe3``) and hold +0.116 ns (fast);
compliance 0 violations at both levels; partition utilization 68.01%; the
top's utilization of 50.66%, listed; electromigration at 54.4% of the limit
at the top and 28.8% in the partition; clock slew 0.087 and 0.193 ns; and
the top's insertion 1.066 to 2.002 ns at the slow corner. The release
folders equal the committed views byte for byte; only the manifests' source
commit changed.

4. Release bars
===============

The sign-off command's release bars were applied to the build of a second
clean checkout of ``5550c82``, made by ``make final-stripe views-stripe
final-top release-views-stripe release-views-top`` with the same thread
count, whose DEFs equal the first's, with ``HOME`` set to an empty folder:

::

    signoff run signoff/stripe_pipeline.toml --release -j 4
    signoff run signoff/lbp_top.toml --release -j 5

================  =============================================  ============
Configuration     Verdict                                        Ended
================  =============================================  ============
stripe_pipeline   SIGNOFF PASS, 30 passed (lock included)        17:05:34
lbp_top           SIGNOFF FAIL, 31 passed, failed: goals         17:24:22
================  =============================================  ============

The release bars allow no open item, so the top cannot meet them until its
die-area goal is met. The excerpts are ``runs/excerpts/*_release.txt``, and
those of the whole runs ``runs/excerpts/*_signoff.txt``.

5. Not run
==========

The antenna deck without diode credit was not run on the new layouts. The
protocol models were not run (``make model`` is outside CI, and the bank
protocol did not change). Releases 1.4 to 1.6 were not rebuilt; they are
rebuilt at their commits.
