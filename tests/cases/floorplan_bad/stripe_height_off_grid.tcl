# Die one 3.78 um row taller: whole rows, but off the 15.12 um grid
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [dbu 3.78]}]
$block setDieArea $taller
