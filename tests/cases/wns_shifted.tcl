# Shifts the estimated setup slack of the core clock by two periods.
set_clock_uncertainty -setup [expr {27 + 2 * 909}] [get_clocks clk]
