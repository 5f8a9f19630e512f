# Trunk delay per 100 um at the slow corner

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl

set stages 8
set spans {50.0 75.0 100.0 150.0 200.0 250.0}
set cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
           BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# One chain for each cell and span
set buffers {}
set chain_spans {}
foreach span $spans {
  foreach cell $cells {
    lappend buffers $cell
    lappend chain_spans $span
  }
}
set trunk_folder $results/trunk
file mkdir $trunk_folder

# Write a netlist with one buffer chain for each buffer
set netlist [open $trunk_folder/trunk_chains.v w]
puts $netlist "module trunk_chains ("
puts $netlist "  [join [lmap index [lsearch -all $buffers *] {format "input in_%d, output out_%d" $index $index}] ",\n  "]"
puts $netlist ");"
foreach buffer $buffers index [lsearch -all $buffers *] {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [expr {$stage == 0 ? "in_$index" : "wire_${index}_$stage"}]
    set output [expr {$stage == $stages - 1 ? "out_$index" : "wire_${index}_[expr {$stage + 1}]"}]
    if {$stage < $stages - 1} {
      puts $netlist "  wire $output;"
    }
    puts $netlist "  $buffer stage_${index}_$stage (.A($input), .Y($output));"
  }
}
puts $netlist "endmodule"
close $netlist

read_views
read_timing_views slow
read_verilog $trunk_folder/trunk_chains.v
link_design trunk_chains
set die_width [expr {[tcl::mathfunc::max {*}$spans] * ($stages + 1)}]
set die_height [expr {10.8 * ([llength $buffers] + 1)}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]

# Place the buffers of each chain one span apart
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach buffer $buffers span $chain_spans index [lsearch -all $buffers *] {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [[ord::get_db_block] findInst stage_${index}_$stage]
    $inst setLocation [expr {round((10.0 + $stage * $span) * $dbu)}] [expr {round((5.4 + 10.8 * $index) * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}
make_rule_tracks
place_pins -hor_layers M4 -ver_layers M5

# Drive the chains from an ideal clock edge with a clock-like input slew
create_clock -name trunk -period 1000
set_input_delay 0 -clock trunk [all_inputs]
set_output_delay 0 -clock trunk [all_outputs]
set_input_transition 20 [all_inputs]

# Take the trunk layers' values from the kit, at the least width and at double width
# The trunk rule keeps the least width, which the router holds on these layers. Double width
# is timed for comparison, with half the resistance and the capacitance per um unchanged.
source $kit/rc.tcl
set rc [open $kit/rc.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc -layer (M6|M7) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set layer_r($layer) $resistance
    set layer_c($layer) $capacitance
  }
}
close $rc
set resistance [expr {($layer_r(M6) + $layer_r(M7)) / 2.0}]
set capacitance [expr {($layer_c(M6) + $layer_c(M7)) / 2.0}]

set summary [open $trunk_folder/trunk_delay.txt w]
foreach {rule wire_r} [list least $resistance double [expr {$resistance / 2.0}]] {
  set_wire_rc -signal -resistance $wire_r -capacitance $capacitance
  estimate_parasitics -placement
  foreach buffer $buffers span $chain_spans index [lsearch -all $buffers *] {

    # Time the middle stages, away from the ends of the chain
    sta::redirect_string_begin
    report_checks -from in_$index -to out_$index -digits 2
    set report [sta::redirect_string_end]
    set arrivals {}
    foreach line [split $report \n] {
      if {[regexp {^\s*\S+\s+(\S+)\s+[\^v]\s+stage_\d+_(\d+)/Y} $line -> arrival stage]} {
        dict set arrivals $stage $arrival
      }
    }
    set per_stage [expr {([dict get $arrivals [expr {$stages - 2}]] - [dict get $arrivals 2]) / ($stages - 4)}]
    set line [format "%-22s %-6s span %5.0f um, wire %.4f kohm/um %.4f fF/um: %.1f ps a stage, %.1f ps per 100 um" \
      $buffer $rule $span $wire_r $capacitance $per_stage [expr {$per_stage * 100.0 / $span}]]
    puts "trunk: $line"
    puts $summary $line
  }
}
close $summary
