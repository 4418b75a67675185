# Functional mode of chambal_iecc. Times in ps, loads in fF.

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry twice the derate.
set sram_masters [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28 */fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT BUDGET REFERENCE
# The port budgets count from the register nearest the clock's mean arrival.
# That register must not sit behind a clock gate: the gates' test enable is
# the scan_en input, and a timing report from an input that gates the clock
# ahead of the reference pin doesn't end. A gated choice is replaced by the
# ungated register nearest the mean.
proc behind_clock_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return 0 }
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match ICG* $cell]} { return 1 }
        if {![string match {BUF*} $cell] && ![string match {INV*} $cell]} { return 0 }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
    return 0
}

proc ungated_reference {clock} {
    set words [at_mean_arrival $clock]
    if {[llength $words] < 4 || ![behind_clock_gate [lindex $words 3]]} { return $words }
    # Register latencies at each corner, from the same measure that picked the pin.
    set latencies {}
    set objects {}
    if {[info commands ::clock_arrival::measure] ne ""} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            dict set latencies [get_full_name $pin] $corners
            dict set objects [get_full_name $pin] $pin
        }
    } else {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict for {pin time} $pins {
                dict set latencies [get_full_name $pin] $corner $time
                dict set objects [get_full_name $pin] $pin
            }
        }
    }
    set means {}
    dict for {pin corners} $latencies { dict for {corner time} $corners { dict lappend means $corner $time } }
    set means [dict map {corner times} $means { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
    set best ""
    set best_off 0
    foreach name [lsort [dict keys $latencies]] {
        set off 0
        dict for {corner time} [dict get $latencies $name] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
        if {$best ne "" && $off >= $best_off} continue
        if {[behind_clock_gate [dict get $objects $name]]} continue
        set best $name
        set best_off $off
    }
    if {$best eq ""} { return $words }
    list -clock $clock -reference_pin [dict get $objects $best]
}

set core_edge [ungated_reference clk]
set apb_edge [ungated_reference apb_pclk]

# WEST: AXI SLAVE
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 410 $axi_in
set_input_delay {*}$core_edge -min 0 $axi_in
set_output_delay {*}$core_edge -max 410 $axi_out
set_output_delay {*}$core_edge -min 0 $axi_out

# EAST: SCHEDULER LINKS
set sched_in [get_ports sch_* -filter "direction == input"]
set sched_out [get_ports sch_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 345 $sched_in
set_input_delay {*}$core_edge -min 0 $sched_in
set_output_delay {*}$core_edge -max 345 $sched_out
set_output_delay {*}$core_edge -min 0 $sched_out

# NORTH: FAULT OUTPUTS
set_output_delay {*}$core_edge -max 360 [get_ports fault_*]
set_output_delay {*}$core_edge -min 0 [get_ports fault_*]

# NORTH: APB
set apb_in [get_ports apb_* -filter "direction == input && name != apb_pclk && name != apb_presetn"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_edge -max 5000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 5000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# SOUTH: TEST
# The test inputs stay timed in this mode, at 30% of the period of the clock
# that they reach. The last chain holds the APB domain's flops.
set test_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                        scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 273 $test_in
set_input_delay {*}$core_edge -min 0 $test_in
set_output_delay {*}$core_edge -max 273 $test_out
set_output_delay {*}$core_edge -min 0 $test_out
# No cell reads the test mode in this mode, and a delay from the tree's
# reference pin would leave the port as an endpoint of its own.
set_input_delay -clock clk -max 273 [get_ports scan_mode]
set_input_delay -clock clk -min 0 [get_ports scan_mode]
set_input_delay {*}$apb_edge -max 3000 [get_ports scan_in[15]]
set_input_delay {*}$apb_edge -min 0 [get_ports scan_in[15]]
# The scan enable is held low in this mode and also reaches the APB domain's
# flops. Those paths get the 30% of the APB period that scan_in[15] gets, in
# place of the one-period bound of the crossings below, which the enable's
# tree across the block can't meet.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk] 3000
set_output_delay {*}$apb_edge -max 3000 [get_ports scan_out[15]]
set_output_delay {*}$apb_edge -min 0 [get_ports scan_out[15]]

# RESETS
# Both resets are asserted asynchronously and reach only their own reset
# synchronizer, so each gets a bound of one period of its domain.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
# The reset synchronizer removes any hold hazard at assertion.
set_false_path -hold -from [get_ports rst_n]
# As for rst_n, in the APB domain.
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 10000
# As for rst_n.
set_false_path -hold -from [get_ports apb_presetn]

# CROSSINGS
# APB requests and acknowledges cross in a four-phase handshake through
# two-flop synchronizers, and the core's reset state crosses the same way. The
# data beside them is held for the whole handshake. A bound of one core period
# lets a crossing settle before the receiving synchronizer samples it twice.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] 909
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same handshake in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] 909
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
