# Holds the lockstep pair apart: u_main and u_check in disjoint exclusive
# regions at least 10 um apart, u_check to the west, every cell of each copy
# inside its own region and no other logic cell inside either.
source $::env(TECH_SETUP)
set least_gap 10.0

read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

# REGIONS
foreach name {u_main u_check} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        lappend faults "no region $name"
        continue
    }
    set boxes($name) [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    if {[$region getRegionType] ne "EXCLUSIVE"} { lappend faults "region $name is not exclusive" }
}
if {[llength $faults]} {
    foreach fault $faults { puts "LOCKSTEP $fault" }
    puts "LOCKSTEP FAIL"
    exit 1
}

# The least distance between any box of one region and any of the other.
set gap Inf
foreach check $boxes(u_check) {
    lassign $check cx0 cy0 cx1 cy1
    foreach main $boxes(u_main) {
        lassign $main mx0 my0 mx1 my1
        set dx [expr {max($mx0 - $cx1, $cx0 - $mx1, 0)}]
        set dy [expr {max($my0 - $cy1, $cy0 - $my1, 0)}]
        set gap [expr {min($gap, hypot($dx, $dy) / $dbu)}]
        if {$cx1 > $mx0} { lappend faults "u_check does not lie west of u_main" }
    }
}
puts [format "LOCKSTEP regions %.2f um apart" $gap]
if {$gap < $least_gap} { lappend faults [format "regions only %.2f um apart" $gap] }

# CELLS
proc inside {inst boxes} {
    set bbox [$inst getBBox]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$bbox xMin] >= $x0 && [$bbox yMin] >= $y0 && [$bbox xMax] <= $x1 && [$bbox yMax] <= $y1} { return 1 }
    }
    return 0
}
proc overlaps {inst boxes} {
    set bbox [$inst getBBox]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} { return 1 }
    }
    return 0
}
set counted [dict create u_main 0 u_check 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set owner [expr {$group eq "NULL" ? "" : [$group getName]}]
    foreach copy {u_main u_check} {
        if {[string match $copy.* $name]} {
            dict incr counted $copy
            if {$owner ne $copy} { lappend faults "$name is not in the group $copy" }
            if {![inside $inst $boxes($copy)]} { lappend faults "$name lies outside its region" }
        } elseif {[overlaps $inst $boxes($copy)] && $owner ne $copy} {
            lappend faults "$name of no copy lies in the region $copy"
        }
    }
}
dict for {copy count} $counted {
    puts "LOCKSTEP $copy: $count cells"
    if {!$count} { lappend faults "no cell of $copy" }
}

foreach fault [lrange $faults 0 19] { puts "LOCKSTEP $fault" }
if {[llength $faults]} {
    puts "LOCKSTEP FAIL: [llength $faults] faults"
    exit 1
}
puts "LOCKSTEP PASS"
