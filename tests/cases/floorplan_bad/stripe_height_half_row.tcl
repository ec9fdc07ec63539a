# Die half a row taller, no longer a whole number of rows
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [dbu 1.89]}]
$block setDieArea $taller
