# Measures the separation of the lockstep pair on a layout, for the
# dependent-failure analysis: the boxes of both regions, the gap between
# them, and the nets that join the two copies or cross the gap, by kind
# (clock, reset, scan, supply, data). Fails where the gap is under the
# specification's 10 um or holds a cell. CHECK_DEF names the layout;
# CHECK_EDIT may name a script that plants a fault.
source $::env(TECH_SETUP)
set least_gap 10.0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set out [setting CHECK_OUT build/checks]
file mkdir $out

read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
if {[setting CHECK_EDIT ""] ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
proc um {value} { format %.2f [expr {$value / $::dbu}] }
proc plain {name} { string map {\\ {}} $name }

# REGIONS AND GAP
foreach name {u_check u_main} {
    set region [$block findRegion $name]
    if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
        puts "SEPARATION FAIL: no region $name"
        exit 1
    }
    foreach box [$region getBoundaries] {
        lappend boxes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# The gap spans from the checker's east edge to the main copy's west edge.
set gap_x0 [tcl::mathfunc::max {*}[lmap box $boxes(u_check) { lindex $box 2 }]]
set gap_x1 [tcl::mathfunc::min {*}[lmap box $boxes(u_main) { lindex $box 0 }]]
set gap [expr {($gap_x1 - $gap_x0) / $dbu}]
if {$gap < $least_gap} { lappend faults [format "the gap is %.2f um, under %.1f um" $gap $least_gap] }

proc region_of {inst} {
    set box [$inst getBBox]
    foreach name {u_check u_main} {
        foreach region $::boxes($name) {
            lassign $region x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} { return $name }
        }
    }
    return ""
}

# Cells of each region, and any logic cell in the gap. The macro rows run
# under the gap.
set cells [dict create u_check 0 u_main 0]
set region_area [dict create u_check 0.0 u_main 0.0]
set side [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set side $inst [expr {$x < $gap_x0 ? "west" : ($x > $gap_x1 ? "east" : "gap")}]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[$box xMax] > $gap_x0 && [$box xMin] < $gap_x1} { lappend faults "[plain [$inst getName]] lies in the gap" }
    set region [region_of $inst]
    if {$region ne ""} {
        dict incr cells $region
        dict set region_area $region [expr {[dict get $region_area $region] + [$master getWidth] * double([$master getHeight])}]
    }
}

# KINDS OF NET
# Clock nets drive clock pins; reset, scan and port nets are followed from
# their root through buffers and inverters.
proc fanout_nets {roots} {
    set found [dict create]
    set queue $roots
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}
set reset_roots {}
set scan_roots {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(core|apb)_reset_sync\.rst_n_out} [plain [$inst getName]]]} {
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { lappend reset_roots [$iterm getNet] } }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {rst_n apb_presetn}} { lappend reset_roots [$bterm getNet] }
    if {[string match scan_* $name]} { lappend scan_roots [$bterm getNet] }
}
if {![llength $reset_roots]} { lappend faults "no reset synchronizer output found" }
set reset_nets [fanout_nets $reset_roots]
set scan_nets [fanout_nets $scan_roots]

proc kind_of {net} {
    if {[$net getSigType] in {POWER GROUND}} { return supply }
    if {[dict exists $::reset_nets $net]} { return reset }
    if {[$net getSigType] eq "CLOCK"} { return clock }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK clk} || [[$iterm getMTerm] getSigType] eq "CLOCK"} { return clock }
    }
    if {[dict exists $::scan_nets $net]} { return scan }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {SE SI}} { return scan }
    }
    return data
}

# SHARED AND CROSSING NETS
# A shared net has pins in both regions; a crossing net has pins on both
# sides of the gap, so its wires cross it.
set kinds {clock reset scan data}
foreach kind $kinds {
    dict set shared $kind 0
    dict set crossing $kind 0
    dict set examples $kind {}
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set regions [dict create]
    set sides [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set sides [dict get $side $inst] 1
        set region [region_of $inst]
        if {$region ne ""} { dict set regions $region 1 }
    }
    set joins [expr {[dict size $regions] == 2}]
    set crosses [expr {[dict exists $sides west] && [dict exists $sides east]}]
    if {!$joins && !$crosses} continue
    set kind [kind_of $net]
    if {$crosses} { dict incr crossing $kind }
    if {$joins} {
        dict incr shared $kind
        if {[llength [dict get $examples $kind]] < 4} { dict lappend examples $kind [plain [$net getName]] }
    }
}

# CELLS OF ONE COPY DRIVING THE OTHER
# Each copy computes from its own cells. A net of one copy may reach the other
# only through registers, never through logic alone, or one cell fault would
# reach both copies alike.
proc copy_of {inst} {
    set name [plain [$inst getName]]
    foreach copy {u_main u_check} { if {[string match $copy.* $name]} { return $copy } }
    return ""
}
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL"}
}
set driven_across 0
foreach inst [$block getInsts] {
    set copy [copy_of $inst]
    if {$copy eq "" || [is_register $inst]} continue
    set other [expr {$copy eq "u_main" ? "u_check" : "u_main"}]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    set seen [dict create]
    set hit ""
    while {[llength $queue] && $hit eq ""} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set load_copy [copy_of $load]
            if {$load_copy eq $other} { set hit [plain [$load getName]]; break }
            if {$load_copy ne "" || [is_register $load]} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    if {$hit ne ""} {
        incr driven_across
        if {$driven_across <= 10} { lappend faults "[plain [$inst getName]] drives $hit of the other copy through logic" }
    }
}

# Supply straps over the gap, by layer.
set straps [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box xMin] <= $gap_x0 && [$box xMax] >= $gap_x1} {
                dict incr straps "[$net getName] [[$box getTechLayer] getName] across"
            } elseif {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1 && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
                dict incr straps "[$net getName] [[$box getTechLayer] getName] inside"
            }
        }
    }
}

# REPORT
set lines {}
foreach name {u_check u_main} {
    lassign [lindex $boxes($name) 0] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * double($y1 - $y0)}]
    lappend lines [format "SEPARATION region %-7s box (%s, %s) to (%s, %s) um, %d cells, density %.2f" $name \
                       [um $x0] [um $y0] [um $x1] [um $y1] [dict get $cells $name] [expr {[dict get $region_area $name] / $area}]]
}
lappend lines [format "SEPARATION gap %.2f um, from x = %s to %s um" $gap [um $gap_x0] [um $gap_x1]]
foreach kind $kinds {
    lappend lines [format "SEPARATION %-6s nets joining both copies %6d, crossing the gap %6d  %s" $kind \
                       [dict get $shared $kind] [dict get $crossing $kind] [join [dict get $examples $kind] " "]]
}
lappend lines [format "SEPARATION cells of one copy driving the other through logic: %d" $driven_across]
foreach key [lsort [dict keys $straps]] {
    lassign $key net layer where
    lappend lines [format "SEPARATION supply %s %s straps %s the gap: %d" $net $layer $where [dict get $straps $key]]
}
puts [join $lines \n]
set channel [open $out/lockstep_separation.txt w]
puts $channel [join $lines \n]
close $channel

foreach fault [lrange $faults 0 19] { puts "SEPARATION $fault" }
if {[llength $faults]} {
    puts "SEPARATION FAIL: [llength $faults] faults"
    exit 1
}
puts "SEPARATION PASS"
