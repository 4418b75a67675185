# Moves one cell of the main copy out of its region.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_main.* [$inst getName]]} {
        $inst setLocation 2160 2160
        break
    }
}
