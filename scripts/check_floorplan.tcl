# Holds the placed design to the floorplan and scan targets: utilization and
# outline, keep-outs, pin sides, macro rows and orientation, scan chains and
# routing layers. CHECK_DEF names the layout; CHECK_EDIT may name a script
# that plants a fault.
source $::env(TECH_SETUP)
source flow/settings/floorplan.tcl
source flow/settings/global_place.tcl
set max_utilization 70.0
set top_signal_layer 7

read_lef $tech_tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {$value / $::dbu} }

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst }
    if {[$master getType] in {CORE CORE_WELLTAP BLOCK} || [$master isBlock]} {
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
}

# UTILIZATION AND OUTLINE
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "FLOORPLAN core %.2f x %.2f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $utilization]
if {$utilization > $max_utilization} { fault [format "utilization %.1f%% over %.0f%%" $utilization $max_utilization] }
if {abs([um [$core dx]] - $core_width) > 0.001 || abs([um [$core dy]] - $core_height) > 0.001} {
    fault [format "core is %.3f x %.3f um, not the fixed %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $core_width $core_height]
}

# MACRO ROWS AND ORIENTATION
set south_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28}
set north_masters {fakeram7_64x256 fakeram7_64x21}
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {$x < $middle} { incr west } else { incr east }
    }
    if {$west && !$east} { return west }
    if {$east && !$west} { return east }
    return mixed
}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master in $south_masters && [$box yMin] != [$core yMin]} { fault "$name is not on the south edge" }
    if {$master in $north_masters && [$core yMax] - [$box yMax] > 0.27 * $dbu} { fault "$name is not on the north edge" }
    set side [pin_side $inst]
    if {$side eq "mixed"} {
        fault "$name has pins on both vertical edges"
        continue
    }
    set channel $macro_channel
    if {[dict exists $macro_channel_wide $master]} { set channel [dict get $macro_channel_wide $master] }
    set partner ""
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$o yMin] != [$box yMin]} continue
        set gap [expr {$side eq "west" ? [$box xMin] - [$o xMax] : [$o xMin] - [$box xMax]}]
        if {abs([um $gap] - $channel) < 0.1} { set partner $other }
    }
    if {$partner eq ""} {
        fault "$name faces no partner across a $channel um channel"
    } elseif {[pin_side $partner] ne [expr {$side eq "west" ? "east" : "west"}]} {
        fault "$name and [$partner getName] do not face each other"
    } elseif {[[$partner getMaster] getName] ne $master} {
        fault "$name is paired with a [[$partner getMaster] getName]"
    }
}

# KEEP-OUTS
# No logic cell in a macro's halo or in a hard placement blockage.
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - round($macro_halo_x * $dbu) + 1}] \
        [expr {[$box yMin] - round($macro_halo_y * $dbu) + 1}] [expr {[$box xMax] + round($macro_halo_x * $dbu) - 1}] \
        [expr {[$box yMax] + round($macro_halo_y * $dbu) - 1}]]
}
set blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockages
}
if {!$blockages} { fault "no hard placement blockage keeps the gap between the copies free" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout owner x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fault "[$inst getName] lies in the keep-out of $owner"
        }
    }
}

# PIN SIDES
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return none
}
proc under_macro {bterm side} {
    set box [$bterm getBBox]
    set core [$::block getCoreArea]
    foreach inst $::macros {
        set m [$inst getBBox]
        set on_edge [expr {$side eq "north" ? [$core yMax] - [$m yMax] < 0.27 * $::dbu : [$m yMin] == [$core yMin]}]
        if {$on_edge && [$box xMax] > [$m xMin] && [$box xMin] < [$m xMax]} { return [$inst getName] }
    }
    return ""
}
set expected {axi_* west sch_* east apb_* north fault_* north clk south rst_n south scan_* south}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $expected { if {[string match $pattern $name]} { set want $side; break } }
    set side [edge_of $bterm]
    if {$want eq ""} {
        fault "$name has no edge in the plan"
    } elseif {$side ne $want} {
        fault "$name is on the $side edge, not the $want"
    } elseif {$side in {north south} && [set macro [under_macro $bterm $side]] ne ""} {
        fault "$name lies against $macro"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} { fault "$name is on [[$box getTechLayer] getName]" }
        }
    }
}

# SCAN CHAINS
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} { set next [$input getNet]; break }
            }
        }
        set net $next
    }
    return ""
}
proc domain {inst} { clock_port [[$inst findITerm CLK] getNet] }
# The scan inputs reached from a net, through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { lappend found $inst }
            if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] } }
    }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] { if {[$inst findITerm SI] ne "NULL"} { dict set scan_flops $inst 0 } }
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { fault "no port scan_in\[$chain\]"; continue }
    set loads [scan_loads [$port getNet]]
    set domains {}
    set length 0
    set last ""
    while {1} {
        if {[llength $loads] != 1} {
            fault "chain $chain forks or stops after $length flops"
            break
        }
        set next [lindex $loads 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} { fault "chain $chain ends at $next" }
            break
        }
        if {[dict get $scan_flops $next]} { fault "[$next getName] is in two chains"; break }
        dict set scan_flops $next 1
        dict set domains [domain $next] 1
        incr length
        set last $next
        set loads [scan_loads [[$next findITerm QN] getNet]]
    }
    puts "FLOORPLAN chain $chain: $length flops, [join [dict keys $domains] {, }]"
    if {[dict size $domains] > 1} { fault "chain $chain mixes clocks [dict keys $domains]" }
    # A chain must not end on a synchronizer's first stage: its last flop
    # captures no register of another clock.
    if {$last ne ""} {
        set data [[$last findITerm D] getNet]
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL" \
                    && [domain [$iterm getInst]] ne [domain $last]} {
                fault "chain $chain ends on [$last getName], which captures another clock"
            }
        }
    }
}
dict for {inst used} $scan_flops { if {!$used} { fault "[$inst getName] is in no chain" } }

# ROUTING LAYERS
foreach layer {tech_signal_layers tech_clock_layers} {
    set top [[[[ord::get_db] getTech] findLayer [lindex [set $layer] 1]] getRoutingLevel]
    if {$top > $top_signal_layer} { fault "$layer reach [lindex [set $layer] 1]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_signal_layer && [$net getSigType] ni {POWER GROUND}} {
                fault "[$net getName] has a wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} { fault "no supply net $supply"; continue }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
    foreach layer {M8 M9} { if {![dict exists $layers $layer]} { fault "$supply has no strap on $layer" } }
}

foreach text [lrange $faults 0 29] { puts "FLOORPLAN $text" }
if {[llength $faults]} {
    puts "FLOORPLAN FAIL: [llength $faults] faults"
    exit 1
}
puts "FLOORPLAN PASS"
