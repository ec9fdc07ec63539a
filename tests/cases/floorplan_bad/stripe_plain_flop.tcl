# Plain flip-flop added at the die centre
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] bad_plain_flop]
[$flop findITerm CLK] connect [[find_bterm clk] getNet]
$flop setLocation [expr {([$die xMin] + [$die xMax]) / 2 / [dbu 0.48] * [dbu 0.48]}] \
                  [expr {([$die yMin] + [$die yMax]) / 2 / [dbu 3.78] * [dbu 3.78]}]
$flop setPlacementStatus PLACED
