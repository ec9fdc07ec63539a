.. ============================================================================
.. README.rst  Table of layout and sign-off runs
.. ============================================================================

===========
Layout runs
===========

1. Runs
=======

Each run that reached a stage is listed below, at the slow corner with 5%
OCV and 0.2 ns setup uncertainty unless the stage says otherwise. Hold is at
the fast corner once a tree exists. A dash means the figure does not exist at
that stage. The records in this folder give the cause and fix of each run
that decided something.

====  ===============  ======================  ========  =========  ========  ========  =====  ===========  ==================
Run   Level            Stage reached           WNS (ns)  TNS (ns)   Hold      Overflow  DRC    Area (um2)   Record
====  ===============  ======================  ========  =========  ========  ========  =====  ===========  ==================
1     stripe_pipeline  detailed placement      +0.244    0          +0.325    0         -      413,640      ``001``
2     stripe_pipeline  routed, extracted       -0.253    -0.253     +0.101    0         0      429,693      ``002``
3     stripe_pipeline  sign-off                -0.190    -0.190     +0.105    0         0      426,792      ``002``
4     stripe_pipeline  sign-off, PASS          +0.549    0          +0.106    0         0      426,792      ``002``
5     lbp_top          global route, plan A    +0.093    0          -0.727    243,004   -      1,059,336    ``003``
6     lbp_top          global route, B         +0.221    0          -0.73     35,228    -      1,038,512    ``003``
7     lbp_top          global route, C         -0.433    -          -         94,637    -      -            ``003``
8     lbp_top          global route, D         +0.337    0          -         46,931    -      -            ``003``
9     lbp_top          ten select tries on B   -2.645    -650.4     -         45,310    -      -            ``004``
10    lbp_top          global route, shared    +0.393    0          -         13,959    -      -            ``005``
                       lines, seed 1
11    lbp_top          routed, old crossbar    -         -          -         -         0      -            ``006``
12    lbp_top          sign-off, shared lines  -0.186    -0.723     +0.025    286       0      688,370      ``006``
13    stripe_pipeline  sign-off, PASS          +0.596    0          +0.111    0         0      426,751      ``002``
14    lbp_top          sign-off, PASS          +0.501    0          +0.060    53        0      713,496      ``006``
15    lbp_top          global route, area A    -0.834    -8.432     -         104,357   -      836,132      ``007``
16    lbp_top          global route, area B    -1.057    -20.770    -         118,127   -      842,981      ``007``
17    lbp_top          global route, area C    -2.222    -253.138   -         103,591   -      848,130      ``007``
18    both levels      rebuilt at two threads  -         -          -         -         -      -            ``008``
19    both levels      make signoff, clean     +0.501    0          +0.060    53        0      713,496      ``010``
                       checkout
20    lbp_top          sign-off subset, ties,  -0.219    -          +0.061    87        0      -            ``011``
                       diodes, stacks, ports
21    lbp_top          sign-off subset, and    -0.042    -          +0.065    64        0      -            ``011``
                       the clock tree
22    lbp_top          sign-off, and buf_2     +0.421    0          +0.066    69        0      675,441      ``011``
                       at the least
23    lbp_top          sign-off subset, and    +0.054    -          +0.037    327       0      -            ``011``
                       no placer repeaters
24    both levels      make signoff, clean     +0.421    0          +0.066    69        0      675,441      ``012``
                       checkout
25    lbp_top          sign-off subset, SRAM   +0.178    -          +0.080    67        0      -            ``013``
                       clock lead 0.8 ns
26    lbp_top          route stage, lead       -         -          -         -         -      -            ``013``
                       1.1 ns (trunk rule)
27    lbp_top          route stage, lead 0.8   -         -          -         -         -      -            ``013``
                       ns, slew 0.75 ns
28    lbp_top          sign-off subset, slew   +0.547    -          +0.050    -         0      -            ``013``
                       limit 0.75 ns
29    lbp_top          sign-off subset, no     +0.203    -          +0.069    64        0      -            ``013``
                       ``inv_1``
30    lbp_top          sign-off, lead 0.8 ns   +0.318    0          +0.071    78        0      669,332      ``013``
                       and no ``inv_1``
31    both levels      make signoff, clean     +0.318    0          +0.071    78        0      669,332      ``014``
                       checkout
32    lbp_top          global route, release   +0.206    0          -         3,099     -      821,742      ``015``
                       1.2 rebuilt
33    lbp_top          global route, tier      +0.382    0          -         2,239     -      825,503      ``015``
                       selects, release 1.2
                       floorplan
34    lbp_top          global route, tier      -0.482    -5.044     -         47,193    -      895,806      ``015``
                       registers at the goal
35    lbp_top          global route, tier      -0.440    -10.237    -         39,217    -      830,244      ``015``
                       selects at the goal
36    lbp_top          detailed placement,     -         -          -         -         -      -            ``015``
                       45 um channels
37    lbp_top          global route, 50 um     -0.418    -6.053     -         38,392    -      821,535      ``015``
                       channels at the goal
38    both levels      make signoff, clean     +0.318    0          +0.071    78        0      669,332      ``016``
                       checkout
39    stripe_pipeline  sign-off, 498.96 um     +0.578    0          +0.108    0         0      425,321      ``017``
                       high
40    lbp_top          global route, tier      -1.362    -2.346     -         75,208    -      849,947      ``017``
                       bands at the goal
41    lbp_top          global route, tier      -1.025    -2.012     -         76,470    -      844,453      ``017``
                       bands, 60 um channels
42    lbp_top          global route, tiers     -1.300    -1.300     -         41,976    -      829,288      ``017``
                       at the goal
43    lbp_top          global route, tier      +0.490    0          -         35,528    -      844,995      ``017``
                       bands, 440 um spine
44    lbp_top          global route, tiers,    -2.493    -37.371    -         14,725    -      857,090      ``017``
                       440 um spine
45    lbp_top          global route, tiers,    -1.358    -2.077     -         2,841     -      828,851      ``017``
                       460 um spine
46    lbp_top          global route, tier      +0.371    0          -         37,352    -      859,242      ``017``
                       bands, 490 um spine
47    lbp_top          global route, tiers,    +0.517    0          -         2,184     -      829,658      ``017``
                       490 um spine
48    lbp_top          route stage, 490 um     +0.708    0          +0.039    63        0      -            ``017``
                       spine
49    lbp_top          sign-off, 490 um        +0.560    0          +0.067    63        0      701,235      ``017``
                       spine
50    both levels      make signoff, clean     +0.560    0          +0.067    63        0      701,235      ``018``
                       checkout
51    stripe_pipeline  ECO stage, release 1.5  +0.356    0          +0.095    -         0      426,380      ``019``
52    stripe_pipeline  ECO sign-off, PASS      +0.578    0          +0.108    -         0      426,380      ``019``
53    lbp_top          ECO sign-off subsets    +0.560    0          +0.067    -         0      701,235      ``019``
54    both levels      make signoff, clean     +0.560    0          +0.067    -         0      701,235      ``020``
                       checkout, release 1.5
55    stripe_pipeline  spare base, sign-off    +0.492    0          +0.114    -         0      435,463      ``021``
56    stripe_pipeline  metal-only ECO,         +0.492    0          +0.114    -         0      435,463      ``021``
                       sign-off
57    lbp_top          spare base, sign-off    +0.251    0          +0.066    -         0      705,147      ``021``
58    lbp_top          metal-only ECO,         +0.251    0          +0.066    -         0      705,147      ``021``
                       sign-off
59    both levels      make signoff, clean     +0.251    0          +0.066    -         0      705,147      ``022``
                       checkout, release 1.6
60    stripe_pipeline  sign-off subset,        +0.632    0          +0.101    -         0      -            ``023``
                       release 1.7 sources
61    lbp_top          route stage, 5 um       -         -          -         -         -      -            ``023``
                       keep-out (trunk rule)
62    lbp_top          sign-off subset, 13 um  +0.475    -          +0.065    -         0      -            ``023``
                       keep-out
63    both levels      tree stage, plain       -3.137    -1802.0    +0.119    -         -      -            ``023``
                       repair in shift
64    both levels      sign-off, repair in     +0.437    0          +0.091    -         0      692,290      ``023``
                       shift where it misses
65    both levels      make signoff, clean     +0.437    0          +0.091    -         0      692,290      ``024``
                       checkout, release 1.7
====  ===============  ======================  ========  =========  ========  ========  =====  ===========  ==================

Runs 1, 5 to 8 and 10 time ideal clocks, and their hold is at the slow
corner. The top's overflow is at the plan's 60% budget up to run 10, and at
the route stage's own layer shares from run 12 on, where no gcell edge was
short of real tracks. WNS is after setup repair at placement up to run 10.
Area is the top's own cells. Run 9 gives the worst WNS and TNS and the best
overflow of its ten tries, none better than run 6. Runs 3, 4 and 12 to 14
are the figures of the sign-off command; run 4 follows the constraint fix of
run 3, and run 14 the fixes of run 12 (record 006). Run 13 is the partition
rebuilt with the route stage's trunk access steps, on the frozen RTL. Run 18
rebuilt both levels at two threads. Every database, DEF, netlist, SPEF and
view equals that of runs 13 and 14, so their figures stand, and no sign-off
run was made on it. Run 19 is one ``make signoff`` from a clean checkout;
its slack and area are the top's from the sign-off command, its DEFs equal
those of runs 13 and 14, and the partition's figures are those of run 13.
Runs 20 to 23 rebuild the top from its floorplan with the changes of record
011, each on top of the one before except run 23, which adds its change to
run 22. Their slack is the sign-off command's, from the checks routing,
antenna, slack, electrical and clocks alone, and run 22 is also a whole
sign-off run. Run 24 is one ``make signoff`` from a clean checkout of the
layout of run 22, with the partition of run 13. Runs 25 to 30 rebuild the
top from its tree (runs 25 to 28) or its floorplan (runs 29 and 30)
with the changes of record 013. Their slack is that of the same sign-off subset, runs 26 and 27
stopped at the route stage's trunk rule, run 28's overflow was not kept,
and run 30 is also a whole sign-off run. Run 31 is one ``make signoff`` from
a clean checkout of the layout of run 30, with the partition of run 13.
Runs 32 to 37 are the trial layouts of record 015, each rebuilt by
``make groute-top`` (run 32) or ``make trial-top`` from the checkout. They
time ideal clocks after setup repair at placement, their overflow is at the
route stage's layer shares, their area is the top's placed cells, and run
36 stopped in detailed placement. Run 38 is one ``make signoff`` from a
clean checkout of release 1.3, whose layout equals that of run 31. Run 39 is
the partition of record 017 under the whole sign-off, whose only failed check
compared the views of release 1.3 until the new ones were committed. Runs 40
to 47 are the trial layouts of record 017 at global route, rebuilt by
``make trial-top`` from the checkout, or by ``make groute-top`` for run 47,
which is the layout in use; their figures are as for runs 32 to 37. Run 48
is that layout's route stage, whose hold is at the fast corner, with the
route stage's own overflow, and run 49 its whole sign-off with the record
option, whose only failed check read the partition's earlier report and
whose open item is the die-area goal. Run 50 is one ``make signoff`` from a
clean checkout of the layout of runs 39 and 49, whose DEFs it repeated.
Runs 51 to 54 are release 1.5's rounding ECO (records 019 and 020). Run 51
is the ECO stage on run 50's routed partition, whose slack is the stage's
own after extraction and whose area is the sign-off command's cell area of
the result. Run 52 is the ECO partition's whole sign-off with the record
option, and run 53 the top's ECO configuration under the checks that give
its recorded figures, its whole run having been stopped (record 019). The
top's routed database is run 50's in both. Run 54 is one ``make signoff``
from a clean checkout, which rebuilt run 50's DEFs, ran the ECO and signed
off both ECO configurations; its slack and area are the top's.
Runs 55 to 59 are release 1.6 (records 021 and 022). Runs 55 and 57 are the
whole sign-off runs of the bases with spare cells, run 56 that of the
metal-only ECO on run 55's routed partition, and run 58 that of the top's
ECO configuration, whose routed database is run 57's. All four are whole
runs with the record option, and their slack and area are the sign-off
command's. Run 59 is one ``make signoff`` from a clean checkout, which
rebuilt release 1.4's DEFs and release 1.5's ECO, then the spare bases and
the ECO, and signed off all four release 1.6 configurations; its slack and
area are the top's.
Runs 60 to 65 are release 1.7 (records 023 and 024), laid out anew from
the patched sources. Run 60's slack is the sign-off subset of parasitics,
slack, clocks, sdc, constrained, exceptions and electrical on the first
partition, and run 62's the same subset on the top, whose only failed item
was shift setup from ``scan_en`` (-3.320 ns); its WNS is func's. Run 61 stopped at the route
stage's trunk rule. Run 63 gives the top's func slack at the tree stage
after a repair in shift with every move. Run 64 is the layout in use: its
figures are the top's whole sign-off run with the record option, and its
partition's whole run passed with setup +0.643 ns and hold +0.099 ns. Run
65 is one ``make signoff`` from a clean checkout; its slack and area are the
top's.

2. Sign-off figures
===================

``signoff.csv`` holds the main figures of the last sign-off run of each
configuration, written by the sign-off command's record option: those of
``stripe_pipeline`` and ``lbp_top`` on the layouts of run 64, and those of
release 1.5's and 1.6's configurations as their last runs left them. The excerpts folder
holds the verdict lines of the whole sign-off runs of run 65
(``*_signoff.txt``) and of its release-bar runs (``*_release.txt``), each of
which passed its record check against that file, written by
``runs/excerpt.py`` from each run's ``report.json``, and the flat timing
summary of run 65 (``flat_timing.txt``). The excerpts that earlier records
name stand in the repository at the commit of their release.

3. RTL freeze
=============

The RTL is frozen at commit ``2c5ea21``, the last commit that changes
``rtl/``, which moved each bank tier's arbiters and selects into a unit of
its own for the die-area goal (records 015 and 017, plan section 8). Runs 39
to 54 are on that RTL, runs 51 to 54 with the patches of ``eco/`` applied
to a copy, which leaves ``rtl/`` as it was frozen. The RTL before it was
frozen at ``ccf88fc``, after the changes that the top's first routes and
sign-off runs called for (records 005 and 006), and runs 13 to 38 are on
that RTL. An RTL change
needs a reason from a report, a review or a failing test, written in its
commit message.
