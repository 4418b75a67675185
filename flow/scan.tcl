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
