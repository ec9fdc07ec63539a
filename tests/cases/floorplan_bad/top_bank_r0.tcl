# One bank turned back to R0 at the same lower left corner
set turned [bank 3]
set box [$turned getBBox]
move_inst $turned [$box xMin] [$box yMin] R0
