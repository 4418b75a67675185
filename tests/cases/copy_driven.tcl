# Feeds one input of a main-copy gate from a checker-copy gate.
set block [ord::get_db_block]
set source ""
set target ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {$source eq "" && [string match u_check.* $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set source [$iterm getNet] }
        }
    }
    if {$target eq "" && [string match u_main.* $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set target $iterm; break }
        }
    }
    if {$source ne "" && $target ne ""} break
}
$target disconnect
$target connect $source
