# Writes the technology set-up for this block from the installed ASAP7 kit.
# Usage: tclsh flow/tech_setup.tcl KIT_DIR OUT_FILE

lassign $argv kit out
set libdir $kit/lib/NLDM
set lefdir $kit/lef
set flavors {LVT L RVT R SLVT SL}

proc one {pattern} {
    set found [lsort [glob -nocomplain $pattern]]
    if {[llength $found] != 1} { error "expected one file for $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc cells_of {file} {
    if {[string match *.gz $file]} {
        set text [exec gzip -dc $file]
    } else {
        set channel [open $file]
        set text [read $channel]
        close $channel
    }
    regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text
}

# LIBERTY AND LEF
# The kit carries a second, later release of one fast library. The platform
# reads the first release of every group, and so do we.
proc first {pattern} {
    set found [lsort [glob -nocomplain $pattern]]
    if {![llength $found]} { error "no file for $pattern" }
    return [lindex $found 0]
}

set groups {AO INVBUF OA SEQ SIMPLE}
foreach corner {SS FF TT} {
    set libs($corner) {}
    foreach {vt tag} $flavors {
        foreach group $groups {
            lappend libs($corner) [first $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        }
    }
}

set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x256 fakeram7_64x21}
set macro_libs [lmap macro $macros { one $libdir/$macro.lib }]
set macro_lefs [lmap macro $macros { one $lefdir/$macro.lef }]
set tech_lef [one $lefdir/asap7_tech_1x_*.lef]
set cell_lefs [lmap {vt tag} $flavors { one $lefdir/asap7sc7p5t_28_${tag}_1x_*.lef }]

# CELL NAMES
set names {}
foreach file $libs(SS) {
    foreach {match name} [cells_of $file] { lappend names $name }
}
set names [lsort -unique $names]

proc present {names pattern} {
    set found [lsearch -all -inline -glob $names $pattern]
    if {![llength $found]} { error "no cell of the kit matches $pattern" }
    return $found
}

# DON'T-USE LIST
# The platform's own bars come first: the small drive strengths crowd the pins.
set platform_config [open $kit/config.mk]
set dont_use {}
foreach line [split [read $platform_config] \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
        lappend dont_use {*}$words
    }
}
close $platform_config

# Flip-flops that have no scan twin are barred, so every register can take a
# scan flop after the floorplan. The asynchronous-reset flop stays for the two
# reset synchronizers, which are not scanned.
set scan_pairs {}
foreach flop [lsearch -all -inline -regexp $names {^DFFHQN?x[0-9]+_}] {
    regexp {^DFFHQN?(x[0-9]+)_ASAP7_75t_(.+)$} $flop -> drive vt
    set twin SDFH${drive}_ASAP7_75t_$vt
    if {[string match DFFHQNx* $flop] && $twin in $names} {
        lappend scan_pairs $flop $twin
    } else {
        lappend dont_use $flop
    }
}
lappend dont_use {*}[present $names DFFL*] {*}[present $names DHL*] {*}[present $names DLL*]

# Clock gates stay usable: the RTL instantiates its own, and synthesis infers
# none. Layout may also resize the scan flops that synthesis must not use.
set dont_use [lsearch -all -inline -not -glob $dont_use ICG*]
set layout_dont_use [lsearch -all -inline -not -glob $dont_use SDF*]

# Fill and tap cells have a layout view only.
set physical {}
foreach file $cell_lefs {
    set channel [open $file]
    foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $channel]] { lappend physical $name }
    close $channel
}

# TREE, HOLD, FILL AND TIE CELLS
set clock_buffers [present $names {BUFx[48]_ASAP7_75t_L}]
lappend clock_buffers {*}[present $names BUFx12_ASAP7_75t_L]
set hold_cells [present $names BUFx2_ASAP7_75t_R]
lappend hold_cells {*}[present $names {HB[1-4]xp67_ASAP7_75t_R}]
# Each threshold voltage has its own implant, so every flavour has fillers.
# Decap cells placed after routing can break the spacing to wires, so the
# rows of a routed layout are filled with plain fillers alone.
set fillers {}
set route_fillers {}
foreach {vt tag} $flavors {
    foreach pattern [list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag DECAPx*_ASAP7_75t_$tag] {
        lappend fillers {*}[present $physical $pattern]
    }
    lappend route_fillers {*}[present $physical FILLER*_ASAP7_75t_$tag]
}
set tap_cell [present $physical TAPCELL_ASAP7_75t_R]
set tie_high [present $names TIEHIx1_ASAP7_75t_R]
set tie_low [present $names TIELOx1_ASAP7_75t_R]

# LAYER RC
# Per-layer values for estimation start from the kit's correlation table. M1
# carries no estimated signal wire. M8 and M9 are given the resistance of the
# kit's extraction rules, because the table stops at M7 and the grid analysis
# refuses a layer without one.
set layer_rc {}
set via_rc {}
set rc_file [open $kit/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        dict set layer_rc $layer [list $r $c]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
        dict set via_rc $via $r
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
        set signal_wire_rc [list $r $c]
    }
}
close $rc_file
dict set layer_rc M8 {8.4E-03 1.0E-01}
dict set layer_rc M9 {8.9E-03 1.0E-01}

# The kit's table was fitted on other designs, and its M2 and M3 resistance
# is far above that of the extraction rules. Where flow/layer_rc.tcl holds
# values fitted to this block's extraction, they replace the kit's.
set fitted [file join [file dirname [info script]] layer_rc.tcl]
if {[file exists $fitted]} {
    source $fitted
    set layer_rc [dict merge $layer_rc $fitted_layer_rc]
    set via_rc [dict merge $via_rc $fitted_via_rc]
}

# WRITE
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "# Generated by flow/tech_setup.tcl from $kit. Do not edit."
foreach variable {tech_lef cell_lefs macro_lefs macro_libs macros dont_use layout_dont_use scan_pairs
                  clock_buffers hold_cells fillers route_fillers tap_cell tie_high tie_low layer_rc via_rc signal_wire_rc} {
    puts $channel [list set tech_$variable [set $variable]]
}
foreach corner {SS FF TT} {
    puts $channel [list set tech_libs_$corner $libs($corner)]
}
puts $channel [list set tech_tracks [one $kit/openRoad/make_tracks.tcl]]
puts $channel [list set tech_site asap7sc7p5t]
puts $channel [list set tech_rcx_rules [one $kit/rcx_patterns.rules]]
puts $channel [list set tech_klayout [one $kit/KLayout/asap7.lyt]]
puts $channel [list set tech_cell_gds [lmap {vt tag} $flavors { one $kit/gds/asap7sc7p5t_28_${tag}_*.gds }]]
puts $channel [list set tech_signal_layers {M2 M7}]
puts $channel [list set tech_clock_layers {M4 M7}]
puts $channel [list set tech_power_layers {M1 M2 M5 M6 M7 M8 M9}]
puts $channel [list set tech_pin_layers {M4 M5}]
close $channel
