# Standard-cell utilization of the core on a DEF: cell area over the core
# less the macros and their halos.
# CHECK_DEF names the layout; CHECK_EDIT may name a script that plants a fault.
source $::env(TECH_SETUP)
source flow/settings/floorplan.tcl
set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 70.0}]   ;# percent

proc fail {message} {
    puts "UTILIZATION FAIL: $message"
    exit 1
}

if {![info exists ::env(CHECK_DEF)]} { fail "CHECK_DEF names no layout" }
if {![file isfile $::env(CHECK_DEF)]} { fail "no file $::env(CHECK_DEF)" }
read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
if {$core_area <= 0} { fail "the layout has no core" }

# CELLS AND MACROS
# A halo from the layout wins. DEF carries none, so the floorplan's is used.
set cell_area 0.0
set cells 0
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
        } else {
            set left [expr {round($macro_halo_x * $dbu)}]
            set right $left
            set bottom [expr {round($macro_halo_y * $dbu)}]
            set top $bottom
        }
        lappend boxes [list [expr {max([$box xMin] - $left, [$core xMin])}] [expr {max([$box yMin] - $bottom, [$core yMin])}] \
                           [expr {min([$box xMax] + $right, [$core xMax])}] [expr {min([$box yMax] + $top, [$core yMax])}]]
        continue
    }
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    if {[$master getName] in $tech_fillers} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    incr cells
}
if {!$cells} { fail "no standard cells in $::env(CHECK_DEF)" }

# Halos of neighbouring macros overlap in the channels, so the area is the
# union of the boxes.
set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
set blocked 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
        if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} { lappend spans [list [lindex $box 1] [lindex $box 3]] }
    }
    set spans [lsort -integer -index 0 $spans]
    set covered 0
    set reach -1
    foreach span $spans {
        lassign $span y0 y1
        if {$y1 <= $reach} continue
        set covered [expr {$covered + $y1 - max($y0, $reach)}]
        set reach $y1
    }
    set blocked [expr {$blocked + double($x1 - $x0) * $covered}]
}

set free [expr {$core_area - $blocked}]
if {$free <= 0} { fail "macros and halos cover the whole core" }
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "UTILIZATION %.1f%% (limit %.0f%%): %d cells, %.1f um2 over %.1f um2 core less %.1f um2 of %d macros with halos" \
          $utilization $limit $cells [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
          [expr {$blocked / $dbu / $dbu}] [llength $boxes]]
if {$utilization > $limit} { fail [format "%.1f%% over %.0f%%" $utilization $limit] }
puts "UTILIZATION PASS"
