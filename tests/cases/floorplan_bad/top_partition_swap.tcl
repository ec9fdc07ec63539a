# u_stripe1 and u_stripe2 exchange places
set upper [find_inst u_stripe1]
set lower [find_inst u_stripe2]
set upper_box [$upper getBBox]
set lower_box [$lower getBBox]
lassign [list [$upper_box xMin] [$upper_box yMin] [$lower_box xMin] [$lower_box yMin]] ux uy lx ly
move_inst $upper $lx $ly
move_inst $lower $ux $uy
