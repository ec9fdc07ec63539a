================================================
muskrat-lbp line-buffer pool: timing constraints
================================================

The block runs on one clock, ``clk``, in two timing modes. Each level has one
constraint file that serves both modes: ``constraints/lbp_top.sdc`` for the
top and ``constraints/stripe_pipeline.sdc`` for the partition. The variable
``SIGNOFF_MODE`` (Tcl or environment) selects the mode, and ``func`` applies
when it is unset. Both files are plain SDC that sources the sign-off helper
``/opt/signoff/sdc.tcl`` and nothing else, so synthesis, layout and sign-off
read the same text.

1. Clocks and modes
===================

The clock keeps its name in both modes, which are given below.

=====  ==============  =================  ================  =========================  =============
Mode   ``clk`` period  Setup uncertainty  Hold uncertainty  ``scan_en``                ``test_mode``
=====  ==============  =================  ================  =========================  =============
func   6.666 ns        0.20 ns            0.05 ns           0                          0
shift  20 ns           0.20 ns            0.05 ns           free, timed by its budget  1
=====  ==============  =================  ================  =========================  =============

In shift, ``scan_en`` takes its port budget and is timed like any input, so
that shift times the chains, the capture paths at 20 ns and the switch of
``scan_en`` between shift and capture, both ways, at the scan enable of every
scan flip-flop and the test enable of every clock gate: setup before the
next edge and hold after the edge that launches it, at the slow and the fast
corner with the same derates.

Every cell and net delay is derated by 5% (0.95 early, 1.05 late). The
largest fanout is 8, the Liberty limit of the kit, and no transition limit is
set. When ``clock_tree_built`` is 1 the clock is propagated. The flow reads
the file again after the clock tree is built, with ``clock_tree_built`` set
to 1, so that every port delay counts from the mean clock arrival at the
registers (``at_mean_arrival clk`` of the sign-off helper). Before the tree
the delays count from the ideal clock.

2. Top-level port budgets
=========================

The top's budgets are the specification's limits. Shift mode keeps the same
shares of its period: inputs 0.5% to 40.5%, outputs 0% to 45%. Every input,
the clock included, is driven by ``sg13g2_buf_4``, and every output carries
10 fF. The budgets by port group are given below.

============  ===================================================  ===  ===================  ====================
Group         Ports                                                Dir  func max / min (ns)  shift max / min (ns)
============  ===================================================  ===  ===================  ====================
west stream   ``in<s>_valid``, ``in<s>_pixel``, ``in<s>_sync``     in   2.7 / 0.1            8.1 / 0.1
west ready    ``in<s>_ready``                                      out  3.0 / 0.0            9.0 / 0.0
east stream   ``out<s>_valid``, ``out<s>_pixel``, ``out<s>_sync``  out  3.0 / 0.0            9.0 / 0.0
east ready    ``out<s>_ready``                                     in   2.7 / 0.1            8.1 / 0.1
north test    ``scan_en``, ``test_mode``, ``scan_in``              in   2.7 / 0.1            8.1 / 0.1
north status  ``config_error``, ``scan_out``                       out  3.0 / 0.0            9.0 / 0.0
reset         ``rst_n``                                            in   section 4            section 4
============  ===================================================  ===  ===================  ====================

3. Partition port budgets
=========================

The partition's budgets are derived from the top's structure around each
port. For an input, the budget covers what the top spends before the
partition's pin. For an output, it covers what the top spends after the pin,
up to and including the setup of the capturing register. The partition keeps
the rest of the cycle, which is 6.466 ns after the setup uncertainty less the
budget.

3.1 Planning figures
--------------------

The delays below were read from the slow Liberty
(``sg13g2_stdcell_slow_1p08V_125C``) in OpenSTA on single-cell paths, with
the 5% late derate added. They are estimates until the first routed top
replaces them.

=========================  =======  ============================================
Item                       Delay    Basis
=========================  =======  ============================================
register clock to output   0.40 ns  ``sg13g2_sdfrbp_1`` into 24 fF
register setup             0.35 ns  ``sg13g2_sdfrbp_1``, D input
buffered wire, per 300 um  0.25 ns  ``sg13g2_buf_4`` into 39 fF of wire and pin
4-to-1 select              0.35 ns  ``sg13g2_mux4_1``
one gate level             0.20 ns  ``sg13g2_a22oi_1``, ``sg13g2_nand2_1``
port register spread       0.30 ns  sign-off allows registers on port paths
                                    300 ps from their level's mean clock arrival
=========================  =======  ============================================

3.2 Top's part
--------------

The top's part of each group in func mode is built from those figures as
given below. Distances follow the floorplan: the spine is about 300 um wide,
the banks reach about 1.5 mm west of the partitions, and the southmost
partition's west edge is about 2 mm of wire from the north edge.

======================  =======================================================================  ==========
Group                   Top's part before or after the pin (ns)                                  Total (ns)
======================  =======================================================================  ==========
spine inputs            spine register 0.40, 300 um 0.25, spread 0.30                            0.95
spine outputs, arbiter  300 um 0.25, bank decode 0.35, 20-requester round robin 1.60,            2.85
                        grant register setup 0.35, spread 0.30
spine outputs, banks    1.5 mm west 1.25, 4-to-1 select 0.35, bank input register setup          2.25
                        0.35, spread 0.30
reset                   ``lbp_reset_sync`` stage 0.40, 2 mm to the southmost partition 1.70,     2.40
                        spread 0.30
test controls           north port 2.7, 2 mm buffer tree 1.70, spread 0.30                       4.70
scan inputs             last register of the top segment or of the partition to the north        2.40
                        0.40, up to 2 mm 1.70, spread 0.30
scan outputs            southmost partition to the north port: port 3.0, 2 mm 1.70, spread 0.30  5.00
status                  north port 3.0, 2 mm 1.70, spread 0.30                                   5.00
east stream             east port 3.0, port buffer and wire 0.25, spread 0.30                    3.55
east ready              east port 2.7, port buffer and wire 0.25, spread 0.30                    3.25
======================  =======================================================================  ==========

3.3 Budgets
-----------

Each budget is the top's part rounded up with a margin, and the partition's
share is what it leaves of the cycle. The budgets are given below. Inputs
have -min 0.1 ns, because the clock to output of the top's source register
alone is 0.16 ns at the fast corner. Outputs have -min 0.0 ns. Shift mode
keeps the func budget's share of the period, three times the func value,
which also covers the top's shift budgets with the same wire.

=============  ============================================================  ===  =============  ==============  ========  ====================
Group          Ports                                                         Dir  func max (ns)  shift max (ns)  min (ns)  Partition share (ns)
=============  ============================================================  ===  =============  ==============  ========  ====================
spine inputs   ``beat_valid``, ``beat_kind``, ``beat_data``, ``beat_sync``,  in   2.0            6.0             0.1       4.47
               ``beat_drop``, ``acc_grant``, ``rd_valid``, ``rd_data``,
               ``claim_grant``
spine outputs  ``acc_valid``, ``acc_bank``, ``acc_addr``, ``wr_data``,       out  4.0            12.0            0.0       2.47
               ``claim_valid``, ``claim_mask``, ``release_valid``,
               ``beat_credit``, ``beat_backlog``
reset          ``rst_n``                                                     in   3.0            9.0             0.1       3.47
test controls  ``scan_en``, ``test_mode``                                    in   4.7            14.1            0.1       1.77
scan inputs    ``scan_in``                                                   in   2.5            7.5             0.1       3.97
scan outputs   ``scan_out``                                                  out  5.0            15.0            0.0       1.47
status         ``config_error``                                              out  5.0            15.0            0.0       1.47
east stream    ``out_valid``, ``out_pixel``, ``out_sync``                    out  3.6            10.8            0.0       2.87
east ready     ``out_ready``                                                 in   3.3            9.9             0.1       3.17
=============  ============================================================  ===  =============  ==============  ========  ====================

The arbiter path sets the spine outputs' budget. The claim, release and
credit signals go to registers of the allocator and the decoder in the spine
and need less. Between two partitions the scan path takes the first one's
share (1.47 ns), about 0.5 mm of top wire (0.45 ns) and the second one's share
(3.97 ns), 5.89 ns in all, which fits the 6.466 ns cycle. The tightest shares
are those of ``config_error`` and ``scan_out``, so the partition must keep its
``config_error`` register and the last register of each chain within about
1 mm of the pin. ``test_mode`` is held by case analysis in both modes, so its
budget binds nothing. ``scan_en`` is held low in func and takes its budget in
shift (14.1 ns and 0.1 ns), where the partition's share of 5.7 ns after the
setup uncertainty covers its own scan enable tree.

4. Reset
========

``rst_n`` is asynchronous at the top. It enters ``lbp_reset_sync``, whose two
flip-flops are cleared by it at once and released on ``clk``. In shift mode
``test_mode`` bypasses the synchronizer, and ``rst_n`` then reaches every
reset pin directly. ``rst_n`` has no input delay. Its paths are bounded by
``set_max_delay -ignore_clock_latency`` to one period of the mode (6.666 ns
in func, 20 ns in shift), and ``set_false_path -hold`` removes its hold and
removal checks. The release has no fixed phase to ``clk``: in func the
synchronizer absorbs it, and in shift mode the tester holds ``rst_n`` high
through shift and capture cycles. Behind the bypass ``rst_n`` also reaches
the synchronous logic that the reset feeds, such as the partitions'
``rst_n`` pins, which the top's sign-off configuration lists as a crossing of
its own in shift.

The partition's ``rst_n`` is the top's synchronized reset. It is an ordinary
synchronous input of the partition with the budget of section 3.3, so its
recovery and removal checks are timed against ``clk`` like any other input.

5. Exceptions
=============

Every exception of both files is listed below, and each has its reason in a
comment right above it in the file. No multicycle path is used and no false
path other than the hold check of ``rst_n``, so none needs a proof or a
testbench assertion.

=======================================  =====  =====  ========================================================
Exception                                Level  Modes  Reason
=======================================  =====  =====  ========================================================
``set_case_analysis`` on ``scan_en``     both   func   0, so that every clock gate and functional path is
                                                       timed; shift and the timing views leave it free
``set_case_analysis`` on ``test_mode``   both   both   0 in func, where the synchronizer drives the reset; 1 in
                                                       shift, where ``rst_n`` bypasses it
``set_max_delay -ignore_clock_latency``  top    both   the asynchronous ``rst_n`` keeps a bound of one period
``set_false_path -hold``                 top    both   the release of ``rst_n`` has no phase relation to
                                                       ``clk``
=======================================  =====  =====  ========================================================

6. Port environment and timing views
====================================

Every input of both levels is driven by ``sg13g2_buf_4`` and every output
carries 10 fF. The driving cell names no library, so each corner's session
takes the cell from the library that it has loaded.

A timing view counts the driving cell of the clock port into every arc, which
would make the partition look slower to the top than it is in the flat
layout. The views of each level are therefore written from the routed
database and the level's constraint file read with ``SDC_FOR_VIEWS=1`` in the
environment, which leaves out ``set_driving_cell`` and the case analysis on
``scan_en``, so that the view carries the checks of the ``scan_en`` pin, and with
``clock_tree_built`` set to 1. Each corner's view is written in a session of
its own with only that corner's libraries loaded, because with several
corners loaded every view takes the slow corner's clock to output. A
constraint file written back by the layout flow keeps the driving cells and
is never used for views.

7. Checks
=========

Both files were read in OpenSTA 3.1.0 with the slow Liberty against netlists
generated from the port lists alone: a module with no contents, and one with
a flip-flop at every port bit behind a one-buffer clock tree. Each was read
in func, in shift and with the mode unset, with ``clock_tree_built`` 0 and 1,
and with and without ``SDC_FOR_VIEWS``. No read gave a warning, and every
port received the delays, driver and case value of the tables above.
``check_setup`` named only ``rst_n``, which has no input delay by design, and
the outputs of the empty module, which nothing drives. After the tree every
delay carried a ``-reference_pin``. The file was also read three times in one
session, as the flow does around the clock tree, and an unknown mode stopped
the read with an error. Synthesis read both files on the second netlist in
both modes without a warning. The sign-off early run and a read against the
RTL have not been run on these files yet.
