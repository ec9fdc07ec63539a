.. ============================================================================
.. 014_clean_signoff.rst  make signoff of release 1.2 from a clean checkout
.. ============================================================================

=======================================================
Run 014: make signoff of release 1.2, clean checkout
=======================================================

1. Command
==========

The repository was cloned at commit ``6a1b4de``, which holds the top's
layout change of run record 013 with its hand-off views and sign-off record
and the testbench's review parts 9 and 10, into a new folder beside the
project's working copy. Its ``build/`` was made a link to a new, empty
folder, and ``make signoff`` was run there once, with an empty ``HOME`` and
the default thread count of 4, under ``/usr/bin/time -v``:

::

    git clone <repository> clean && cd clean
    mkdir <empty folder> && ln -s <empty folder> build
    /usr/bin/time -v env HOME=$(mktemp -d) make signoff

It ended with ``make signoff: 0 steps failed`` and exit status 0 after
**1 h 23 min 8 s** of wall time, at a peak of 5,486,568 kB of resident
memory. The CI run of the same commit (``.ci/run`` on a second fresh clone)
shared the machine for its first 51 minutes, and the release-bar runs of
section 5 for its last 15.

2. Steps
========

The run started at 06:53:38 UTC. The end times come from the files that each
step wrote last. Steps 4 and 9 wrote reports that ``make release`` wrote
again, so their end is given to the minute from the step after.

=====  ==============================================================  =========  ===============================================
Step   Command                                                         Ended      Result
=====  ==============================================================  =========  ===============================================
1      ``make final-stripe views-stripe release-views-stripe``         06:54:30   partition RTL to GDS, views and hand-off views
2      ``signoff run signoff/stripe_pipeline.toml``                    07:14:46   SIGNOFF PASS, 30 passed
3      ``make equiv-stripe``                                           07:14:59   equivalent
4      ``make check-floorplan-stripe compliance-stripe                 07:17      13, 5 and 14 passed, 0 failed
       targets-stripe``
5      ``make scan-shift-stripe reset-x-rtl reset-x-stripe-netlist``   07:17:45   8 of 8 chains; RTL and netlist reset passed
6      ``make final-top release-views-top``                            07:20:48   top RTL to GDS, views and hand-off views
7      ``signoff run signoff/lbp_top.toml``                            07:55:46   SIGNOFF OPEN, 31 passed, open: goals
8      ``make equiv-top``                                              07:56:07   equivalent
9      ``make check-floorplan-top compliance-top targets-top           08:02:13   floorplan 20 passed and 1 listed
       scan-shift-top reset-x-top-netlist``                                       (utilization); compliance 5 and targets
                                                                                  17 passed; 8 of 8 chains; netlist reset passed
10     ``make flat-timing``                                            08:08:38   17 passed, 0 failed
11     ``make release``                                                08:16:45   hand-off sets, manifests and datasheet tables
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
Setup slack, slow (ns)     +0.596           +0.318
Hold slack, fast (ns)      +0.111           +0.071
Die area (um2)             632,195          6,188,026
Cell area (um2)            4.2675e+05       6.6933e+05
Wire length (um)           9.7886e+05       5.3761e+06
Power, typical (mW)        24.4             164.1
Cells at synthesis         20,987           28,513
Timed endpoints            22,470           24,881
Mutant survivors           18, 100          5, 11, 14
=========================  ===============  ================

The project's own scripts gave the figures below on the same build.

* Flat timing: setup +0.198 ns (func, slow, from ``u_allocator.slot_odd``
  to ``u_bank5.write_data[16]``), hold +0.050 ns (func and shift, fast, at
  ``u_bank8.u_macro/A_DIN[17]``), 0 of 139,096 drivers partly annotated.
* Top compliance: 0 of 50,583 reserved-track shapes, 0 of 7,141 straps,
  0 of 2,416 trunk wires, 0 of 2,728 trunk shapes, 0 of 14,559 padded
  cells.
* Top targets: 41,339 instances; worst electromigration share 28.5% (a
  cell's 0.26 um Metal1 supply pin); clock slew 0.099 ns at the slow
  corner; insertion at the slow corner 1.108 to 2.025 ns by sink group
  (spine 1.929 to 2.006, bank 1.911 to 2.025, SRAM 1.108 to 1.220,
  partition 1.906 to 1.924).
* Floorplan: top utilization 39.98% of the free area, listed as
  ``floorplan_top_utilization``.
* Equivalence of the top's final netlist: 24 black boxes compared at their
  pins, 121,584 fill cells left out and 23 antenna diodes set aside.

At the slow corner the registers of both levels now spread over 0.119 ns
(1.906 to 2.025 ns), against 0.134 ns in run record 012, and the SRAM clock
pins lead them by about 0.8 ns, so the whole spread is 0.917 ns.

4. Equality with the signed-off layout
======================================

The routed DEFs equal those of run record 013 for the top (SHA-256
``3b9fb47f...``) and of run 13 for the partition (``b0e7f674...``). The
rebuilt check of both sign-off runs found the committed LEF, Liberty and SDC
equal to those just written.

5. Release bars
===============

The sign-off command's release bars were applied to the same build, in the
clean checkout, each level in a folder of its own, with an empty ``HOME``:

::

    signoff run signoff/stripe_pipeline.toml --release -j 4 --out build/signoff_release/stripe_pipeline
    signoff run signoff/lbp_top.toml --release -j 6 --out build/signoff_release/lbp_top

Both started at 08:02 UTC, while steps 9 to 11 of section 2 were running.

===============  =============================================  ============
Level            Verdict                                        Wall time
===============  =============================================  ============
stripe_pipeline  SIGNOFF PASS, 30 passed (lock included)        25 min 38 s
lbp_top          SIGNOFF FAIL, 31 passed, failed: goals         19 min 23 s
===============  =============================================  ============

Both compared the lock and passed it, and both passed their record check.
The release bars allow no open item, so the top cannot meet them until its
die-area goal is met. The excerpts are
``runs/excerpts/stripe_pipeline_release.txt`` and
``runs/excerpts/lbp_top_release.txt``, and those of the whole runs
``runs/excerpts/*_signoff.txt``.

6. Antenna deck by hand, and what was not run
============================================

* The copy of the kit's antenna deck that gives no credit to a diode that
  only a higher metal joins (run record 011) was run by hand with KLayout at
  four threads on this run's top GDS (``build/lbp_top/final/lbp_top.gds``,
  55,018,971 polygons). It gave 0 results in 52 minutes. It is not part of
  ``make signoff``, and no bad input was run through it.
* The sign-off command's mutant check counts top mutants 5, 11 and 14 and
  partition mutants 18 and 100 as survivors, as before; ``make
  formal-mutants`` proves each to change no port, and ran in the CI run of
  this commit, not in ``make signoff``.
