source flow/constraints/func.sdc
# A budget on a port that the design does not have.
set_output_delay -clock clk -max 345 [get_ports sch_wd_valid_q]
