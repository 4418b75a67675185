# Moves the second data bank onto the first.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend banks $inst }
}
set first [lindex $banks 0]
set second [lindex $banks 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
