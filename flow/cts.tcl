# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
source $flow_dir/trunk.tcl
source $flow_dir/leaves.tcl

load_design placed
read_sdc $::env(FLOW_SDC)
source $flow_dir/timing.tcl
apply_padding_rule

# Drive the registers behind each clock gate through leaf buffers
add_gate_leaves 12 15.0

# Give the free registers leaf buffers of the size of a gate's group, then build the trunk
# to taps among the gates, leaf buffers and banks
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set tap_sinks [add_leaf_buffers [clock_sinks $clock_net] 12 15.0]
build_trunk $tap_sinks
add_branch_buffers $tap_nets 12 25.0

# Legalize the trunk buffers beside the placed cells, then fix them
# A trunk buffer moves at most a few sites here, which changes its branch by well under a
# picosecond.
detailed_placement
foreach inst [concat $trunk_buffers $leaf_cells] {
  $inst setPlacementStatus FIRM
}

# Hold the trunk to its layers and rule, and keep repair off it
apply_trunk_rule $trunk_nets
foreach inst [concat $trunk_buffers $leaf_cells] {
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# Build the small tree of reg_clk
# The taps of clk drive their branch buffers directly, so the tree builder has nothing to
# do below them.
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set register_clock_net [[[ord::get_db_block] findBTerm reg_clk] getNet]
clock_tree_synthesis -clk_nets [list [$register_clock_net getName]] -buf_list $leaf_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# Delay the early taps to the latest one
set_case_analysis 0 [get_ports scan_en]
balance_taps 20.0 30.0 3 -placement 0.7

# Legalize the delay buffers and keep repair off them
detailed_placement
foreach inst $delay_buffers {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Put every clock net above the leaf buffers of both clocks on the trunk layers
apply_trunk_rule [clock_rule_nets $clock_ports]
save_stage tree

# Time against the built tree, with port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with a margin for routing
repair_timing -setup -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage cts

# Report the tree and the timing
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap input_pins fanout} -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
set figures [open $results/cts.txt w]
puts $figures [format "wns_ns %.3f" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e9}]]
puts $figures [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $figures [format "hold_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $figures [format "cells %d" [llength [[ord::get_db_block] getInsts]]]
close $figures
