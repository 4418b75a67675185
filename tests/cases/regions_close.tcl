# Widens the main copy's region to within 5 um of the checker's.
set block [ord::get_db_block]
set check [lindex [[$block findRegion u_check] getBoundaries] 0]
set main [lindex [[$block findRegion u_main] getBoundaries] 0]
set x [expr {[$check xMax] + 5 * [$block getDbUnitsPerMicron]}]
odb::dbBox_create [$block findRegion u_main] $x [$main yMin] [$main xMin] [$main yMax]
