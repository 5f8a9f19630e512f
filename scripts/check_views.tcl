# Hand-off view check

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/rules.tcl

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "[file dirname $results]/views"}]
set layout_def [expr {[info exists ::env(VIEWS_DEF)] ? $::env(VIEWS_DEF) : "$results/final.def"}]
set spef_required [expr {![info exists ::env(VIEWS_TRIAL)] || !$::env(VIEWS_TRIAL)}]
set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Check that every view is there and not empty
set files {ephraim_tld.lef ephraim_tld.v ephraim_tld.sdc ephraim_tld_slow.lib ephraim_tld_fast.lib func.sdc shift.sdc}
if {$spef_required} {
  lappend files ephraim_tld_slow.spef ephraim_tld_fast.spef
}
foreach name $files {
  set path $views/$name
  check [expr {[file exists $path] && [file size $path] > 0}] "$path is there and not empty"
}
if {$failures} {
  error "views: $failures files missing or empty"
}

# Link the netlist against the kit's slow views
puts "views: reading $views/ephraim_tld.v"
read_views
read_timing_views slow
read_verilog $views/ephraim_tld.v
link_design ephraim_tld
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set instances [llength [$block getInsts]]
check [expr {$instances > 0}] "netlist links with $instances instances and [llength $ports] ports"

# Apply the written constraints to the netlist
puts "views: reading $views/ephraim_tld.sdc"
read_sdc $views/ephraim_tld.sdc
check [expr {[llength [all_clocks]] == 2}] "constraints define [llength [all_clocks]] clocks, 2 expected"

# Read each corner's parasitics
foreach corner {slow fast} {
  set spef $views/ephraim_tld_$corner.spef
  if {$spef_required} {
    puts "views: reading $spef"
    read_spef $spef
    check 1 "$spef read"
  } else {
    puts "views: trial, $spef not checked"
  }
}

# Hold the abstract to the netlist's ports and to the die
puts "views: reading $views/ephraim_tld.lef"
read_lef $views/ephraim_tld.lef
set master [[ord::get_db] findMaster ephraim_tld]
check [expr {$master != "NULL"}] "abstract holds macro ephraim_tld"
if {$master != "NULL"} {
  set pins {}
  set supplies 0
  foreach mterm [$master getMTerms] {
    if {[lsearch {POWER GROUND} [$mterm getSigType]] >= 0} {
      incr supplies
    } else {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort $pins]
  check [expr {$pins == $ports}] "abstract has [llength $pins] signal pins, the netlist's [llength $ports] ports"
  check [expr {$supplies == 2}] "abstract has $supplies supply pins, 2 expected"
  set units [[$master getLib] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  set die {}
  set def [open $layout_def]
  while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set die [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
      break
    }
  }
  close $def
  check [expr {$die == [list $width $height]}] "abstract size $width x $height um, die of $layout_def [join $die { x }] um"

  # Count reserved tracks whose centre line an obstruction covers
  foreach name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
    set spans {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] == $layer} {
        lappend spans [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
      }
    }
    set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
    set extent [expr {$horizontal ? [$master getHeight] : [$master getWidth]}]
    set tracks 0
    set covered 0
    for {set index [expr {$reserved_period - 1}]} {[$layer getWidth] / 2 + $index * $pitch < $extent} {incr index $reserved_period} {
      set centre [expr {[$layer getWidth] / 2 + $index * $pitch}]
      incr tracks
      foreach span $spans {
        if {[lindex $span 0] < $centre && $centre < [lindex $span 1]} {
          incr covered
          break
        }
      }
    }
    check [expr {$tracks > 0 && $covered == 0}] "abstract leaves $name open on [expr {$tracks - $covered}] of $tracks reserved tracks"
  }
}

# Hold each timing model to the netlist's ports
foreach corner {slow fast} {
  set model $views/ephraim_tld_$corner.lib
  puts "views: reading $model"
  read_liberty $model
  set cell [get_lib_cells -quiet ephraim_tld_$corner/ephraim_tld]
  check [expr {[llength $cell] == 1}] "$model holds cell ephraim_tld"
  if {[llength $cell] == 1} {
    set pins [lsort [lmap pin [get_lib_pins ephraim_tld_$corner/ephraim_tld/*] {get_name $pin}]]
    check [expr {$pins == $ports}] "$corner model has [llength $pins] pins, the netlist's [llength $ports] ports"
  }
}

if {$failures} {
  error "views: $failures checks failed"
}
puts "views: all checks passed"
