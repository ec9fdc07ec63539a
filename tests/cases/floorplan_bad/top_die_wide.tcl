# Die a fifth wider, beyond an aspect ratio of 1.4
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.2 * [$die dx])}] [$die yMax]
$block setDieArea $wider
