# Leaves one cell's supply pin unconnected.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_axi.* [$inst getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
