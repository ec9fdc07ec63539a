# Metal5 tracks started half a pitch from the origin
s/^TRACKS Y [0-9]+ DO ([0-9]+) STEP 420 LAYER Metal5 ;/TRACKS Y 210 DO \1 STEP 420 LAYER Metal5 ;/
