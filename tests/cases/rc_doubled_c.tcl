# Doubles the estimated capacitance of every routing layer.
dict for {layer values} $tech_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [expr {2 * [lindex $values 1]}]
}
