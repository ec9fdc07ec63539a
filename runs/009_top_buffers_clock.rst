.. ============================================================================
.. 009_top_buffers_clock.rst  Added buffers and clock groups of the top
.. ============================================================================

=================================================
Run 009: top level, added buffers and clock groups
=================================================

The top synthesizes to 28,513 cells, places at 54,113 and routes at 50,598.
The buffer report (``make buffer-causes``) counts every buffer, inverter,
delay cell, tie and diode that is not in the synthesized netlist, by the
step that added it and by the tree it sits on. It was run on the place, clock
tree and route databases of the signed-off top (run 14). The counts are
given below.

=====================================  =======  ==========  =======
Cause                                  Placed   Clock tree  Routed
=====================================  =======  ==========  =======
clock tree                             0        894         894
hold repair                            9        1,260       1,452
setup repair                           4,050    3,629       3,627
trees on captured bank words           2,867    2,101       2,223
trees on read line selects             2,159    1,438       1,630
trees on write lines                   3,088    1,856       1,894
trees on partition inputs              1,169    659         660
scan enable tree                       866      802         802
reset tree                             279      291         295
long wires, bank side to spine         3,735    2,224       2,241
port buffers                           99       99          99
diodes at the partition edges          0        0           1,991
diodes of the router's repair          0        0           40
tie cells                              3,762    3,759       3,767
no listed cause                        5,294    2,407       2,485
total added                            27,377   21,419      24,100
=====================================  =======  ==========  =======

The largest step is the timing-driven global placement, which replaces the
2,078 synthesized buffers with 21,898 of its own, and the clock tree stage's
sizing removes 9,471 of them again. Of the tie cells, 3,160 serve the banks'
constant BIST and mask pins, one tie per pin. The 1,991 diodes at the
partition edges sit on pins whose abstract already carries antenna values,
except ``test_mode``. Each captured bank word reaches the selects of all eight
read lines, on average 1,290 um away, and each write line bit reaches all 20
banks from the spine. About 1,200 of the hold cells lie on the bank input
registers' paths to A_DIN, because those registers sit 130 um on average
from their pins.

Fixes were tried in copies of the flow on this floorplan, none of which has
landed: ties shared by up to eight bank pins within 24 um (3,767 to 1,389 tie
cells), diodes only on partition pins without antenna values (1,991 to 4,
with 62 to 95 added by the router's repair), and the partitions' clock pins
built 0.05 ns later. Each changed placement or tree failed the route stage's
own check of clock trunk pin pieces below Metal4 (2.7 to 3.3 um against 2.5
um) in four of six routes, on a different net each time, so none was taken
to sign-off. Not tried: global placement without its own repeaters, and
bounds that keep each bank's first select gates in the spine beside its
tier.

The top's clock tree by sink group, from the target checks' clock group item
on the same layout with the sign-off command's extraction, un-derated, in
func mode, is given below (ns).

======  ===============  ===============  ======================  ====================
Corner  Spine registers  Bank registers   SRAM clock pins (lead)  Partition registers
======  ===============  ===============  ======================  ====================
slow    2.217 to 2.354   2.216 to 2.354   1.822 to 1.891 (0.40)   2.162 to 2.173
fast    1.003 to 1.091   0.961 to 1.088   0.803 to 0.895 (0.16)   0.956 to 1.000
======  ===============  ===============  ======================  ====================

About 0.43 ns of the 0.53 ns spread at the slow corner is the SRAM clock
lead, which is set on purpose, and the top's registers spread over 0.14 ns
within the tree's skew bound of 0.15 ns. The lead falls to 0.16 ns at the
fast corner, and the worst sign-off hold slack (+0.060 ns) is at a bank's
A_DIN. The spread was not narrowed here.
