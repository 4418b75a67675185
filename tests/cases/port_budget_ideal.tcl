# Times the AXI inputs from the clock source, as constraints written for an
# ideal clock would.
set axi_in [get_ports axi_* -filter "direction == input"]
set_input_delay -clock clk -max 410 $axi_in
set_input_delay -clock clk -min 0 $axi_in
