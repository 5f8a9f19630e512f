# Hand-off views

source [file join [file dirname [info script]] settings.tcl]

set part $::env(VIEWS_PART)
if {[lsearch {slow fast design} $part] < 0} {
  error "VIEWS_PART is $part, not slow, fast or design"
}
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "[file dirname $results]/views"}]
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$results/final.odb"}]
file mkdir $views

puts "views: $part from $database into $views"
read_db $database
set corner [expr {$part == "fast" ? "fast" : "slow"}]
read_timing_views $corner
source $flow_dir/timing.tcl

# Check that the database is routed, since the views need extracted wires
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
set trial [expr {[info exists ::env(VIEWS_TRIAL)] && $::env(VIEWS_TRIAL)}]
if {!$routed && !$trial} {
  error "$database has no signal wires"
}

# Time against the tree once it is built
set ::clock_tree_built [expr {[llength [get_cells -quiet clk_trunk_*]] > 0}]
puts "views: clock tree [expr {$::clock_tree_built ? "built" : "not built, clocks ideal"}]"

proc write_checked {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  puts "views: wrote $path, [file size $path] bytes"
}

# Read the functional constraints, for a model from a copy without the input drivers.
# The model would otherwise count the clock port's driving cell into every arc, and the
# top adds its own drivers.
if {$part == "design"} {
  read_sdc $::env(FLOW_SDC)
} else {
  set model_sdc $views/ephraim_tld_model.sdc
  set source_sdc [open $::env(FLOW_SDC)]
  set target_sdc [open $model_sdc w]
  foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $target_sdc $line
    }
  }
  close $source_sdc
  close $target_sdc

  # Leave scan enable free, so that the model also holds the shift paths
  set ::scan_enable_free 1
  read_sdc $model_sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extract the routed wires with the platform's rules. They hold one process corner,
# so the slow and fast files carry the same resistance and capacitance.
if {$part == "design"} {
  set spef $views/ephraim_tld_slow.spef
  if {$trial && ![file exists $spef]} {
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
} elseif {$routed} {
  set spef $views/ephraim_tld_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  write_checked $spef
  read_spef $spef
} else {
  puts "views: trial on an unrouted database, placement estimates and no SPEF"
  estimate_parasitics -placement
}

# Write the timing model of this corner, or the abstract, the netlist and the constraints
if {$part != "design"} {
  set model $views/ephraim_tld_$corner.lib
  write_timing_model -library_name ephraim_tld_$corner $model
  write_checked $model
} else {
  set lef $views/ephraim_tld.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_checked $lef

  # Open the reserved tracks in the abstract's whole-die obstructions, because the chip
  # routes over the block on them. Each opening is the track's wire with spacing to the
  # wires on the tracks beside it.
  source $flow_dir/rules.tcl
  set die [$block getDieArea]
  set die_corner [list [microns [$die xMax]] [microns [$die yMax]]]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set layer ""
  set opened {}
  set file [open $lef w]
  foreach line $lines {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    set whole_die [expr {[regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> x y] && [list $x $y] == $die_corner}]
    if {[lsearch $reserved_layers $layer] < 0 || !$whole_die} {
      puts $file $line
      continue
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set reach [expr {[microns [$tech_layer getWidth]] / 2.0 + [microns [$tech_layer getSpacing]]}]
    set horizontal [expr {[$tech_layer getDirection] == "HORIZONTAL"}]
    set extent [microns [expr {$horizontal ? [$die yMax] : [$die xMax]}]]
    set length [microns [expr {$horizontal ? [$die xMax] : [$die yMax]}]]
    set start 0.0
    foreach position [concat [reserved_positions $layer] [expr {$extent + $reach}]] {
      set stop [expr {min($position - $reach, $extent)}]
      if {$stop > $start} {
        if {$horizontal} {
          puts $file [format "     RECT  0 %.3f %.3f %.3f ;" $start $length $stop]
        } else {
          puts $file [format "     RECT  %.3f 0 %.3f %.3f ;" $start $stop $length]
        }
      }
      set start [expr {$position + $reach}]
    }
    lappend opened $layer
  }
  close $file
  if {[lsort $opened] != [lsort $reserved_layers]} {
    error "abstract: whole-die obstructions found on {$opened}, expected on {$reserved_layers}"
  }
  puts "views: reserved tracks of $opened left open in the abstract"

  set netlist $views/ephraim_tld.v
  write_verilog $netlist
  write_checked $netlist

  set sdc $views/ephraim_tld.sdc
  write_sdc -digits 3 $sdc
  write_checked $sdc

  # Report the functional slack at the slow corner, for comparison with sign-off
  report_worst_slack -max
  report_worst_slack -min
}
