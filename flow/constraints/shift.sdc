# Scan shift mode of chambal_iecc. Times in ps, loads in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high for the whole of shift.
set_case_analysis 1 [get_ports scan_mode]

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
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]

# CORE DOMAIN PORTS
# The last chain holds the APB domain's flops.
set core_in [get_ports {axi_* sch_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                        scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} \
                 -filter "direction == input"]
set core_out [get_ports {axi_* sch_* fault_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                         scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                         scan_out[13] scan_out[14]} -filter "direction == output"]
set_input_delay {*}$core_edge -max 3000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# APB DOMAIN PORTS
set apb_in [get_ports {apb_* scan_in[15]} -filter "direction == input && name != apb_pclk && name != apb_presetn"]
set apb_out [get_ports {apb_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$apb_edge -max 3000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 3000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# RESETS
# Both resets stay asynchronous in shift, bounded by the shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 3000
# As in func, for the synchronizer and the reset copies.
set_false_path -hold -from [get_ports rst_n]
# As for rst_n, in the APB domain.
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 3000
# As for rst_n.
set_false_path -hold -from [get_ports apb_presetn]

# CROSSINGS
# Chains never mix domains, so only the functional handshake crosses, as in
# functional mode. Both clocks run at the same period here.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] 3000
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same handshake in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] 3000
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
