source flow/common.tcl
source flow/settings/synth.tcl

read_timing
read_verilog $build/1_synth/synth.v
link_design $design
read_constraints $::env(SDC)
if {[llength $unmatched_queries]} { error "constraints that match nothing: $unmatched_queries" }

# Setup is judged by the synthesis estimate of the layout. The netlist's own
# timing has no buffers on its wide fan-outs yet.
set channel [open $build/1_synth/estimate_slack.txt]
set estimate [string trim [read $channel]]
close $channel
finish_stage synth $estimate
