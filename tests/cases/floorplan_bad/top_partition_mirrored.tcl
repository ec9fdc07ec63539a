# u_stripe1 mirrored about the y axis in place, its west pins turned east
set stripe [find_inst u_stripe1]
set box [$stripe getBBox]
move_inst $stripe [$box xMin] [$box yMin] MY
