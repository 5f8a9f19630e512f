# Placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
source $flow_dir/scan.tcl

load_design floorplan

# Leave scan enable free, so that repair gives it a buffer tree and sees the shift paths
set ::scan_enable_free 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/timing.tcl
apply_padding_rule

# Place globally, driven by timing
set place_density 0.68
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
stitch_scan_chains
save_stage global

# Put a buffer on every port, then repair slew, capacitance, fanout and long wires
buffer_ports -inputs -outputs
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design

# Repair setup in the functional mode, where scan enable is held low
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -max_utilization 80

# Legalize, padding included
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage placed

# Report timing at the slow corner in the functional mode
estimate_parasitics -placement
report_design_area
report_net scan_en
set figures [open $results/placed.txt w]
foreach mode {held} {
  puts "timing with scan enable $mode"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -fields {slew cap input_pins fanout} -format full_clock_expanded
  puts $figures [format "scan_en_%s_wns_ns %.3f" $mode [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e9}]]
  puts $figures [format "scan_en_%s_tns_ns %.3f" $mode [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $figures [format "scan_en_%s_hold_ns %.3f" $mode [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# Record the placed area
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
}
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
close $figures
