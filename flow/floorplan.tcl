source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/scan.tcl
source flow/utilization.tcl

read_physical
read_timing
read_verilog $build/1_synth/synth.v
link_design $design
read_constraints $::env(SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# SIZE
# The outline is fixed, and the stage stops when the netlist no longer fits it
# at the starting utilization.
lassign [start_utilization $block] line problem
puts "FLOORPLAN $line"
if {$problem ne ""} { error $problem }

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

set banks [macros_of fakeram_256x64]
set parity [macros_of fakeregfile_128x64]
set tags [macros_of fakeram7_64x28]
set merge [macros_of fakeram7_64x256]
set enables [macros_of fakeram7_64x21]
foreach {group count} [list banks 8 parity 2 tags 4 merge 2 enables 4] {
    if {[llength [set $group]] != $count} { error "expected $count macros for $group, found [llength [set $group]]" }
}

proc channel_of {inst} {
    set master [[$inst getMaster] getName]
    if {[dict exists $::macro_channel_wide $master]} { return [dict get $::macro_channel_wide $master] }
    return $::macro_channel
}

set south [concat $banks $parity $tags]
set south_width [expr {$south_pin_window - $macro_back_gap}]
foreach {west east} $south {
    set south_width [expr {$south_width + [width_of $west] + [channel_of $west] + [width_of $east] + $macro_back_gap}]
}

set site_width 0.054
set row_height 0.27
foreach {name size step} [list core_width $core_width $site_width core_height $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} { error "$name $size is not a multiple of $step" }
}
if {$core_width < $south_width + 2 * $south_end_margin} { error "core narrower than the south macro row" }

set margin $floorplan_core_margin
initialize_floorplan -site $tech_site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $tech_tracks

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACROS
# Pairs are mirrored so that their pin edges face a shared channel. Every
# macro's pins lie on its west edge in R0, so the west macro of a pair is
# mirrored about its vertical axis.
proc snap {value step} { expr {ceil($value / $step - 1e-6) * $step} }

proc place_pair {west east x y orient_west orient_east} {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation $orient_west -exact
    set x [expr {$x + [width_of $west] + [channel_of $west]}]
    place_macro -macro_name [$east getName] -location [list [snap $x 0.054] $y] -orientation $orient_east -exact
    expr {$x + [width_of $east]}
}

# South edge, west to east: the data banks, the parity files, then the tags
# under the cache control east of centre. The clock and the scan enable reach
# every register, so their pins enter through a window in the middle of the
# row, after the third pair.
set x [snap [expr {$core_x0 + ($core_width - $south_width) / 2}] $site_width]
set pair 0
foreach {west east} $south {
    set x [snap [expr {[place_pair $west $east $x $core_y0 MY R0] + $macro_back_gap}] $site_width]
    if {[incr pair] == 3} {
        set south_window_x0 [expr {$x - $macro_back_gap}]
        set x [snap [expr {$south_window_x0 + $south_pin_window}] $site_width]
        set south_window_x1 $x
    }
}

# North edge, over the tracker: the merge memories, the pin window, then the
# byte enables, all flush with the top of the core.
set north_width [expr {[width_of [lindex $merge 0]] * 2 + [channel_of [lindex $merge 0]] + $north_pin_window}]
foreach {west east} $enables {
    set north_width [expr {$north_width + [width_of $west] + [width_of $east] + $macro_channel + $macro_back_gap}]
}
set x [snap [expr {$core_x1 - $north_east_margin - $north_width}] $site_width]
set north_x0 $x
foreach {west east} $merge {
    set y [expr {$core_y1 - [height_of $west]}]
    set x [place_pair $west $east $x $y R180 MX]
}
set window_x0 $x
set x [snap [expr {$x + $north_pin_window}] $site_width]
set window_x1 $x
foreach {west east} $enables {
    set y [expr {$core_y1 - [height_of $west]}]
    set x [snap [expr {[place_pair $west $east $x $y R180 MX] + $macro_back_gap}] $site_width]
}
# PIN TRACKS
# A macro pin that lies between two M4 tracks has no access point for the
# router. The core edge under the south row is on the track grid, and each
# north macro is moved down onto it.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
foreach inst [concat $south $merge $enables] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} break
    }
    set box [$iterm getBBox]
    set off [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
    if {!$off} continue
    if {$inst in $south} { error "[$inst getName]: the south core edge is off the M4 tracks by $off" }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $off}]
}
foreach inst [concat $south $merge $enables] { $inst setPlacementStatus FIRM }

# SCAN FLOPS
scan_swap

# ADDERS ON PORT PATHS
# The timing model writer leaves out a cell's output-to-output arc (FAx1 and
# HAxp5, CON to SN), so a port path through one is missing from the block's
# timing views. Adders in the logic between a port and its first or last
# register are split into plain gates. Nets and cells share one name space
# in the written netlist, so the new nets get names of their own.
proc port_cone_cells {} {
    set cells {}
    set seen {}
    set forward {}
    set backward {}
    foreach port [$::block getBTerms] {
        if {[$port getName] in {clk apb_pclk} || [$port getNet] eq "NULL"} continue
        if {[$port getIoType] eq "INPUT"} { lappend forward [$port getNet] } else { lappend backward [$port getNet] }
    }
    while {[llength $forward]} {
        set forward [lassign $forward net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen f[$inst getName]] || [sequential $inst]} continue
            dict set seen f[$inst getName] 1
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
            }
        }
    }
    while {[llength $backward]} {
        set backward [lassign $backward net]
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "pin"} continue
        set inst [[lindex $driver 1] getInst]
        if {[dict exists $seen b[$inst getName]] || [sequential $inst]} continue
        dict set seen b[$inst getName] 1
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend backward [$input getNet] }
        }
    }
    lsort -unique $cells
}
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL"}
}
proc add_gate {name master pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
}
set split_adders 0
foreach inst [port_cone_cells] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FAx1|HAxp5)_ASAP7_75t_(\w+)$} $master -> kind vt]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach pin {A B} {
        if {![dict exists $nets $pin]} { error "$name has no net on $pin" }
    }
    if {$kind eq "FAx1"} {
        if {[dict exists $nets CON]} {
            set majority [odb::dbNet_create $block ${name}_majority_net]
            add_gate ${name}_majority MAJx2_ASAP7_75t_$vt [dict create A [dict get $nets A] B [dict get $nets B] C [dict get $nets CI] Y $majority]
            add_gate ${name}_carry INVx1_ASAP7_75t_$vt [dict create A $majority Y [dict get $nets CON]]
        }
        if {[dict exists $nets SN]} {
            set half [odb::dbNet_create $block ${name}_half_net]
            add_gate ${name}_half XOR2x2_ASAP7_75t_$vt [dict create A [dict get $nets A] B [dict get $nets B] Y $half]
            add_gate ${name}_sum XNOR2x2_ASAP7_75t_$vt [dict create A $half B [dict get $nets CI] Y [dict get $nets SN]]
        }
    } else {
        if {[dict exists $nets CON]} {
            add_gate ${name}_carry NAND2x1_ASAP7_75t_$vt [dict create A [dict get $nets A] B [dict get $nets B] Y [dict get $nets CON]]
        }
        if {[dict exists $nets SN]} {
            add_gate ${name}_sum XNOR2x2_ASAP7_75t_$vt [dict create A [dict get $nets A] B [dict get $nets B] Y [dict get $nets SN]]
        }
    }
    incr split_adders
}
puts "FLOORPLAN split $split_adders adders on port paths into plain gates"

# INPUTS OF THE LOCKSTEP COPIES
# A net that feeds both copies reaches each through a buffer of its own, kept
# from repair. Otherwise timed placement rebuilds the net's inverter tree from
# both copies' inverters, and one gate ends up serving both copies.
set copy_inputs 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
    set loads [dict create u_main {} u_check {}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        foreach copy {u_main u_check} {
            if {[string match $copy.* $name]} {
                dict lappend loads $copy [get_pins $name/[[$iterm getMTerm] getName]]
            }
        }
    }
    if {![llength [dict get $loads u_main]] || ![llength [dict get $loads u_check]]} continue
    foreach copy {u_main u_check} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [dict get $loads $copy] \
                        -buffer_name $copy.copy_input -net_name $copy.copy_input_net]
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    }
    incr copy_inputs
}
puts "FLOORPLAN $copy_inputs nets feed both lockstep copies, each through a buffer of its own"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
set die_x1 [expr {$core_width + 2 * $margin}]
set south_x0 [expr {$core_x0 + ($core_width - $south_width) / 2}]
set south_x1 [expr {$south_x0 + $south_width}]
set_io_pin_constraint -pin_names [get_ports axi_*] -region left:*
set_io_pin_constraint -pin_names [get_ports sch_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {apb_* fault_*}] \
    -region [format "top:%.2f-%.2f" [expr {$window_x0 + 1}] [expr {$window_x1 - 1}]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en scan_mode scan_in[*]}] \
    -region [format "bottom:%.2f-%.2f" [expr {$south_window_x0 + 1}] [expr {$south_window_x1 - 1}]]
set_io_pin_constraint -pin_names [get_ports scan_out[*]] \
    -region [format "bottom:%.2f-%.2f" [expr {$south_x1 + 1}] [expr {$core_x1 - 1}]]
place_pins -hor_layers [lindex $tech_pin_layers 0] -ver_layers [lindex $tech_pin_layers 1]

# POWER GRID
source flow/pdn.tcl

# LOCKSTEP REGIONS
# West to east: the AXI interface, u_check with the comparator, a free gap for
# the nets between the copies, u_main, then the east units. Each copy gets an
# exclusive region sized for its cells. Left outside, the comparator's flops
# were pushed out of the regions by legalization and piled up at their edges.
proc member_of {name prefixes} {
    foreach prefix $prefixes { if {[string match $prefix.* $name]} { return 1 } }
    return 0
}
proc module_area {prefixes} {
    set area 0.0
    foreach inst [$::block getInsts] {
        if {[member_of [$inst getName] $prefixes]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
        }
    }
    return $area
}
set region_y0 [expr {$core_y0 + [height_of [lindex $banks 0]] + $macro_halo_y + $region_south_clearance}]
set region_y0 [expr {ceil(($region_y0 - $core_y0) / $row_height) * $row_height + $core_y0}]
set region_y1 [expr {$core_y1 - $row_height}]
set region_height [expr {$region_y1 - $region_y0}]
set x [snap [expr {$core_x0 + $region_west_reserve * $core_width}] $site_width]
foreach name {u_check u_main} {
    set prefixes [dict get $region_members $name]
    set width [expr {max($region_min_width, [module_area $prefixes] / $region_density / $region_height)}]
    set x1 [snap [expr {$x + $width}] $site_width]
    if {$x1 > $north_x0 - $macro_halo_x} { error "region $name reaches the north macros" }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [um $x] [um $region_y0] [um $x1] [um $region_y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[member_of [$inst getName] $prefixes]} { $group addInst $inst }
    }
    puts [format "REGION %s %.2f %.2f %.2f %.2f" $name $x $region_y0 $x1 $region_y1]
    set region_box($name) [list $x $x1]
    set x [snap [expr {$x1 + $region_gap}] $site_width]
}

# The gap between the copies stays free of cells for the nets that cross it.
set gap_x0 [lindex $region_box(u_check) 1]
set gap_x1 [lindex $region_box(u_main) 0]
odb::dbBlockage_create $block [um $gap_x0] [um $core_y0] [um $gap_x1] [um $core_y1]

# The legalizer refuses fixed cells under a hard blockage, so the taps that fell
# into the gap are removed. The gap is narrower than the tap distance, so every
# cell beside it keeps a tap within reach along both of its wells.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tech_tap_cell} continue
    set box [$inst getBBox]
    if {[$box xMax] > [um $gap_x0] && [$box xMin] < [um $gap_x1]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "FLOORPLAN removed $removed taps from the gap between the copies"

# FAN-OUT
# The scan enable now reaches every flop. Wide fan-outs get their first buffer
# trees here, so that the floorplan's timing means something; placement
# builds them again by location.
set_max_fanout $floorplan_max_fanout [current_design]
repair_design -pre_placement

save_checkpoint 2_floorplan
finish_stage floorplan
