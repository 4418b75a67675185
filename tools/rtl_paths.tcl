# Lists the worst paths of gatesyn's timing by RTL unit and signal, with their
# logic depth, for the RTL's author.
# Usage: tclsh tools/rtl_paths.tcl SYNTHESIS_FOLDER

set folder [lindex $argv 0]
proc lines_of {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    split $text \n
}

# A register's cell name is its RTL signal with the flop's suffix. Kept
# modules are reported on their own, with names inside the module.
proc rtl_name {pin module} {
    regsub {/[A-Z]+$} $pin "" cell
    regsub {\$_[A-Z0-9_]+$} $cell "" signal
    if {$module ne "chambal_iecc"} { return [list $module $signal] }
    if {![regexp {^(u_[A-Za-z0-9_]+)\.(.*)$} $signal -> unit rest]} { return [list port $signal] }
    list $unit $rest
}

proc print_paths {title paths} {
    puts $title
    puts [format "%9s  %5s  %-12s  %-40s  %-12s  %s" slack depth "from unit" "from signal" "to unit" "to signal"]
    foreach path [lsort -real -index 0 [lsort -unique $paths]] {
        lassign $path slack from to depth module
        lassign [rtl_name $from $module] from_module from_signal
        lassign [rtl_name $to $module] to_module to_signal
        puts [format "%9.1f  %5d  %-12s  %-40s  %-12s  %s" $slack $depth $from_module $from_signal $to_module $to_signal]
    }
    puts ""
}

# WHOLE DESIGN
# Ideal clock and wires by fan-out alone, before any buffering.
set paths {}
set current ""
foreach line [lines_of $folder/paths.rpt] {
    if {[regexp {^Endpoint (\S+), slack (-?[0-9.]+)} $line -> to slack]} {
        if {$current ne ""} { lappend paths $current }
        set current [list $slack "" $to 0 chambal_iecc]
    } elseif {$current ne "" && [regexp {^Startpoint (\S+),} $line -> from]} {
        lset current 1 $from
    } elseif {$current ne "" && [regexp { -> \S+ \((\S+)\)} $line -> cell]} {
        if {![regexp {^S?DFF} $cell]} { lset current 3 [expr {[lindex $current 3] + 1}] }
    }
}
if {$current ne ""} { lappend paths $current }

# LAYOUT ESTIMATE
# With wires, clock tree and port buffers as the layout will build them.
set estimated {}
set current ""
set module chambal_iecc
foreach line [lines_of $folder/estimate.rpt] {
    if {[regexp {^Module (\S+):} $line -> module]} {
        continue
    } elseif {[regexp {^Path from (\S+) to (\S+): .* slack (-?[0-9.]+)} $line -> from to slack]} {
        if {$current ne ""} { lappend estimated $current }
        set current [list $slack $from $to 0 $module]
    } elseif {$current ne "" && [regexp {^\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[0-9]+\s+(\S+)} $line -> cell]} {
        if {![regexp {^S?DFF} $cell]} { lset current 3 [expr {[lindex $current 3] + 1}] }
    } elseif {[string trim $line] eq ""} {
        if {$current ne ""} { lappend estimated $current }
        set current ""
    }
}
if {$current ne ""} { lappend estimated $current }

if {![llength $paths] || ![llength $estimated]} {
    puts stderr "no paths in $folder"
    exit 1
}
set size ""
foreach line [lines_of $folder/results.rpt] {
    if {[regexp {^(cells|registers) ([0-9]+)} $line -> what count]} { append size "$count $what, " }
}
puts "Worst setup paths after synthesis, clock clk, period 909 ps ([string trimright $size {, }])"
puts "Slack in ps, depth in cells between the registers."
puts ""
print_paths "Whole design, ideal clock, wires by fan-out, no buffering yet:" $paths
print_paths "Layout estimate, by module (kept modules on their own):" $estimated
