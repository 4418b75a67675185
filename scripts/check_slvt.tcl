# Holds the share of SLVT cells to the specification's 28%, on a placed DEF.
# CHECK_DEF names the layout; CHECK_EDIT may name a script that plants a fault.
source $::env(TECH_SETUP)
set limit 28.0

read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {!$cells} {
    puts "SLVT FAIL: no cells in $::env(CHECK_DEF)"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
    puts "SLVT FAIL"
    exit 1
}
puts "SLVT PASS"
