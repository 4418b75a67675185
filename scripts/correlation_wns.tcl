# Setup WNS estimated on the global routes against that of the extracted
# routed database, at the slow corner behind the propagated tree.
source flow/common.tcl
set_thread_count 4

proc fail {message} {
    puts "CORRELATION WNS FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set out [setting CHECK_OUT build/checks]
set part [setting WNS_PART ""]
set layer_rc_file [setting LAYER_RC ""]
set limit 27.0   ;# ps
# Detailed routing changes no cell, while the ECO after it does, so the
# routed database before the ECO has the netlist of the global routes. The
# estimate runs first and leaves its figures in CHECK_OUT for the comparison.
set stages {estimate 6_1_global_route extracted 6_2_detail_route}
file mkdir $out

if {![dict exists $stages $part]} { fail "WNS_PART must be estimate or extracted, not '$part'" }
set stage [dict get $stages $part]
foreach file [list $build/$stage/$stage.odb $::env(SDC) $layer_rc_file] {
    if {$file ne "" && ![file isfile $file]} { fail "no file $file" }
}

# Worst setup slack of every path group, from the end-point report.
proc group_slacks {} {
    with_output_to_variable text {report_checks -path_delay max -group_path_count 1 -format end -digits 3}
    set slacks {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^max_delay/setup group (.+)$} $line -> group]} continue
        if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set slacks $group $slack
            set group ""
        }
    }
    return $slacks
}

# TIMING
load_checkpoint $stage -tree -corners slow
if {$part eq "estimate" && $layer_rc_file ne ""} {
    source $layer_rc_file
    dict for {layer values} $fitted_layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    dict for {via resistance} $fitted_via_rc { set_layer_rc -via $via -resistance $resistance }
}
if {$part eq "estimate"} {
    if {[setting CHECK_EDIT ""] ne ""} { source $::env(CHECK_EDIT) }
    estimate_parasitics -global_routing
} else {
    extract_parasitics -ext_model_file $tech_rcx_rules
    write_spef $out/wns_routed.spef
    read_spef $out/wns_routed.spef
}
set wns [worst_slack -max]
set groups [group_slacks]
report_checks -path_delay max -group_path_count 200 -format end > $out/wns_${part}_ends.txt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {cap slew fanout} \
    > $out/wns_${part}_paths.txt
report_clock_skew > $out/wns_${part}_skew.txt

set channel [open $out/wns_$part.txt w]
puts $channel [list build [file normalize $build] sdc [file normalize $::env(SDC)] layer_rc $layer_rc_file \
                   wns $wns groups $groups]
close $channel
puts [format "CORRELATION WNS %s on %s: WNS %.1f ps" $part $stage $wns]
dict for {group slack} $groups { puts [format "    group %-12s %8.1f ps" "$group" $slack] }
if {$part eq "estimate"} exit

# COMPARISON
if {![file isfile $out/wns_estimate.txt]} { fail "no estimate in $out, run WNS_PART=estimate first" }
set channel [open $out/wns_estimate.txt]
set estimate [read $channel]
close $channel
foreach {key value} [list build [file normalize $build] sdc [file normalize $::env(SDC)]] {
    if {[dict get $estimate $key] ne $value} { fail "the estimate in $out was made with another $key ([dict get $estimate $key])" }
}
set estimated_wns [dict get $estimate wns]
puts [format "%-14s %10s %10s %10s" group estimate extracted difference]
dict for {group slack} $groups {
    if {![dict exists $estimate groups $group]} continue
    set before [dict get $estimate groups $group]
    puts [format "%-14s %10.1f %10.1f %10.1f" $group $before $slack [expr {$slack - $before}]]
}
set difference [expr {$wns - $estimated_wns}]
if {[dict get $estimate layer_rc] ne ""} { puts "CORRELATION WNS estimate with the layer values of [dict get $estimate layer_rc]" }
puts [format "CORRELATION WNS estimate %.1f ps, extracted %.1f ps, difference %+.1f ps (limit %.0f ps)" \
          $estimated_wns $wns $difference $limit]
if {abs($difference) > $limit} { fail [format "WNS differs by %+.1f ps" $difference] }
puts "CORRELATION WNS PASS"
