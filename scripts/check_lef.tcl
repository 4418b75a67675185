# The hand-off LEF in a fresh session with the kit's technology LEF alone:
# its pins on the edges and layers of the floorplan, every netlist port a
# pin, obstructions over the whole outline on every signal layer, and the
# supply pins on the power-only layers. CHECK_EDIT may name a sed script that
# plants a fault in a copy of the LEF.
source $::env(TECH_SETUP)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build $::env(BUILD)
set views [setting VIEWS $build/views]
set out [setting CHECK_OUT build/checks]
set lef $views/chambal_iecc.lef
set netlist $views/chambal_iecc.v
set top_signal_layer 7
set supply_layers {M8 M9}
# Edge and layer of each pin group: M4 runs east-west, M5 north-south.
set plan {
    axi_*    west  M4
    sch_*    east  M4
    apb_*    north M5
    fault_*  north M5
    clk      south M5
    rst_n    south M5
    scan_en  south M5
    scan_mode south M5
    scan_in* south M5
    scan_out* south M5
}
file mkdir $out

set faults {}
proc fault {text} { lappend ::faults $text }
proc finish {} {
    foreach fault [lrange $::faults 0 19] { puts "LEF $fault" }
    if {[llength $::faults]} {
        puts "LEF FAIL: [llength $::faults] faults"
        exit 1
    }
    puts "LEF PASS"
    exit 0
}

foreach file [list $lef $netlist $tech_tech_lef] {
    if {![file isfile $file]} { fault "no file $file"; finish }
}
if {[setting CHECK_EDIT ""] ne ""} {
    set copy $out/chambal_iecc.edited.lef
    exec sed -f $::env(CHECK_EDIT) $lef > $copy
    set lef $copy
}

# LOAD
if {[catch {read_lef $tech_tech_lef; read_lef $lef} message]} { fault "the LEF does not load: $message"; finish }
set master [[ord::get_db] findMaster chambal_iecc]
if {$master eq "NULL"} { fault "the LEF holds no macro chambal_iecc"; finish }
if {[$master getType] ne "BLOCK"} { fault "chambal_iecc is of class [$master getType], not BLOCK" }
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
puts [format "LEF chambal_iecc %.3f x %.3f um" [expr {$width / $dbu}] [expr {$height / $dbu}]]

# PORTS OF THE NETLIST
set channel [open $netlist]
set text [read $channel]
close $channel
set ports {}
foreach statement [split $text ";"] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$} $statement -> direction high low name]} {
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} { lappend ports "$name\[$bit\]" }
        }
    }
}
if {![llength $ports]} { fault "no port declared in $netlist" }

# SIGNAL PINS
proc edge_of {box} {
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $::width} { lappend edges east }
    if {[$box yMax] == $::height} { lappend edges north }
    if {[$box yMin] == 0} { lappend edges south }
    return $edges
}
set pins {}
set supplies {}
set groups [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name $mterm
        continue
    }
    lappend pins $name
    set want ""
    foreach {pattern edge layer} $plan {
        if {[string match $pattern $name]} { set want [list $pattern $edge $layer]; break }
    }
    if {$want eq ""} {
        fault "$name has no edge in the plan"
        continue
    }
    lassign $want pattern edge layer
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set found [[$box getTechLayer] getName]
            set edges [edge_of $box]
            if {$found ne $layer} { fault "$name is on $found, not $layer" }
            if {$edge ni $edges} { fault "$name is on the [expr {[llength $edges] ? [join $edges /] : {no}}] edge, not the $edge" }
            set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
            dict lappend groups $pattern [expr {$along / $dbu}]
        }
    }
    if {!$shapes} { fault "$name has no shape" }
}
foreach port $ports { if {$port ni $pins} { fault "port $port has no pin" } }
foreach pin $pins { if {$pin ni $ports} { fault "pin $pin is no port of the netlist" } }
puts [format "LEF %-10s %-6s %-5s %6s  %s" group edge layer pins "span along the edge (um)"]
foreach {pattern edge layer} $plan {
    if {![dict exists $groups $pattern]} { fault "no pin of $pattern"; continue }
    set positions [dict get $groups $pattern]
    puts [format "LEF %-10s %-6s %-5s %6d  %.2f to %.2f" $pattern $edge $layer [llength $positions] \
              [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

# OBSTRUCTIONS
# Area of a union of boxes, by slabs between their x edges.
proc covered {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set spans [lsort -real -index 0 [lmap box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 > $x0 || $bx1 < $x1} continue
            list $by0 $by1
        }]]
        set length 0.0
        set reach -Inf
        foreach span $spans {
            lassign $span y0 y1
            if {$y1 <= $reach} continue
            set length [expr {$length + $y1 - max($y0, $reach)}]
            set reach $y1
        }
        set area [expr {$area + ($x1 - $x0) * $length}]
    }
    return $area
}
set blocked [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set outline [expr {double($width) * $height}]
set clipped [dict create]
dict for {layer boxes} $blocked {
    dict set clipped $layer [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]
    }]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal_layer} continue
    set name [$layer getName]
    set share [expr {[dict exists $clipped $name] ? 100.0 * [covered [dict get $clipped $name]] / $outline : 0.0}]
    puts [format "LEF %s blocked over %.2f%% of the outline" $name $share]
    if {$share < 99.99} { fault [format "%s is blocked over only %.2f%% of the outline" $name $share] }
}

# SUPPLY PINS
foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} { fault "no supply pin $net"; continue }
    set shapes [dict create]
    foreach mpin [[dict get $supplies $net] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} { fault "$net has a pin shape on $layer" }
            dict lappend shapes $layer [list [expr {([$box xMax] - [$box xMin]) / $dbu}] [expr {([$box yMax] - [$box yMin]) / $dbu}]]
        }
    }
    dict for {layer sizes} $shapes {
        lassign [lindex $sizes 0] dx dy
        puts [format "LEF %s %d pin shapes on %s, %.3f x %.3f um" $net [llength $sizes] $layer $dx $dy]
    }
    if {![dict exists $shapes [lindex $supply_layers end]]} { fault "$net has no pin on [lindex $supply_layers end]" }
}

finish
