# out_ready moved to the west edge
move_pin out_ready west
