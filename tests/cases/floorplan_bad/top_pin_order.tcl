# in0_valid and in3_valid exchange places on the west edge
set first  [pin_box in0_valid]
set second [pin_box in3_valid]
lassign [list [$first xMin] [$first yMin] [$second xMin] [$second yMin]] first_x first_y second_x second_y
pin_to in0_valid $second_x $second_y
pin_to in3_valid $first_x $first_y
