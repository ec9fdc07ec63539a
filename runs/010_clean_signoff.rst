.. ============================================================================
.. 010_clean_signoff.rst  make signoff from a clean checkout, and the release bars
.. ============================================================================

==========================================================
Run 010: make signoff from a clean checkout, release bars
==========================================================

1. Command
==========

The repository was cloned at commit ``d52bb41`` into a new folder, its
``build/`` made a link to a new, empty folder, and ``make signoff`` was run
there once, with an empty ``HOME`` and the default thread count of 4, under
``/usr/bin/time -v``:

::

    git clone <repository> clean && cd clean
    mkdir ../clean-build && ln -s ../clean-build build
    /usr/bin/time -v env HOME=$(mktemp -d) make signoff

It ended with ``make signoff: 0 steps failed`` and exit status 0 after
**1 h 42 min 25 s** of wall time, at a peak of 6.2 GB of resident memory. The
sign-off command ran with its default core count.

A first attempt on commit ``9f7c3bf`` ran the four-state reset simulation
of the top's netlist in the partition's step, before the top had been built,
and that simulation failed with ``missing or empty input
build/lbp_top/final/lbp_top.v``. The step list was mended in ``d52bb41``
(the top netlist's reset simulation moved into the top's step), the attempt
was stopped during the top's sign-off run, and the run above was started
again from an empty build folder.

2. Steps
========

The end times come from the files that each step wrote last; the run
started at 18:13:22 UTC.

=====  ==============================================================  =========  ===============================================
Step   Command                                                         Ended      Result
=====  ==============================================================  =========  ===============================================
1      ``make final-stripe views-stripe release-views-stripe``         18:14:28   partition RTL to GDS, views and hand-off views
2      ``signoff run signoff/stripe_pipeline.toml``                    18:36:32   SIGNOFF PASS, 29 passed
3      ``make equiv-stripe``                                           18:36:47   equivalent
4      ``make check-floorplan-stripe compliance-stripe                 18:39      13, 5 and 14 passed, 0 failed
       targets-stripe``
5      ``make scan-shift-stripe reset-x-rtl reset-x-stripe-netlist``   18:39:49   8 of 8 chains; RTL and netlist reset passed
6      ``make final-top release-views-top``                            18:42:36   top RTL to GDS, views and hand-off views
7      ``signoff run signoff/lbp_top.toml``                            19:27:05   SIGNOFF OPEN, 30 passed, open: goals
8      ``make equiv-top``                                              19:27:35   equivalent
9      ``make check-floorplan-top compliance-top targets-top           19:36:28   floorplan 20 passed and 1 listed
       scan-shift-top reset-x-top-netlist``                                       (utilization); compliance 5 and targets
                                                                                  17 passed; 8 of 8 chains; netlist reset passed
10     ``make flat-timing``                                            19:44:33   17 passed, 0 failed
11     ``make release``                                                19:55:48   hand-off sets, manifests and datasheet tables
=====  ==============================================================  =========  ===============================================

The sign-off command's lock check was not applicable in the clean checkout
(``there is no ../shared/lock, so nothing was compared``), because the
checkout stood outside the project's home. It passed in the release runs of
section 4, which were made in the project's working copy on the same build.

3. Figures
==========

The sign-off figures are those of the command's ``figures:`` line in each
run. Both sign-off runs passed their record check against
``runs/signoff.csv`` (17 of 17 and 18 of 18 items), so every main figure lies
within the record's 2%.

=========================  ===============  ================
Figure                     stripe_pipeline  lbp_top
=========================  ===============  ================
Setup slack, slow (ns)     +0.596           +0.501
Hold slack, fast (ns)      +0.111           +0.060
Die area (um2)             632,195          6,188,026
Cell area (um2)            4.2675e+05       7.135e+05
Wire length (um)           9.7886e+05       5.323e+06
Power, typical (mW)        24.4             159.9
Cells at synthesis         20,987           28,513
Timed endpoints            22,470           24,885
Mutant survivors           18, 100          5, 11, 14, 94, 99, 106
=========================  ===============  ================

The project's own scripts gave the figures below on the same build.

* Flat timing: setup +0.346 ns (func, slow), hold +0.042 ns (func and
  shift, fast), 0 of 146,347 drivers partly annotated.
* Top compliance: 0 of 58,176 reserved-track shapes, 0 of 7,141 straps,
  0 of 2,555 trunk wires, 0 of 2,788 trunk shapes, 0 of 14,531 padded cells.
* Top targets: 50,598 instances; worst electromigration share 24.5%; clock
  slew 0.099 ns at the slow corner; insertion at the slow corner 1.822 to
  2.354 ns by sink group (spine 2.217 to 2.354, bank 2.215 to 2.354, SRAM
  1.822 to 1.891, partition 2.162 to 2.173).
* Floorplan: top utilization 40.05% of the free area, listed as
  ``floorplan_top_utilization``. The listed figure was 40.15% before this run;
  it came from a floorplan check on an earlier placement in the working
  build folder, and the check of the placed DEF that both sign-off runs read
  gives 40.05% (54,033 cells counted). The listed text now gives 40.05%.

4. Equality with the signed-off layout
======================================

The routed DEFs equal those of runs 13 and 14 (SHA-256 ``b0e7f674...`` for
the partition and ``e99a836c...`` for the top), and the rebuilt check of both
sign-off runs found the committed LEF, Liberty and SDC equal to those just
written. The sign-off command's extraction of every corner at both levels
equals that of the earlier sign-off runs except the ``*DATE`` line in its
third line, so the SPEF checksums in the manifests changed and nothing else
in them.

5. Release bars
===============

The sign-off command's release bars were applied to the same build in the
project's working copy, with the sources of commit ``b2dc06e`` (those of
``d52bb41`` with the utilization text of the pending list corrected), each
level in a folder of its own so that the whole runs' reports stayed in
place:

::

    signoff run signoff/stripe_pipeline.toml --release -j 4 --out build/signoff_release/stripe_pipeline
    signoff run signoff/lbp_top.toml --release -j 10 --out build/signoff_release/lbp_top

The two ran side by side. A first try with ``--record`` added was refused
by the command (``CI and releases compare figures with the record; write it
in a run of your own``), so ``runs/signoff.csv`` stays as written by the
last recording run on this layout, and both whole runs of section 2 and both
release runs passed their record check against it.

===============  =============================================  ============
Level            Verdict                                        Wall time
===============  =============================================  ============
stripe_pipeline  SIGNOFF PASS, 30 passed (lock included)        27 min 5 s
lbp_top          SIGNOFF FAIL, 31 passed, failed: goals         24 min 12 s
===============  =============================================  ============

The top's one failed check is its die-area goal, 6,188,026 um2 against
5,500,000 um2, which ``signoff/pending`` lists and which the whole run
therefore gave as OPEN. The release bars allow no open item, so the top
cannot meet them until that goal is met. The excerpts are
``runs/excerpts/stripe_pipeline_release.txt`` and
``runs/excerpts/lbp_top_release.txt``.
