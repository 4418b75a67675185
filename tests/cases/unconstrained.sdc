source flow/constraints/func.sdc
# The fault outputs lose their budget.
unset_output_delay -clock clk [get_ports fault_*]
