# Halves the core from the north, as a floorplan drawn too small would.
set block [ord::get_db_block]
set core [$block getCoreArea]
set half [odb::Rect]
$half init [$core xMin] [$core yMin] [$core xMax] [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea $half
