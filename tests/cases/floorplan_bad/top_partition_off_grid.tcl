# u_stripe2 moved down by one 3.78 um row, off the 15.12 um grid
set stripe [find_inst u_stripe2]
set box [$stripe getBBox]
move_inst $stripe [$box xMin] [expr {[$box yMin] - [dbu 3.78]}]
