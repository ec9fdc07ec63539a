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
====  ===============  ======================  ========  =========  ========  ========  =====  ===========  ==================

Runs 1 and 5 to 8 time ideal clocks, and their hold is at the slow corner.
The top's overflow is at the plan's 60% budget, WNS after setup repair at
placement, and area is the top's own cells. Run 9 gives the worst WNS and TNS
and the best overflow of its ten tries, none better than run 6. Runs 3 and 4 are the figures of the sign-off
command; run 4 follows the constraint fix of run 3.

2. Sign-off figures
===================

``signoff.csv`` holds the main figures of the last passing sign-off run of
each level, written by the sign-off command's record option. The excerpts
folder holds the verdict lines of those runs.
