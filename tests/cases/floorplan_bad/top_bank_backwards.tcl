# One bank turned by 180 degrees in place, so that its pins face away from
# its pin channel and toward the back of its neighbour
set turned [bank 3]
set box [$turned getBBox]
set orient [dict get {R90 R270 R270 R90 MXR90 MYR90 MYR90 MXR90} [$turned getOrient]]
move_inst $turned [$box xMin] [$box yMin] $orient
