# out2_valid moved to the west edge
move_pin out2_valid west
