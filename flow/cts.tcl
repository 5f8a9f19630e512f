# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
source $flow_dir/trunk.tcl

load_design placed
read_sdc $::env(FLOW_SDC)
source $flow_dir/timing.tcl
apply_padding_rule

# Build the trunk and hang every sink of clk on its nearest tap
set sinks [build_trunk]
assign_sinks_to_taps $sinks

# Legalize the trunk buffers beside the placed cells, then fix them
# A trunk buffer moves at most a few sites here, which changes its branch by well under a
# picosecond.
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}

# Hold the trunk to its layers and rule, and keep repair off it
apply_trunk_rule $trunk_nets
foreach inst $trunk_buffers {
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# Build the trees behind the clock gates first, so that the trees below the taps see
# their delay when they are balanced
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set gated_nets [gated_clock_nets]
puts "clock: [llength $gated_nets] gated nets for the tree builder"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $leaf_buffers -sink_clustering_size 64 -sink_clustering_max_diameter 100 {*}$tree_options

# Build the leaf clusters below the taps, and the small tree of reg_clk
set register_clock_net [[[ord::get_db_block] findBTerm reg_clk] getNet]
set tree_nets [concat [lmap net $tap_nets {$net getName}] [list [$register_clock_net getName]]]
puts "clock: [llength $tap_nets] tap nets and reg_clk for the tree builder"
clock_tree_synthesis -clk_nets $tree_nets -buf_list $leaf_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# Delay the early taps to the latest one
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set delay_step 15.0
balance_taps $delay_step

# Legalize the delay buffers and keep repair off them
detailed_placement
foreach inst $delay_buffers {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Leaf nets are routed as signals, only the trunk keeps the clock type
apply_trunk_rule $trunk_nets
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
