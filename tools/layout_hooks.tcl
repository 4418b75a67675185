# laypnr's own commands and options, which the layout scripts reach only by
# these procedures.

# The tree builder spends skew on timing unless a bound is given. The leaves
# aim at the libraries' slew times leaf_slew_scale.
proc build_clock_tree {max_skew leaf_slew_scale args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -load_ratio [format %.2f [expr {0.6 * $leaf_slew_scale}]]
}

# Each round extracts, repairs setup and hold at every loaded corner, routes
# the touched nets again and is kept only if it gained. With hold 0 the
# rounds leave hold alone. With recover 1 the first round gives setup slack
# above the margin (and 1% of the period) back for cell area.
proc repair_routed {rounds setup_margin hold_margin rules {hold 1} {recover 0}} {
    set words [expr {$hold ? {} : {-skip_hold}}]
    if {$recover} { lappend words -recover }
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] {*}$words
}

# The router, the repairs and the wire estimates keep these nets on the given
# layers, written as LOW-HIGH.
proc keep_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
