# Cuts the scan input of one flop in the middle of a chain.
foreach inst [[ord::get_db_block] getInsts] {
    set input [$inst findITerm SI]
    if {$input ne "NULL"} { $input disconnect; break }
}
