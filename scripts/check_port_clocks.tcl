# Clock insertion and skew at the registers behind each port group, on the
# finished layout with its extracted parasitics at the slow corner.
source flow/common.tcl
set_thread_count 4

proc fail {message} {
    puts "PORT CLOCKS FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set out [setting CHECK_OUT build/checks]
set spef [setting FINAL_SPEF $build/final/final.slow.spef]
# The setup uncertainty of 27 ps is a margin on every path, not a skew
# budget, so the skew limit is a separate figure.
set skew_limit [setting PORT_SKEW_LIMIT 50.0]        ;# ps
set insertion_tolerance [setting PORT_INSERTION_TOLERANCE 25.0]   ;# ps
set groups {axi_ sch_ apb_ fault_}
file mkdir $out

foreach file [list $build/final/final.odb $spef] {
    if {![file isfile $file]} { fail "no file $file" }
}

# TIMING
load_checkpoint final -tree -corners slow
read_spef $spef
if {[setting CHECK_EDIT ""] ne ""} { source $::env(CHECK_EDIT) }

# Insertion is taken midway between the early and the late arrival, so that
# the derates do not count.
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    expr {($early + $late) / 2.0}
}

# PORT BUDGETS
# The written constraints give each port delay its reference pin, if any.
write_sdc $out/port_clocks.sdc
set channel [open $out/port_clocks.sdc]
set references [dict create]
foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay .* -max } $line]} continue
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
    regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port
    dict set references $port $reference
}
close $channel
if {![dict size $references]} { fail "the constraints give no port a delay" }

# REGISTERS
set block [ord::get_db_block]
# The database escapes the brackets in instance names, and the timer does not.
proc plain {name} { string map {\\ {}} $name }
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pin [plain [get_full_name [get_cells -of_objects $pin]]] $pin }

proc stops_at {inst} {
    expr {[dict exists $::clock_pin [plain [$inst getName]]] || [string match ICG* [[$inst getMaster] getName]]}
}

# Registers reached from an input port through logic, or reaching an output.
proc registers_behind {port direction} {
    set found {}
    set queue [list [[$::block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set reads [$iterm isInputSignal]
            if {($direction eq "input") != $reads} continue
            set inst [$iterm getInst]
            if {[stops_at $inst]} {
                if {[dict exists $::clock_pin [plain [$inst getName]]]} { lappend found [plain [$inst getName]] }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getSigType] in {POWER GROUND}} continue
                if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    lsort -unique $found
}

# GROUPS
set failed {}
puts [format "%-7s %-4s %-9s %6s %6s %8s %8s %8s %7s %8s" group dir clock ports regs "min ps" "mean ps" "max ps" skew assumed]
foreach group $groups {
    foreach direction {input output} {
        set ports {}
        foreach port [get_ports $group*] {
            if {[get_property $port direction] eq $direction && [dict exists $references [get_full_name $port]]} {
                lappend ports [get_full_name $port]
            }
        }
        if {![llength $ports]} continue
        set by_clock [dict create]
        set assumed_by_clock [dict create]
        foreach port $ports {
            set reference [dict get $references $port]
            set assumed [expr {$reference eq "" ? 0.0 : [insertion [get_pins $reference]]}]
            foreach name [registers_behind $port $direction] {
                set pin [dict get $clock_pin $name]
                set time [insertion $pin]
                if {$time eq ""} continue
                foreach clock [get_property $pin clocks] {
                    dict set by_clock [get_name $clock] $name $time
                    dict lappend assumed_by_clock [get_name $clock] $assumed
                }
            }
        }
        if {![dict size $by_clock]} {
            lappend failed "$group $direction ports reach no register"
            continue
        }
        dict for {clock registers} $by_clock {
            set times [lsort -real [dict values $registers]]
            set low [lindex $times 0]
            set high [lindex $times end]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set assumed_values [dict get $assumed_by_clock $clock]
            set assumed [expr {[tcl::mathop::+ {*}$assumed_values] / [llength $assumed_values]}]
            set skew [expr {$high - $low}]
            puts [format "%-7s %-4s %-9s %6d %6d %8.1f %8.1f %8.1f %7.1f %8.1f" $group [string range $direction 0 2] \
                      $clock [llength $ports] [llength $times] $low $mean $high $skew $assumed]
            if {$skew > $skew_limit} {
                lappend failed [format "%s %s on %s: skew %.1f ps over %.0f ps" $group $direction $clock $skew $skew_limit]
            }
            if {abs($mean - $assumed) > $insertion_tolerance} {
                lappend failed [format "%s %s on %s: insertion %.1f ps where the constraints assume %.1f ps" \
                                    $group $direction $clock $mean $assumed]
            }
        }
    }
}
if {[llength $failed]} { fail [join $failed "; "] }
puts "PORT CLOCKS PASS"
