# Static drop of VDD estimated by the flow's grid analysis, for sizing the
# power grid. Not a sign-off figure: the sign-off command's IR check is the
# judge. The SRAMs draw what the sign-off power run gave them on run 10 (about
# 3.1 mW each, 6.1 mW for a register file); the rest of the block power is
# spread over the standard cells by area. With IR_REBUILD set, the grid is
# rebuilt from flow/pdn.tcl first, after any settings in IR_SETTINGS, so that
# grid variants can be compared on one placement.
source flow/common.tcl
source flow/settings/floorplan.tcl
set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set database [setting IR_DATABASE $build/final/final.odb]
set out [setting CHECK_OUT build/checks/ir_estimate]
set cell_power [setting IR_CELL_POWER 0.100]   ;# W
set supply 0.7
set macro_power {fakeram_256x64 3.1e-3 fakeram7_64x256 3.1e-3 fakeregfile_128x64 6.1e-3 fakeram7_64x28 3.1e-3
                 fakeram7_64x21 3.1e-3}
if {![file isfile $database]} { puts "IR ESTIMATE FAIL: no database $database"; exit 1 }
file mkdir $out

read_physical
read_timing slow
read_db $database
set block [ord::get_db_block]

# KIT RESISTANCES
# Sheet resistance of each metal and resistance of one cut, as the kit gives them.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# GRID VARIANT
if {[setting IR_REBUILD 0]} {
    eval [setting IR_SETTINGS ""]
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] { odb::dbSWire_destroy $wire }
    }
    pdngen -reset
    source flow/pdn.tcl
}

# POWER
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_power [$master getName]]} {
        set power [dict get $macro_power [$master getName]]
    } elseif {[$master getType] eq "CORE"} {
        set power [expr {$cell_power * [$master getWidth] * [$master getHeight] / $cell_area}]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}

set_pdnsim_net_voltage -net VDD -voltage $supply
analyze_power_grid -net VDD -source_type STRAPS -voltage_file $out/VDD.csv
set channel [open $out/VDD.csv]
gets $channel
set worst $supply
set where ""
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields end] < $worst} { set worst [lindex $fields end]; set where [lindex $fields 0] }
}
close $channel
puts [format "IR ESTIMATE worst VDD drop %.1f mV (%.2f%%) at %s" [expr {1000 * ($supply - $worst)}] \
          [expr {100 * ($supply - $worst) / $supply}] $where]
