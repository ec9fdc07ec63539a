# clk moved to the south edge
move_pin clk south
