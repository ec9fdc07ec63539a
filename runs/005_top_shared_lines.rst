.. ============================================================================
.. 005_top_shared_lines.rst  Crossbar lines shared in slot parity
.. ============================================================================

=================================================
Run 005: top level, crossbar lines shared in time
=================================================

Finding DR-14 traced the top's overflow to the crossbar's long wires. Each of
the 960 captured bank words fanned out to sixteen read selects, and the four
write lines ran to every bank. A channel could be granted only every second
cycle, because a granted request is masked for one cycle, while a row or a
write stream needs one access in four cycles at full rate. Half of every
line's slots therefore went unused.

The fix shares the lines in time. A slot parity that toggles every cycle
assigns rows 1 and 2 to even cycles and rows 3 and 4 to odd ones, so rows 1
and 3 share read line A and rows 2 and 4 read line B. The write channels of
stripes 0 and 2 take the even cycles and those of stripes 1 and 3 the odd
ones, so stripes 2p and 2p + 1 share a write line. Each bank has one
round-robin arbiter per parity, because one shared arbiter state let an odd
grant move the priority past an even requester every time. The partition and
its ports are unchanged (plan, section 3.3).

The figures below come from synthesis and from the placement stage's global
route on floorplan B, with four placement seeds for the final design, since
one seed moves the overflow by up to half (run record 004).

=========================  =================  ==================  ====================
Figure                     Before (run 003)   Read lines shared   Read and write lines
=========================  =================  ==================  ====================
synthesized cells          39,218             30,636              28,409
flip-flops                 5,046              4,623               4,543
placed cells               70,170             56,090 to 58,659    52,263 to 54,429
overflow at 60%            35,228 to 51,202   12,385 to 30,507    13,959 to 16,123
overflow at stage shares   3,343 to 11,080    5,762 to 7,047      647 to 6,447
cut at y = 1,069 um        3,559              3,115               3,102 to 3,351
utilization of free area   53.6%              46.2%               41.3%
pixels per cycle           3.987              3.987               3.945
=========================  =================  ==================  ====================

The read crossbar alone fell from 17,294 cells and 1,072 registers to 8,055
and 568. The review of the change (design review DR-21) then moved each
stripe's write into the parity of its rows 3 and 4, after which the
workload is back at 3.987 pixels per cycle. The bench passes every run, with the latency at 12 cycles. The
remaining overflow at the stage's shares is vertical, mostly on Metal2, in
the middle tier's east pin channel and the spine's west edge at the same
height, where the north tier's words run south.

The top was then taken through its clock tree and routing for the first
time on this netlist. Global route ended with 286 tracks over the adjusted
capacity and no gcell edge short of real tracks, and the detailed route
finished with 0 violations. Slack after the route stage's repair, from the
router's own extraction, was +0.041 ns setup at the slow corner and +0.005 ns
hold at the fast corner.

The utilization miss grows from 53.6% to 41.3%, because the spine was sized
for the old crossbar. Narrowing the spine was not tried in this run.
