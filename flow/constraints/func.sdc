# Functional mode of chambal_iecc. Times in ps, loads in fF.

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Capture runs at the shift clock's 100 MHz, never at speed, so the scan enable
# never switches in this mode and is held low.
set_case_analysis 0 [get_ports scan_en]
# The test mode is held low outside test.
set_case_analysis 0 [get_ports scan_mode]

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
# The budgets count from the register nearest the mean clock arrival at the
# first corner loaded. With both corners loaded the helper ranks registers by
# the worse corner, and takes another register than a slow-corner session.
proc port_reference {clock} {
    if {[info commands ::clock_arrival::sinks] eq ""} { return [at_mean_arrival $clock] }
    set pins [lindex [::clock_arrival::sinks $clock] 1]
    if {![dict size $pins]} { return [list -clock $clock] }
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

set core_edge [port_reference clk]
set apb_edge [port_reference apb_pclk]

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
# The last chain holds the APB domain's flops.
set test_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 273 $test_in
set_input_delay {*}$core_edge -min 0 $test_in
set_output_delay {*}$core_edge -max 273 $test_out
set_output_delay {*}$core_edge -min 0 $test_out
set_input_delay {*}$apb_edge -max 3000 [get_ports scan_in[15]]
set_input_delay {*}$apb_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$apb_edge -max 3000 [get_ports scan_out[15]]
set_output_delay {*}$apb_edge -min 0 [get_ports scan_out[15]]

# RESETS
# Both resets are asserted asynchronously and reach their own reset
# synchronizer, and rst_n also the units' reset copies, so each gets a bound
# of one period of its domain.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
# The reset synchronizer removes any hold hazard at assertion, and the copies
# load core_rst_n, still low, in the cycle that rst_n releases them.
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
