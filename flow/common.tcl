source $::env(TECH_SETUP)

set build $::env(BUILD)
# FLOW_THREADS pins the count where several sessions run side by side.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set design chambal_iecc

proc read_physical {} {
    read_lef $::tech_tech_lef
    foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] { read_lef $lef }
}

# The SRAMs have a typical view only. It serves at every corner, under the
# wider derate that the constraints give it.
array set corner_libs {slow tech_libs_SS typical tech_libs_TT fast tech_libs_FF}
proc read_timing {{corners slow}} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set words [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [set ::$::corner_libs($corner)] { read_liberty {*}$words $lib }
        foreach lib $::tech_macro_libs { read_liberty {*}$words $lib }
    }
}

# Hold repair adds only the technology set-up's hold-fix cells. The kit's
# dont-use list bars the HB delay cells with the other fractional drives to
# ease congestion, but for their area they give about twice a buffer's delay.
# While the given repair runs every other buffer and delay cell is barred, and
# the layout's own list comes back after it. The nets of the input ports are
# left alone too, so that every data input still drives its port buffer only:
# with RVT cells alone, hold repair put delay cells on three of those nets.
proc with_hold_cells {args} {
    set others {}
    foreach cell [get_lib_cells {*/BUF* */HB*}] {
        if {[get_name $cell] ni $::tech_hold_cells} { lappend others $cell }
    }
    set port_nets [get_nets -of_objects [all_inputs]]
    set_dont_use $others
    unset_dont_use [get_lib_cells [lmap name $::tech_hold_cells { string cat */ $name }]]
    set_dont_touch $port_nets
    set failed [catch {uplevel 1 $args} message]
    unset_dont_touch $port_nets
    unset_dont_use $others
    set_dont_use $::tech_layout_dont_use
    if {$failed} { error $message }
}

proc set_wire_values {} {
    dict for {layer values} $::tech_layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    dict for {via resistance} $::tech_via_rc { set_layer_rc -via $via -resistance $resistance }
    set_wire_rc -signal -resistance [lindex $::tech_signal_wire_rc 0] -capacitance [lindex $::tech_signal_wire_rc 1]
    # Clock wires are kept on M5 and above, so they are estimated on M5.
    set_wire_rc -clock -layer M5
}

# Reads the constraints and notes every query in them that finds nothing,
# except those with -quiet, which may find nothing on purpose.
set unmatched_queries {}
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::checked_$query
        proc ::$query {args} [format {
            set found [::checked_%1$s {*}$args]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched_queries [concat %1$s $args] }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::checked_$query ::$query
    }
    if {$failed} { error $message }
}

# Loads a saved stage. Behind the tree the clocks are propagated and the
# constraints are read with clock_tree_built set, so that the port budgets
# count from the mean arrival at the registers.
proc load_checkpoint {name args} {
    set tree [expr {"-tree" in $args}]
    set corners slow
    if {[set at [lsearch $args -corners]] >= 0} { set corners [lindex $args $at+1] }
    read_physical
    read_timing $corners
    read_db $::build/$name/$name.odb
    set_wire_values
    set_dont_use $::tech_layout_dont_use
    set_routing_layers -signal [join $::tech_signal_layers -] -clock [join $::tech_clock_layers -]
    if {$tree} {
        set ::clock_tree_built 1
        estimate_parasitics -placement
    }
    read_constraints $::env(SDC)
    if {$tree} { set_propagated_clock [all_clocks] }
}

proc save_checkpoint {name} {
    file mkdir $::build/$name
    write_db $::build/$name/$name.odb
    write_def $::build/$name/$name.def
}

proc core_utilization {} {
    set block [ord::get_db_block]
    if {[[$block getCoreArea] dx] == 0} { return 0.0 }
    set used 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $::tech_fillers} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $used / ([$core dx] * double([$core dy]))}
}

# Bring-up on a stand-in netlist may carry on past a fault, which is then
# only reported.
proc stage_fault {message} {
    if {[info exists ::env(STAGE_MARGINS)] && $::env(STAGE_MARGINS) eq "report"} {
        puts "$message (carried on)"
        return
    }
    error $message
}

# Prints the stage's figures and fails the stage when a margin is broken.
proc finish_stage {stage {setup ""}} {
    if {$setup eq ""} { set setup [worst_slack -max] }
    set hold [worst_slack -min]
    set tns [total_negative_slack -max]
    set utilization [core_utilization]
    set line [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, utilization %.1f%%" \
                  $stage $setup $tns $hold $utilization]
    puts "STAGE $line"
    file mkdir $::build/reports
    set channel [open $::build/reports/$stage.txt w]
    puts $channel $line
    close $channel
    set limits $::stage_margin($stage)
    set failed {}
    if {$setup < [dict get $limits setup]} { lappend failed "setup $setup below [dict get $limits setup]" }
    if {$hold < [dict get $limits hold]} { lappend failed "hold $hold below [dict get $limits hold]" }
    if {[llength $failed]} {
        report_checks -path_delay max -group_path_count 5 -format end
        report_checks -path_delay min -group_path_count 5 -format end
        stage_fault "STAGE $stage misses its margin: [join $failed {, }]"
    }
}

# Counts the markers in a report of the router's checker.
proc count_markers {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Extracts the routed wires for the timer. The database must be saved first,
# because extraction drops the router's patches.
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::tech_rcx_rules
    file mkdir $::build/reports
    write_spef $::build/reports/timing.spef
    read_spef $::build/reports/timing.spef
}
