.. ============================================================================
.. 012_clean_signoff.rst  make signoff of release 1.1 from a clean checkout
.. ============================================================================

=======================================================
Run 012: make signoff of release 1.1, clean checkout
=======================================================

1. Command
==========

The repository was cloned at commit ``6d1597a``, which holds the top's flow
changes of run record 011 with its hand-off views and sign-off record, into a
new folder beside the project's working copy. Its ``build/`` was made a link
to a new, empty folder, and ``make signoff`` was run there once, with an
empty ``HOME`` and the default thread count of 4, under ``/usr/bin/time -v``:

::

    git clone <repository> clean && cd clean
    mkdir <empty folder> && ln -s <empty folder> build
    /usr/bin/time -v env HOME=$(mktemp -d) make signoff

It ended with ``make signoff: 0 steps failed`` and exit status 0 after
**1 h 47 min 24 s** of wall time, at a peak of 5,848,380 kB of resident
memory. Other runs shared the machine for part of that time (the release-bar
run of the partition, section 4).

2. Steps
========

The run started at 00:28:42 UTC. The end times come from the files that each
step wrote last. Steps 4 and 9 wrote reports that ``make release`` wrote
again, so their end is given to the minute from the step after.

=====  ==============================================================  =========  ===============================================
Step   Command                                                         Ended      Result
=====  ==============================================================  =========  ===============================================
1      ``make final-stripe views-stripe release-views-stripe``         00:30:00   partition RTL to GDS, views and hand-off views
2      ``signoff run signoff/stripe_pipeline.toml``                    00:53:37   SIGNOFF PASS, 30 passed
3      ``make equiv-stripe``                                           00:53:54   equivalent
4      ``make check-floorplan-stripe compliance-stripe                 00:56      13, 5 and 14 passed, 0 failed
       targets-stripe``
5      ``make scan-shift-stripe reset-x-rtl reset-x-stripe-netlist``   00:56:54   8 of 8 chains; RTL and netlist reset passed
6      ``make final-top release-views-top``                            00:59:51   top RTL to GDS, views and hand-off views
7      ``signoff run signoff/lbp_top.toml``                            01:48:38   SIGNOFF OPEN, 31 passed, open: goals
8      ``make equiv-top``                                              01:49:08   equivalent
9      ``make check-floorplan-top compliance-top targets-top           01:56:47   floorplan 20 passed and 1 listed
       scan-shift-top reset-x-top-netlist``                                       (utilization); compliance 5 and targets
                                                                                  17 passed; 8 of 8 chains; netlist reset passed
10     ``make flat-timing``                                            02:05:14   17 passed, 0 failed
11     ``make release``                                                02:16:05   hand-off sets, manifests and datasheet tables
=====  ==============================================================  =========  ===============================================

The clean checkout stood beside the project's working copy, so both sign-off
runs compared the lock and passed it, and both passed their record check
(17 of 17 and 18 of 18 figures within 2% of ``runs/signoff.csv``).

3. Figures
==========

The sign-off figures are those of the command's ``figures:`` line in each
run.

=========================  ===============  ================
Figure                     stripe_pipeline  lbp_top
=========================  ===============  ================
Setup slack, slow (ns)     +0.596           +0.421
Hold slack, fast (ns)      +0.111           +0.066
Die area (um2)             632,195          6,188,026
Cell area (um2)            4.2675e+05       6.7544e+05
Wire length (um)           9.7886e+05       5.4115e+06
Power, typical (mW)        24.4             164.6
Cells at synthesis         20,987           28,513
Timed endpoints            22,470           24,881
Mutant survivors           18, 100          5, 11, 14, 94, 99, 106
=========================  ===============  ================

The project's own scripts gave the figures below on the same build.

* Flat timing: setup +0.279 ns (func, slow), hold +0.044 ns (func and
  shift, fast), 0 of 139,792 drivers partly annotated.
* Top compliance: 0 of 57,992 reserved-track shapes, 0 of 7,141 straps,
  0 of 2,781 trunk wires (longest stub 1.76 um), 0 of 3,302 trunk shapes,
  0 of 14,619 padded cells.
* Top targets: 42,048 instances; worst electromigration share 17.5%; clock
  slew 0.103 ns at the slow corner; insertion at the slow corner 1.553 to
  2.084 ns by sink group (spine 1.971 to 2.064, bank 1.950 to 2.084, SRAM
  1.553 to 1.639, partition 1.985 to 2.022).
* Floorplan: top utilization 40.16% of the free area, listed as
  ``floorplan_top_utilization``.

4. Equality with the signed-off layout
======================================

The routed DEFs equal those of run record 011 for the top (SHA-256
``25eef9fa...``) and of run 13 for the partition (``b0e7f674...``), and the
top's final netlist equals that of run 22. The rebuilt check of both sign-off
runs found the committed LEF, Liberty and SDC equal to those just written.

5. Release bars
===============

The sign-off command's release bars were applied to the same build in the
project's working copy, with the sources of commit ``6d1597a`` and the
documents of this record not yet committed, each level in a folder of its
own:

::

    signoff run signoff/stripe_pipeline.toml --release -j 4 --out build/signoff_release/stripe_pipeline
    signoff run signoff/lbp_top.toml --release -j 6 --out build/signoff_release/lbp_top

The partition's run overlapped the top's whole run of section 2, and the
top's run overlapped the last steps and the CI run of the release commit.

===============  =============================================  ============
Level            Verdict                                        Wall time
===============  =============================================  ============
stripe_pipeline  SIGNOFF PASS, 30 passed (lock included)        30 min 9 s
lbp_top          SIGNOFF FAIL, 31 passed, failed: goals         26 min 5 s
===============  =============================================  ============

The release bars allow no open item, so the top cannot meet them until its
die-area goal is met. The excerpts are
``runs/excerpts/stripe_pipeline_release.txt`` and
``runs/excerpts/lbp_top_release.txt``, and those of the whole runs
``runs/excerpts/*_signoff.txt``.
