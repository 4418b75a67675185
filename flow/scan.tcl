# Scan insertion by database edits: the flops are swapped for their scan twins
# after the floorplan and stitched by location after a first placement.

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# The port behind a clock net, through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {![llength $driver]} { return "" }
        lassign $driver kind what
        if {$kind eq "port"} { return $what }
        set inst [$what getInst]
        set next ""
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

proc flop_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
    clock_root [$clock getNet]
}

# A flop that captures a register of another clock is the first stage of a
# synchronizer or a held-data capture. It is left out of the chains, so that no
# chain passes through a crossing.
proc captures_other_domain {inst} {
    set data [$inst findITerm D]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
        set driver [net_driver [$data getNet]]
        if {[lindex $driver 0] ne "pin"} { return 0 }
        set source [[lindex $driver 1] getInst]
        if {[$source findITerm CLK] ne "NULL"} {
            return [expr {[flop_domain $source] ne [flop_domain $inst]}]
        }
        # Inverters and buffers are looked through.
        if {![regexp {^(INV|BUF|CKINV)} [[$source getMaster] getName]]} { return 0 }
        set data [$source findITerm A]
    }
    return 0
}

proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $::tech_scan_pairs $name]} continue
        if {[captures_other_domain $inst]} {
            incr kept
            continue
        }
        set twin [$db findMaster [dict get $::tech_scan_pairs $name]]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set instance_name [$inst getName]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $instance_name]
        dict for {pin net} $connections { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        if {$group ne "NULL"} { $group addInst $inst }
        incr swapped
    }
    puts "SCAN swapped $swapped flops, left $kept crossing captures unscanned"
}

# Orders a list of flops into a snake of horizontal bands, starting at the south.
proc snake {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {int($y / $band)}] $x $inst]
    }
    set ordered {}
    set rows [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    set flip 0
    foreach row $rows {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        set members [lsort -integer -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $members]
        lappend ordered {*}[lmap item $members { lindex $item 2 }]
        set flip [expr {!$flip}]
    }
    return $ordered
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drives a scan output port from the last flop of its chain. The port buffer
# that synthesis left on the tied-off output is kept and takes the chain.
proc drive_scan_out {block name source} {
    set net [port_net $block $name]
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "pin"} {
        set inst [[lindex $driver 1] getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
            set old [$input getNet]
            $input connect $source
            if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
                set tie [[lindex [$old getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
            return
        }
        [lindex $driver 1] disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
}

proc scan_stitch {count} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        dict lappend domains [flop_domain $inst] $inst
    }
    set total 0
    dict for {domain flops} $domains { incr total [llength $flops] }

    # Chains are shared out by flop count, at least one for each domain. The
    # core clock takes the first chains, so the constraints can name the
    # others by number.
    set shares {}
    set left $count
    foreach domain [lsort [dict keys $domains]] {
        if {$domain eq "clk"} continue
        set share [expr {max(1, round($count * [llength [dict get $domains $domain]] / double($total)))}]
        dict set shares $domain $share
        incr left -$share
    }
    dict set shares clk $left

    set chain 0
    set dbu [$block getDbUnitsPerMicron]
    foreach domain [concat clk [lsort [dict keys [dict remove $shares clk]]]] {
        set flops [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $domains $domain]]
        set share [dict get $shares $domain]
        set size [expr {int(ceil([llength $flops] / double($share)))}]
        for {set part 0} {$part < $share} {incr part} {
            set members [snake [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] [expr {10 * $dbu}]]
            set previous [port_net $block "scan_in\[$chain\]"]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
            }
            drive_scan_out $block "scan_out\[$chain\]" $previous
            puts "SCAN chain $chain: $domain, [llength $members] flops"
            incr chain
        }
    }
    if {$chain != $count} { error "stitched $chain chains, expected $count" }
}

# SCAN ENABLE TREE
# The scan enable is built as a tree of its own by location, and kept from
# repair, which otherwise rebuilds it as the slowest net of the block. Every
# cut halves a set of sinks across its longer side, and a buffer is placed at
# the centre of its loads every three cuts. Sinks of the two copies get
# subtrees of their own, whose buffers join the copy's region, and these hang
# from the root of the rest.

proc enable_points_box {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Both modes hold the scan enable constant, so a leaf only has to keep its
# slew and load within the cells' limits.
proc enable_compact {points} {
    if {[llength $points] <= 1} { return 1 }
    lassign [enable_points_box $points] x0 y0 x1 y1
    set span [expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    expr {[llength $points] <= $::scan_enable_leaf && $span <= $::scan_enable_leaf_span}
}

proc enable_halves {points} {
    lassign [enable_points_box $points] x0 y0 x1 y1
    set sorted [lsort -real -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Repeaters along the path from a driver at x y to a far load, first upright,
# then along the rows. Returns the first repeater, or the load if it is near.
# From a pin, the first repeater stands at the pin itself.
proc enable_repeaters {x y load {group ""} {from_pin 0}} {
    lassign $load lx ly
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {abs($lx - $x) + abs($ly - $y)}]
    set count [expr {int($length / ($::scan_enable_repeater_distance * $dbu))}]
    set rise [expr {abs($ly - $y)}]
    for {set step $count} {$step >= ($from_pin ? 0 : 1)} {incr step -1} {
        set along [expr {$length * $step / ($count + 1.0)}]
        if {$along <= $rise} {
            set px $x
            set py [expr {$y + ($ly > $y ? 1 : -1) * $along}]
        } else {
            set px [expr {$x + ($lx > $x ? 1 : -1) * ($along - $rise)}]
            set py $ly
        }
        set load [enable_buffer [list [list $px $py [lindex $load 2]]] [dict get $::scan_enable_buffers trunk] $group]
    }
    return $load
}

# Places a buffer at the centre of its loads and wires them to it, with
# repeaters towards loads that lie far. Returns the buffer as a point for the
# level above.
proc enable_buffer {loads master group {far 0}} {
    set block [ord::get_db_block]
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
    }
    set x [expr {round($x / [llength $loads])}]
    set y [expr {round($y / [llength $loads])}]
    set index [incr ::enable_buffer_count]
    if {$far} { set loads [lmap load $loads { enable_repeaters $x $y $load $group }] }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::buffer_prefix}_buffer_$index]
    set net [odb::dbNet_create $block ${::buffer_prefix}_$index]
    [$inst findITerm Y] connect $net
    foreach load $loads { [lindex $load 2] connect $net }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne ""} { $group addInst $inst }
    lappend ::enable_buffers $inst
    list $x $y [$inst findITerm A]
}

proc enable_subtree {points group {extra {}}} {
    lassign [enable_points_box $points] x0 y0 x1 y1
    set span [expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[enable_compact $points] && ![llength $extra]} {
        return [enable_buffer $points [dict get $::scan_enable_buffers leaf] $group]
    }
    set parts [list $points]
    for {set cut 0} {$cut < 3} {incr cut} {
        set next {}
        foreach part $parts {
            if {[enable_compact $part]} { lappend next $part } else { lappend next {*}[enable_halves $part] }
        }
        set parts $next
    }
    set loads [concat [lmap part $parts { enable_subtree $part $group }] $extra]
    set master [dict get $::scan_enable_buffers [expr {$span < $::scan_enable_trunk_span ? "branch" : "trunk"}]]
    enable_buffer $loads $master $group 1
}

proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm scan_en]
    set root_net [$port getNet]

    # Any earlier tree is taken down to its sinks. Repair may have left
    # inverter pairs in it.
    set sinks {}
    set doomed {}
    set doomed_nets {}
    set nets [list [list $root_net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                $inst setDoNotTouch 0
                lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]]
                lappend doomed $inst
            } elseif {$inverted} {
                error "[$inst getName] takes the scan enable inverted"
            } else {
                lappend sinks $iterm
            }
        }
        if {$net ne $root_net} { lappend doomed_nets $net }
    }
    foreach iterm $sinks { $iterm disconnect }
    foreach inst $doomed { odb::dbInst_destroy $inst }
    foreach net $doomed_nets { odb::dbNet_destroy $net }

    # Sinks by region. The clock gates are clocked about 180 ps ahead of the
    # flops, so their enables take a short tree of their own from the pin.
    set partitions {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set inst [$iterm getInst]
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set key $group
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set key gates
        } else {
            set key flops
        }
        dict lappend partitions $key [list $x $y $iterm]
    }
    set ::buffer_prefix scan_enable
    set ::enable_buffer_count 0
    set ::enable_buffers {}
    set roots {}
    dict for {key points} $partitions {
        if {$key ni {gates flops}} { lappend roots [enable_subtree $points $key] }
    }
    set tops [list [enable_subtree [dict get $partitions flops] "" $roots]]
    if {[dict exists $partitions gates]} { lappend tops [enable_subtree [dict get $partitions gates] ""] }

    # Repeaters from the pin to each root
    set box [$port getBBox]
    foreach top $tops {
        set load [enable_repeaters [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $top "" 1]
        [lindex $load 2] connect $root_net
    }

    # Wired, the tree is kept from repair. Its trunk runs on the upper layers,
    # which have a third of the resistance of M2 and M3.
    set trunk {}
    foreach inst $::enable_buffers {
        set net [[$inst findITerm Y] getNet]
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        if {[[$inst getMaster] getName] eq [dict get $::scan_enable_buffers trunk]} { lappend trunk [$net getName] }
    }
    $root_net setDoNotTouch 1
    keep_on_layers $::scan_enable_trunk_layers [get_nets $trunk]
    global_connect
    puts "SCAN enable tree: [llength $sinks] sinks, $::enable_buffer_count buffers, [llength $trunk] trunk nets on $::scan_enable_trunk_layers, [llength $doomed] earlier buffers removed"
}

# SCAN OUTPUTS
# A chain ends wherever its last flop lies, up to 300 um from its pin, and
# repair left such wires on weak buffers. Each last flop drives a chain of
# repeaters of its own to the port buffer, which stands at the pin.
proc scan_out_repeaters {} {
    set block [ord::get_db_block]
    set ::buffer_prefix scan_out
    set ::enable_buffer_count 0
    set ::enable_buffers {}
    set removed 0
    foreach port [$block getBTerms] {
        if {![string match {scan_out*} [$port getName]]} continue
        set driver [net_driver [$port getNet]]
        if {[lindex $driver 0] ne "pin"} continue
        set port_buffer [[lindex $driver 1] getInst]
        set input [$port_buffer findITerm A]
        set net [$input getNet]

        # Back through the buffers and inverter pairs to the last flop
        set source ""
        set walk $net
        for {set depth 0} {$depth < 32} {incr depth} {
            set from [net_driver $walk]
            if {[lindex $from 0] ne "pin"} break
            set inst [[lindex $from 1] getInst]
            if {[$inst findITerm SI] ne "NULL"} { set source [lindex $from 1]; break }
            set walk [[$inst findITerm A] getNet]
        }
        if {$source eq ""} { error "[$port getName] is not driven from a scan flop" }

        # The buffers that fed only the port buffer are taken out.
        $input disconnect
        while {$net ne [$source getNet] && [llength [$net getITerms]] == 1} {
            set inst [[lindex [$net getITerms] 0] getInst]
            set upstream [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $upstream
        }

        set box [$port getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        $port_buffer setLocation $px $py
        lappend ::enable_buffers $port_buffer
        lassign [$source getAvgXY] found sx sy
        set head [enable_repeaters $sx $sy [list $px $py $input] "" 1]
        [lindex $head 2] connect [$source getNet]
    }
    set long {}
    foreach inst $::enable_buffers {
        set net [[$inst findITerm Y] getNet]
        $inst setDoNotTouch 1
        if {[string match scan_out_buffer_* [$inst getName]]} {
            $net setDoNotTouch 1
            lappend long [$net getName]
        }
    }
    keep_on_layers $::scan_enable_trunk_layers [get_nets $long]
    global_connect
    puts "SCAN outputs: $::enable_buffer_count repeaters to the ports, $removed earlier buffers removed"
}

# CHAINS BY CLOCK LEAF
# A shift path between flops on different leaves of the clock tree loses the
# pessimism removal below their branch point, and about one in six of them
# needed hold buffers. Once the tree stands, each chain is stitched again as a
# run of leaf groups, in the order of the first stitch, so that most shift
# paths stay on one leaf. The ends of each chain keep their places.
proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "pin"} { return [list port $net] }
        set source [[lindex $driver 1] getInst]
        if {[$source findITerm SI] ne "NULL"} { return [list flop $source] }
        set net [[$source findITerm A] getNet]
    }
    error "no scan source for [$inst getName]"
}

proc clock_leaf {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc remove_unloaded_buffers {names} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        if {$loads} continue
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "pin"} continue
        set inst [[lindex $driver 1] getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set upstream [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        lappend names $upstream
    }
    return $removed
}

proc scan_restitch_by_leaf {} {
    set block [ord::get_db_block]
    set next {}
    set heads {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        lassign [scan_source $inst] kind source
        if {$kind eq "port"} { lappend heads $inst } else { dict set next [$source getName] $inst }
    }

    set before 0
    set after 0
    set old_nets {}
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $next [[lindex $chain end] getName]]} {
            lappend chain [dict get $next [[lindex $chain end] getName]]
        }
        if {[llength $chain] < 4} continue

        # Leaf groups in the order of their mean place in the chain
        set middle [lrange $chain 1 end-1]
        set groups {}
        set index 0
        foreach inst $middle {
            dict lappend groups [clock_leaf $inst] [list $index $inst]
            incr index
        }
        set keyed {}
        dict for {leaf members} $groups {
            set sum 0.0
            foreach member $members { set sum [expr {$sum + [lindex $member 0]}] }
            lappend keyed [list [expr {$sum / [llength $members]}] $leaf]
        }
        set order [list $head]
        foreach item [lsort -real -index 0 $keyed] {
            foreach member [dict get $groups [lindex $item 1]] { lappend order [lindex $member 1] }
        }
        lappend order [lindex $chain end]

        for {set i 1} {$i < [llength $chain]} {incr i} {
            if {[clock_leaf [lindex $chain $i-1]] ne [clock_leaf [lindex $chain $i]]} { incr before }
            if {[clock_leaf [lindex $order $i-1]] ne [clock_leaf [lindex $order $i]]} { incr after }
        }
        for {set i 1} {$i < [llength $order]} {incr i} {
            set input [[lindex $order $i] findITerm SI]
            lappend old_nets [[$input getNet] getName]
            $input disconnect
            $input connect [output_net [lindex $order $i-1] QN]
        }
    }
    set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
    puts "SCAN restitched [llength $heads] chains by clock leaf: $before leaf changes before, $after after, $removed buffers removed"
}
