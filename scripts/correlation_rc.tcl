# Capacitance of each net estimated on the global routes against the
# extraction of the finished layout.
source flow/common.tcl
set_thread_count 4

proc fail {message} {
    puts "CORRELATION RC FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set out [setting CHECK_OUT build/checks]
set extracted_spef [setting FINAL_SPEF $build/final/final.slow.spef]
set layer_rc_file [setting LAYER_RC ""]
set min_length 20.0   ;# um of global route
set band 0.10
set required_share 0.90
file mkdir $out

foreach file [list $build/6_1_global_route/6_1_global_route.odb $extracted_spef $layer_rc_file] {
    if {$file ne "" && ![file isfile $file]} { fail "no file $file" }
}

# Reads the total capacitance (fF) and the pins of every net of a SPEF.
proc spef_totals {file} {
    set channel [open $file]
    set header [read $channel 4000]
    close $channel
    if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $header -> number unit]} { fail "$file has no C_UNIT" }
    set scale [expr {$number * [dict get {PF 1000.0 FF 1.0 NF 1e6} [string toupper $unit]]}]
    if {[catch {exec grep -E {^\*D_NET |^\*[0-9]+ |^\*[PI] } $file} lines]} { fail "cannot read $file" }
    set names [dict create]
    set totals [dict create]
    set name ""
    foreach line [split $lines \n] {
        set words [split $line]
        switch -- [lindex $words 0] {
            *D_NET {
                if {$name ne ""} { dict set totals $name [list $total [lsort $pins]] }
                set name [lindex $words 1]
                if {[dict exists $names $name]} { set name [dict get $names $name] }
                set name [string map {\\ {}} $name]
                set total [expr {[lindex $words 2] * $scale}]
                set pins {}
            }
            *P - *I {
                set pin [lindex $words 1]
                set instance [lindex [split $pin :] 0]
                if {[dict exists $names $instance]} { set pin [dict get $names $instance]:[lindex [split $pin :] end] }
                lappend pins [string map {\\ {}} $pin]
            }
            default { dict set names [lindex $words 0] [lindex $words 1] }
        }
    }
    if {$name ne ""} { dict set totals $name [list $total [lsort $pins]] }
    return $totals
}

# ESTIMATE ON THE GLOBAL ROUTES
load_checkpoint 6_1_global_route
if {$layer_rc_file ne ""} {
    source $layer_rc_file
    dict for {layer values} $fitted_layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    dict for {via resistance} $fitted_via_rc { set_layer_rc -via $via -resistance $resistance }
}
if {[setting CHECK_EDIT ""] ne ""} { source $::env(CHECK_EDIT) }
estimate_parasitics -global_routing -spef_file $out/rc_estimate.spef
report_wire_length -net [get_nets *] -global_route -file $out/rc_lengths.txt

# COMPARISON
set lengths [dict create]
set channel [open $out/rc_lengths.txt]
foreach line [split [read $channel] \n] {
    set words [split [string trim $line]]
    if {[lindex $words 0] eq "grt:"} { dict set lengths [string map {\\ {}} [lindex $words 1]] [lindex $words 2] }
}
close $channel
set estimated [spef_totals $out/rc_estimate.spef]
set extracted [spef_totals $extracted_spef]

set compared 0
set inside 0
set rows {}
set ratios {}
set changed 0
dict for {net length} $lengths {
    if {$length <= $min_length || ![dict exists $estimated $net] || ![dict exists $extracted $net]} continue
    lassign [dict get $extracted $net] reference extracted_pins
    lassign [dict get $estimated $net] estimate estimated_pins
    # A net that the ECO rewired keeps its name but not its pins.
    if {$extracted_pins ne $estimated_pins} {
        incr changed
        continue
    }
    if {$reference <= 0} continue
    set ratio [expr {$estimate / $reference}]
    incr compared
    if {abs($ratio - 1.0) <= $band} { incr inside }
    lappend ratios $ratio
    lappend rows [list [expr {abs($ratio - 1.0)}] $net $length $estimate $reference $ratio]
}
if {!$compared} { fail "no net over $min_length um is in both the estimate and $extracted_spef" }

set ratios [lsort -real $ratios]
set share [expr {double($inside) / $compared}]
set median [lindex $ratios [expr {$compared / 2}]]
set low [lindex $ratios [expr {$compared / 10}]]
set high [lindex $ratios [expr {$compared * 9 / 10}]]
puts [format "CORRELATION RC %d nets over %.0f um, %.1f%% within %.0f%% (required %.0f%%), %d rewired nets left out" \
          $compared $min_length [expr {100 * $share}] [expr {100 * $band}] [expr {100 * $required_share}] $changed]
puts [format "CORRELATION RC estimate/extracted: median %.3f, 10%% below %.3f, 10%% above %.3f" $median $low $high]
puts [format "%-60s %9s %10s %10s %7s" net "GR um" "est fF" "ext fF" ratio]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lassign $row gap net length estimate reference ratio
    puts [format "%-60s %9.1f %10.2f %10.2f %7.3f" $net $length $estimate $reference $ratio]
}
if {$share < $required_share} { fail [format "%.1f%% of nets within %.0f%%" [expr {100 * $share}] [expr {100 * $band}]] }
puts "CORRELATION RC PASS"
