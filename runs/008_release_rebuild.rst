.. ============================================================================
.. 008_release_rebuild.rst  Hand-off set and its rebuild at two threads
.. ============================================================================

=================================================
Run 008: hand-off set, and a rebuild at 2 threads
=================================================

``make release`` was first run on the shared build of runs 13 and 14, which
had been made at eight threads (``THREADS=8``, read back from its stage
stamps) and signed off at both levels. Both levels were then rebuilt from
the RTL in a folder of their own at two threads (``make final-stripe
views-stripe final-top THREADS=2``, about four and a half minutes), and
``make release`` was run a second time on that rebuild, with the same
sign-off runs, into a separate build folder. The commands were:

.. code-block:: sh

   make release RELEASE_FROM=<shared build> THREADS=2
   make release BUILD=<second folder> RELEASE_FROM=<rebuild> RELEASE_SIGNOFF=<shared build>/signoff THREADS=2

The first run took 14.8 minutes and the second 12.9, most of it in the
targets check. Both found the verdict PASS in each level's sign-off report,
passed the check that the runs had read the DEF, GDS and netlist handed off,
and wrote the same datasheet tables.

The checksums of the two hand-off sets are compared below. Every file
repeats.

=============================  ===========================  =======  ========================================
Files of each level            Made by                      Repeats  Why
=============================  ===========================  =======  ========================================
``.odb``, ``.def``             layout flow, at 8 and at 2   yes      placement, tree, repair and routing gave
                               threads                               the same result at both thread counts
``.gds``                       GDS merge                    yes      the merge writes no date
``.v``, ``.pg.v``              release, from the database   yes      same database
``_<mode>.sdc``                release, from the database   yes      same database and parasitics, so the
                               and the flow's extraction             same reference pin; written without a
                                                                     date
``.lef``, ``_<corner>.lib``    release, one session a       yes      same database and parasitics
                               corner
``_<corner>.spef``             the sign-off run             yes      copied from the one sign-off run; the
                                                                     sign-off extraction was not repeated
``compliance.txt``             compliance check             yes      same DEF
``MANIFEST``                   release                      no       its line of sources names the commit
                                                                     at which make release ran
=============================  ===========================  =======  ========================================

Inside the build folders, every stage's database, DEF, netlist, SPEF and
view of both levels equals the shared build's. The files that differ are
the stage stamps, which hash the command and so the build folder's path,
and three reports (``place/congestion.rpt`` of both levels and the top's
``place/ir.rpt``), which differ only in the path of the build folder and in
the wall and processor times that the tool prints. The partition's views,
written again from the shared build's database, equal the ones that the
top's sign-off run read.

The checks of ``make release`` were each seen to fail once on a bad input,
on copies in a scratch folder: a sign-off report whose DEF checksum was
changed (``... differs from the build/lbp_top/final/lbp_top.def that the
sign-off run ... read``), an abstract with the layout tool's name added on
its second line (``... still names ... after its first line``) and a
compliance report with two padding violations (``the compliance report of
lbp_top has no passing padding item``). Each stopped the collection with
exit 1 before anything was copied to ``release/``.

The ``rebuilt`` check of the sign-off command was run alone on each level
(``signoff run signoff/<level>.toml --only rebuilt``) and passed 6 of 6
items at both. Not run here: a whole sign-off run, which would also extract
the parasitics again, and a second rebuild at the same thread count.
