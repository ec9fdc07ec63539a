# Routing tracks added on TopMetal1
s/^(TRACKS Y [0-9]+ DO [0-9]+ STEP 420 LAYER Metal5 ;)$/\1\nTRACKS X 1640 DO 500 STEP 2280 LAYER TopMetal1 ;/
