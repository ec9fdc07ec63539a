# beat_valid moved to the east edge
move_pin beat_valid east
