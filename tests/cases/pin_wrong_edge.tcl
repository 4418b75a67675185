# Moves one AXI pin to the east edge.
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {axi_wdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
