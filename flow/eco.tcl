# Engineering change on a routed database

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl
source $flow_dir/spares.tcl

set base_dir     $::env(ECO_BASE)
set change       $::env(ECO_CHANGE)
set eco_kind     $::env(ECO_KIND)
set typical_libs $::env(ECO_TYPICAL_LIBS)
if {[lsearch {physical metal} $eco_kind] < 0} {
  error "eco: kind must be physical or metal, not $eco_kind"
}
puts "eco: $eco_kind change $change on $base_dir/final.odb"

# Load the base with the slow, typical and fast corners
read_db $base_dir/final.odb
define_corners slow typical fast
foreach corner {slow fast} {
  foreach lib [lsort [glob $kit/$corner/*]] {
    read_liberty -corner $corner $lib
  }
}
foreach lib $typical_libs {
  read_liberty -corner typical $lib
}
source $flow_dir/timing.tcl
apply_padding_rule
set block [ord::get_db_block]

# Give the cuts the resistance that sign-off extraction uses
# The kit's technology view has none, and without them the extraction read port paths
# about half a picosecond kinder than sign-off.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Extract the routed wires and time every corner with them
proc extract_wires {name} {
  global results
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $results/$name.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $results/$name.spef
  }
}

proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

# Record the base: place, size and pins of every cell but fill
set base_cells [dict create]
set base_pins [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set base_pins [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}
# Sum up each net's wire by its shape count and extent, to find the wires that routing changed
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] [wire_signature $net]
}
puts "eco: base has [dict size $base_cells] cells and [dict size $base_nets] nets"

# Time the base with the functional constraints
# Sign-off times the scan inputs of the flip-flops in the functional mode too, with scan_en
# held low, so this covers the hold paths of both modes but the scan enable tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_wires base

# Worst slack of one corner, in ps, from the slack of each path group
proc corner_slack {corner side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    error "eco: no $side slack at $corner: $text"
  }
  return $worst
}

proc report_slack {label} {
  set line [format "eco: %s: setup %.1f ps at SS" $label [corner_slack slow max]]
  foreach corner {slow typical fast} {
    append line [format ", hold %.1f ps at %s" [corner_slack $corner min] $corner]
  }
  puts $line
}

proc worst_hold {} {
  return [expr {min([corner_slack typical min], [corner_slack fast min])}]
}
report_slack base

# Hold the base cells where they stand while new and resized cells are legalized
proc place_new_cells {} {
  global base_cells block
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Move one instance pin onto a net, made if it is new, for a metal-only change
# Spare cells and their tie nets are dont_touch, so the mark is lifted for the move.
proc rewire_pin {pin_name net_name} {
  global block
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst == "NULL"} {
    error "eco: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm == "NULL"} {
    error "eco: no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old != "NULL"} {
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
  puts "eco: $pin_name moved from [expr {$old == "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Give resized base cells back their own size
# A wider cell would overlap its locked neighbours, and a base cell keeps its footprint.
proc restore_base_sizes {} {
  global base_cells block
  set restored 0
  foreach name [dict keys $base_cells] {
    set inst [$block findInst $name]
    set master [lindex [dict get $base_cells $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "eco: $restored resized base cells given back their size"
}

# Put back every base cell that a repair shifted to make room for a new cell
# The hold repair can push a neighbour a few sites aside as it places a buffer, even with cell
# moves off. The new cells are then legalized around the base cells where they stood.
proc restore_base_places {} {
  global base_cells block
  set restored 0
  dict for {name record} $base_cells {
    lassign $record master x y orient
    set inst [$block findInst $name]
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] != $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  puts "eco: $restored shifted base cells put back in their places"
}

# Nets whose pins changed since the base, and cells added, resized, moved or removed
proc compare_with_base {} {
  global base_cells base_pins base_nets block
  set touched [dict create]
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
      lappend added $name
    } else {
      lassign [dict get $base_cells $name] master x y orient
      lassign [$inst getLocation] now_x now_y
      if {[[$inst getMaster] getName] != $master} {
        lappend resized $name
      }
      if {$now_x != $x || $now_y != $y || [$inst getOrient] != $orient} {
        lappend moved $name
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set key $name/[[$iterm getMTerm] getName]
      set now [expr {$net == "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0 ? "" : [$net getName]}]
      set was [expr {[dict exists $base_pins $key] ? [dict get $base_pins $key] : ""}]
      if {$now ne $was} {
        foreach net_name [list $now $was] {
          if {$net_name ne ""} {
            dict set touched $net_name 1
          }
        }
      }
    }
  }
  set removed {}
  foreach name [dict keys $base_cells] {
    if {[$block findInst $name] == "NULL"} {
      lappend removed $name
    }
  }
  foreach name [concat $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [list $added $resized $moved $removed [dict keys $touched]]
}

# Route the nets whose pins changed, the other wires kept
proc route_touched {touched} {
  global block results signal_layers
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength $touched] nets touched, wires of $destroyed taken off"
  global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}[route_options]
}

# Delay the first register input behind each given port until its hold slack reaches an aim
proc pad_input_hold {patterns aim master} {
  global block
  set added 0
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] != "input"} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      set pin_name [get_full_name $pin]
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst == "NULL"} {
        continue
      }
      for {set count 0} {$count < 4} {incr count} {
        set slack [get_property [get_pins $pin_name] slack_min]
        if {$slack eq "" || $slack >= $aim} {
          break
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
          -location [list [spare_microns $x] [spare_microns $y]] \
          -buffer_name eco_hold_input -net_name eco_hold_input_net
        incr added
      }
    }
  }
  puts "eco: $added delay cells on port inputs, aim $aim ps"
  return $added
}

# Apply the change
# The change script works between the start and end of an incremental global route. A physical
# change takes the fill out first and puts it back after routing.
set_routing_layers -signal $signal_layers -clock $trunk_layers
if {$eco_kind == "physical"} {
  remove_fillers
}
global_route -start_incremental
set eco_round 1
source $change
restore_base_sizes
restore_base_places
if {$eco_kind == "physical"} {
  place_new_cells
}
lassign [compare_with_base] added resized moved removed touched
if {[llength $removed] > 0} {
  error "eco: [llength $removed] base cells removed, such as [lindex $removed 0]"
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] base cells moved, such as [lindex $moved 0]"
}
if {$eco_kind == "metal" && [llength $added] + [llength $resized] > 0} {
  error "eco: a metal-only change added [llength $added] and resized [llength $resized] cells"
}
route_touched $touched
extract_wires round_1
report_slack "round 1"

# Repeat the change script's timing repair on the routed wires while hold misses its aim
# The change script sets eco_hold_aim and a proc eco_repair for later rounds.
set rounds 1
while {[info exists eco_hold_aim] && [worst_hold] < $eco_hold_aim && $rounds < 3} {
  incr rounds
  set eco_round $rounds
  global_route -start_incremental
  eco_repair
  restore_base_sizes
  restore_base_places
  if {$eco_kind == "physical"} {
    place_new_cells
  }
  lassign [compare_with_base] added resized moved removed touched
  if {[llength $moved] + [llength $removed] > 0} {
    error "eco: round $rounds moved or removed base cells"
  }
  route_touched $touched
  extract_wires round_$rounds
  report_slack "round $rounds"
}

# Fill the rows again, with the flow's fill of each threshold voltage
if {$eco_kind == "physical"} {
  set fill_masters {}
  foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
}
global_connect
check_placement -verbose
save_stage final

# Log what changed against the base
lassign [compare_with_base] added resized moved removed touched
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
    continue
  }
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [wire_signature $net]} {
    lappend rewired $name
  }
}
set counts [dict create]
foreach name $added {
  dict incr counts [[[$block findInst $name] getMaster] getName]
}
set log [open $results/eco_changes.txt w]
puts $log "kind $eco_kind"
puts $log "rounds $rounds"
puts $log "cells_added [llength $added]"
puts $log "cells_resized [llength $resized]"
puts $log "cells_moved [llength $moved]"
puts $log "cells_removed [llength $removed]"
puts $log "nets_touched [llength $touched]"
puts $log "nets_rerouted [llength $rewired]"
foreach master [lsort [dict keys $counts]] {
  puts $log "added $master [dict get $counts $master]"
}
foreach name $resized {
  puts $log "resized $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $touched] {
  puts $log "touched $name"
}
foreach name [lsort $rewired] {
  puts $log "rerouted $name"
}
close $log
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $removed] removed, in $rounds rounds"
puts "eco: [llength $touched] nets with changed pins, [llength $rewired] nets with changed wires"
foreach master [lsort [dict keys $counts]] {
  puts "eco: added [dict get $counts $master] $master"
}
report_slack final
set figures [open $results/final.txt w]
puts $figures [format "setup_ns %.4f" [expr {[corner_slack slow max] / 1000.0}]]
foreach corner {slow typical fast} {
  puts $figures [format "hold_%s_ns %.4f" $corner [expr {[corner_slack $corner min] / 1000.0}]]
}
close $figures
