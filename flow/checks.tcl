# Exit checks of the flow through global placement. Each returns a list of
# faults, and check_flow fails the stage on any of them.

proc unconstrained_endpoints {} {
    set report $::build/reports/unconstrained.txt
    file mkdir [file dirname $report]
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text eq ""} { return {} }
    list "unconstrained endpoints, see $report"
}

proc unmatched_constraints {} {
    lmap query $::unmatched_queries { format "constraint matches nothing: %s" $query }
}

proc illegal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db] getTech]
    set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $step || $y % $step} { lappend faults "$name is off the manufacturing grid" }
        if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "$name is turned [$inst getOrient]" }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

# Before legalization the cells' rails miss the grid, so only the grid itself
# and the pins' nets are checked then.
proc unconnected_supplies {{legal 0}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        set words [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$words} message]} { lappend faults "$net grid: $message" }
    }
    return $faults
}

# After legalization every data input drives buffers alone.
proc unbuffered_inputs {} {
    set faults {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getName] in {clk apb_pclk}} continue
        set loads [[$port getNet] getITerms]
        if {![llength $loads]} { lappend faults "[$port getName] drives nothing" }
        foreach load $loads {
            if {[string match BUF* [[[$load getInst] getMaster] getName]]} continue
            lappend faults "[$port getName] drives [[$load getInst] getName], which is no buffer"
        }
    }
    return $faults
}

proc check_flow {{legal 0}} {
    set faults [concat [unconstrained_endpoints] [unmatched_constraints] [illegal_macros] [unconnected_supplies $legal]]
    if {$legal} { set faults [concat $faults [unbuffered_inputs]] }
    foreach fault [lrange $faults 0 49] { puts "CHECK $fault" }
    if {[llength $faults]} { stage_fault "CHECK [llength $faults] faults in the flow checks"; return }
    puts "CHECK flow checks clean"
}
