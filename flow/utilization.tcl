# Starting utilization of the synthesized netlist in the fixed outline: the
# standard cells with the growth of their scan twins, and the macros, over
# the core. The floorplan stage and the floorplan check both use it.
proc start_utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set scan_growth 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $::tech_scan_pairs [$master getName]]} {
            set twin [[ord::get_db] findMaster [dict get $::tech_scan_pairs [$master getName]]]
            set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    set used [expr {$cell_area + $scan_growth + $macro_area}]
    set utilization [expr {$used / ($::core_width * $::core_height)}]
    set line [format "cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%% (target %.0f%% within %.1f points)" \
                  $cell_area $scan_growth $macro_area $::core_width $::core_height [expr {100 * $utilization}] \
                  [expr {100 * $::floorplan_utilization}] [expr {100 * $::floorplan_utilization_tolerance}]]
    set problem ""
    if {abs($utilization - $::floorplan_utilization) > $::floorplan_utilization_tolerance} {
        # The core at the target, two to one, on whole sites and rows.
        set core_area [expr {$used / $::floorplan_utilization}]
        set height [expr {round(sqrt($core_area / 2) / 0.27) * 0.27}]
        set width [expr {round($core_area / $height / 0.054) * 0.054}]
        set problem [format "starting utilization %.1f%% is off the target %.0f%% by more than %.1f points; an outline of %.3f x %.3f um would give %.1f%%" \
                         [expr {100 * $utilization}] [expr {100 * $::floorplan_utilization}] \
                         [expr {100 * $::floorplan_utilization_tolerance}] $width $height \
                         [expr {100 * $used / ($width * $height)}]]
    }
    list $line $problem
}
