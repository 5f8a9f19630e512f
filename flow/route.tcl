# Routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
source $flow_dir/trunk.tcl
source $flow_dir/spares.tcl

load_design_corners cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/timing.tcl
apply_padding_rule

# Route the clock nets above the leaf buffers on the trunk layers and every other net on the
# signal layers
# Only those clock nets carry the clock signal type, so the clock layer range applies to them
# alone.
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_file $results/route_congestion.rpt
save_stage groute

# Finish the padding of the taps with the wires of the global routes
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
balance_taps 20.0 30.0 4 -global_routing 1.0
foreach inst $delay_buffers {
  $inst setDoNotTouch 1
}
apply_trunk_rule [clock_rule_nets $clock_ports]

# Repair setup in the functional mode and hold in both
# The margin is kept small: a larger one pads the scan enable pins, whose functional-clock
# setup then starts a setup repair of the shift paths against the core clock. The finishing
# stage adds the rest of the hold margin on the extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -max_utilization 85
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 85

# Add the spare islands among the placed cells, where the registers now stand
add_spare_islands
detailed_placement
global_route -end_incremental -congestion_report_file $results/route_congestion_repair.rpt

# Repair antennas by the kit's rules
repair_antennas

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}[route_options]
save_stage routed

# Fill the rows, taps kept, with fill cells of each threshold voltage
# Rows beside a cell of one threshold voltage take fill of the same implant.
set fill_masters {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage final

# Report timing on extracted parasitics at the slow corner
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap input_pins fanout} -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
set figures [open $results/final.txt w]
puts $figures [format "wns_ns %.3f" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e9}]]
puts $figures [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $figures [format "hold_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $figures
