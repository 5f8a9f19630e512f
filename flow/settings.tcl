# Flow settings

set design_name  ephraim_tld
set kit          $::env(FLOW_KIT)
set results      $::env(FLOW_RESULTS)
set chains       $::env(CHAINS)
set flow_dir     [file dirname [file normalize [info script]]]

set_thread_count $::env(FLOW_THREADS)

# Read the run-time kit
proc read_views {} {
  global kit
  read_lef $kit/tech.lef
  foreach lef [lsort [glob $kit/cells/*.lef $kit/macros/*.lef]] {
    read_lef $lef
  }
}

proc read_timing_views {corner} {
  global kit
  foreach lib [lsort [glob $kit/$corner/*]] {
    read_liberty $lib
  }
}

# Name the layers and cells the flow uses
set site_name        asap7sc7p5t
set signal_layers    M2-M7
set clock_layers     M2-M7
set trunk_layers     M6-M7
set clock_ports      {clk reg_clk}
set power_pin_layers {M8 M9}
set tap_master       TAPCELL_ASAP7_75t_L
# Flow-inserted and resized cells stay in LVT, the primary threshold
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC* *_ASAP7_75t_R *_ASAP7_75t_SL}

proc load_design {stage} {
  global results
  read_db $results/$stage.odb
  read_timing_views slow
}

# Load a stage with the slow and the fast corner, so that hold is repaired at both
proc load_design_corners {stage} {
  global results kit
  read_db $results/$stage.odb
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [lsort [glob $kit/$corner/*]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
  puts "saved $results/$stage.odb, .def and .v"
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site != "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

# Take the router's own additions from the file that the make include names
set tree_options {}
proc route_options {} {
  return {}
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
