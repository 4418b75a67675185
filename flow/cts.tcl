source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
source flow/regions.tcl
source flow/scan.tcl
source $::env(LAYOUT_HOOKS)

load_checkpoint 4_place
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net here and join the
# nearest leaf of the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {![string match *clk [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        dict set sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

# TREE
build_clock_tree $cts_max_skew $cts_leaf_slew_scale -buf_list $tech_clock_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside it, fed from the input
# of the nearest leaf buffer, so that it is clocked one stage after the same
# branch as the flops. Its pin load (about 25 fF) would slow a shared leaf.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::tech_clock_buffers} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set dbu [$block getDbUnitsPerMicron]
set leaves {}
dict for {pin root} $sram_clocks {
    if {![dict exists $leaves $root]} { dict set leaves $root [tree_leaves $root] }
}
dict for {pin root} $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set driver ""
    set nearest Inf
    foreach leaf [dict get $leaves $root] {
        set candidate [leaf_driver $leaf]
        if {$candidate eq ""} continue
        lassign [$candidate getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $nearest} { set nearest $distance; set driver $candidate }
    }
    if {$driver eq ""} {
        $pin connect $root
        puts "CTS $name stays on [$root getName], which has no tree"
        continue
    }
    $pin connect [[$driver findITerm A] getNet]
    insert_buffer -buffer_cell $cts_sram_buffer -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clkbuf -net_name sram_clknet
    puts [format "CTS %s beside its own buffer, fed beside %s, %.1f um away" $name [$driver getName] \
              [expr {$nearest / double($dbu)}]]
}

# PLACEMENT
adopt_tree_buffers
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
# The tree builder moves each clock gate to its registers, up to 180 um from
# the enable leaf that was built for it, and that net is kept from repair.
# The enable tree is built again on the new places.
scan_enable_tree

# CHAINS
# The new shift nets lose the buffers that placement gave the old ones, so
# the long ones are buffered again here.
scan_restitch_by_leaf
estimate_parasitics -placement
repair_design
adopt_region_buffers
detailed_placement
check_placement -verbose

# The port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_clock_latency -include_internal_latency > $build/reports/cts_latency.txt
save_checkpoint 5_1_cts
finish_stage cts
