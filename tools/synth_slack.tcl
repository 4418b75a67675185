# Prints the setup slack in ps of gatesyn's layout estimate (note FLOW-040).
set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel
if {[regexp {FLOW-040\].*?met with (-?[0-9.]+) ps to spare} $text -> slack]} {
    puts $slack
} elseif {[regexp {FLOW-040\].*?missed by (-?[0-9.]+) ps} $text -> miss]} {
    puts [expr {-$miss}]
} elseif {[regexp {FLOW-04[12]\]} $text]} {
    puts stderr "the clock is loose or out of reach; read the log"
    exit 1
} else {
    puts stderr "no FLOW-040 note in the log"
    exit 1
}
