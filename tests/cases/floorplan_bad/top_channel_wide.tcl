# u_stripe0 moved up by two 15.12 um steps, widening its channel past 30 um
set stripe [find_inst u_stripe0]
set box [$stripe getBBox]
move_inst $stripe [$box xMin] [expr {[$box yMin] + [dbu 30.24]}]
