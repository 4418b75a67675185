# Swaps every second logic cell that has an SLVT twin.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL" || [incr count] % 2} continue
    $inst swapMaster $master
}
