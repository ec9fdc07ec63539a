.. ============================================================================
.. 020_clean_signoff.rst  make signoff and CI of release 1.5
.. ============================================================================

============================================
Run 020: make signoff and CI of release 1.5
============================================

1. Commands
===========

The repository was cloned at commit ``0c9bfa3``, which holds the release
1.5 ECO (run record 019), its two sign-off configurations and the sign-off
record of runs 52 and 53, into a new folder beside the project's working
copy. Its ``build/`` was made a link to a new, empty folder, and ``make
signoff`` was run there once, with an empty ``HOME`` and the default thread
count of 4, under ``/usr/bin/time -v``:

::

    git clone <repository> clean && cd clean
    mkdir <empty folder> && ln -s <empty folder> build
    /usr/bin/time -v env HOME=$(mktemp -d) make signoff

It ended with ``make signoff: 0 steps failed`` and exit status 0 after
**1 h 12 min 20 s** of wall time, at a peak of 5,891,208 kB of resident
memory. The partition's release-bar run (section 4) shared the machine from
22:22.

``.ci/run`` ran on a fresh clone of the same commit ``0c9bfa3`` with an
empty ``HOME``, under ``/usr/bin/time -v``, beside the top's release-bar
run. It ended with ``ci: every part passed`` at 23:37:20 and exit status 0
after **16 min 31 s**, at a peak of 3,358,212 kB. Its new parts ran the ECO stage
through detailed route with the layout, timing and frozen checks of
``signoff/stripe_pipeline_eco.toml``, the ECO partition's equivalence, the
testbench on the patched RTL, the rounding run on release 1.4's RTL and the
grant-wait check with its bad input. An earlier run of ``.ci/run`` on commit
``41d1d98``, which already held the ECO parts, passed in 20 min 44 s.

After the release commit ``07d1146``, ``.ci/run`` ran once more, alone, on a
fresh clone of ``a15c740``, which adds a sentence to the runs table, with an
empty ``HOME``: ``ci: every part passed``, exit status 0, in **16 min 38
s**, at a peak of 3,358,592 kB.

2. Steps
========

The run started at 22:06:48 UTC.

=====  ==============================================================  =========  ===============================================
Step   Command                                                         Ended      Result
=====  ==============================================================  =========  ===============================================
1      ``make final-stripe views-stripe final-top base-unchanged``     22:09:30   both base levels from RTL to GDS; both routed
                                                                                  DEFs equal release 1.4's
2      ``make eco release-views-stripe``                               22:10      patched sources, ECO stage, ECO partition's
                                                                                  views and GDS, the top's merged GDS
3      ``signoff run signoff/stripe_pipeline_eco.toml``                22:19:55   SIGNOFF PASS, 31 passed
4      ``make equiv-stripe-eco``                                       22:20:07   equivalent
5      ``make checks-stripe-eco rounding-bad``                         22:22:56   compliance 5 and targets 14 passed; 8 of 8
                                                                                  chains; netlist reset passed; paths into
                                                                                  ``result[0]``; release 1.4's RTL fails the
                                                                                  rounding run
6      ``make release-views-top``                                      22:23:10   the top's views with the ECO partition's
7      ``signoff run signoff/lbp_top_eco.toml``                        22:57:12   SIGNOFF OPEN, 32 passed, open: goals
8      ``make equiv-top-eco``                                          22:57:36   equivalent
9      ``make checks-top-eco grant-wait``                              23:04:02   compliance 5 and targets 17 passed; 8 of 8
                                                                                  chains; netlist reset passed; grant-wait 12
                                                                                  of 12 runs
10     ``make flat-timing-eco``                                        23:10:28   17 passed, 0 failed
11     ``make release``                                                23:19:07   hand-off sets, manifests and datasheet tables
=====  ==============================================================  =========  ===============================================

The end times come from the files that each step wrote last. Step 1 printed:

::

    base-unchanged: stripe_pipeline.def equals release 1.4's (46bececb1dd2d50ef22dab7e971619ea397bbf39fc80284f598539b4de313d91)
    base-unchanged: lbp_top.def equals release 1.4's (7005b979b1112adb1a75c5884d56c171090b01abac35cd4ec4217be251f8beeb)

Both sign-off runs compared the lock and passed it, and both passed their
record check (17 of 17 and 18 of 18 figures within 2% of
``runs/signoff.csv``). The top's ``levels`` check found the partition's ECO
run of step 3 on the GDS and RTL that it read, and its ``lvs`` check took the
partition as a black box that had passed there.

3. Figures
==========

The ECO stage repeated run 51: the routed DEF of the ECO partition is
``ebd7dac9...``, as in the working build, so every figure of the
partition's run equals that of run 52. The partition's run gave setup
+0.578 ns and hold +0.108 ns, 121 cells added, 7 removed, 0 moved or resized
and 219 nets rerouted against the ECO's goals, 29 of 30 mutants caught with
survivors 18 and 100, and 100% of lines and 242 of 243 branches covered. The
top's run gave setup +0.560 ns and hold +0.067 ns, 0 cells added, removed or
resized against the base's routed netlist, 28 of 30 mutants caught with
survivors 7 and 24, 100% of 884 lines and 348 of 355 branches covered, and
its die area of 5,864,329 um2 as its one open item.

The project's own scripts gave: flat timing setup +0.268 ns and hold +0.048
ns with every driver annotated, as in release 1.4; paths into ``result[0]``
at setup +1.386 ns and hold +0.407 ns; compliance 0 violations at both
levels; electromigration at 53.0% of the limit at the top and 30.1% in the
partition (release 1.4: 52.9% and 29.9%); clock slew 0.087 and 0.176 ns;
the top's insertion 1.603 to 2.566 ns at the slow corner; and the top's
utilization of 47.95%, listed. Power rose from 23.9 to 24.0 mW in the
partition and from 165.4 to 165.6 mW at the top.

The picture of the ECO window (``doc/images/stripe_pipeline_eco_window.png``,
written by ``flow/eco/draw_window.tcl`` in step 2) marks the new cells and
nets, spread over the free sites of the 80 um window. The top's picture
equals release 1.4's byte for byte.

After the run, the datasheet script took the base's DEF for the
partition's run, since an ECO run also reads that DEF as its ``[frozen]``
start. The script now looks up the run's own folder first, and the
datasheet's tables were written again from this run's build.

4. Release bars
===============

The sign-off command's release bars were applied to the same build, in the
clean checkout, each level in a folder of its own, with an empty ``HOME``:

::

    signoff run signoff/stripe_pipeline_eco.toml --release -j 4 --out build/signoff_release/stripe_pipeline_eco
    signoff run signoff/lbp_top_eco.toml --release -j 6 --out build/signoff_release/lbp_top_eco

The partition's started at 22:22:35, after step 3, and the top's at
23:00:40, after step 7.

===================  =============================================  ============
Configuration        Verdict                                        Wall time
===================  =============================================  ============
stripe_pipeline_eco  SIGNOFF PASS, 31 passed (lock included)        17 min 10 s
lbp_top_eco          SIGNOFF FAIL, 32 passed, failed: goals         20 min 4 s
===================  =============================================  ============

The release bars allow no open item, so the top cannot meet them until its
die-area goal is met. The excerpts are
``runs/excerpts/stripe_pipeline_eco_release.txt`` and
``runs/excerpts/lbp_top_eco_release.txt``, and those of the whole runs
``runs/excerpts/*_eco_signoff.txt``.

5. Not run
==========

The ECO stage was not run with an antenna diode forced onto a new net. The
antenna deck without diode credit was not run on the ECO layout. The
protocol models were not run (``make model`` is outside CI, and the bank
protocol did not change). The base configurations ``stripe_pipeline`` and
``lbp_top`` were not run, since their layouts are release 1.4's, whose DEFs
step 1 repeated.
