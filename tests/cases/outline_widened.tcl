# The settings' core grown by a tenth in width, netlist unchanged.
set core_width [expr {$core_width * 1.1}]
