# Spare cell check

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/spares.tcl

set database $::env(CHECK_DATABASE)
set report_file $::env(CHECK_REPORT)
puts "spares: reading $database"
read_db $database
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "spares: FAIL: $message"
}

# Derive the islands from the registers, as the route stage placed them
lassign [spare_island_sites] pitch sites

# Check that every island holds its cells near its site
set expected [dict create]
set island 0
foreach site $sites {
  lassign $site site_x site_y
  set missing {}
  foreach cell [spare_island_cells $island] {
    lassign $cell name master_name kind
    dict set expected $name [list $island $master_name $kind]
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      lappend missing $name
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      fail "$name is a [[$inst getMaster] getName], not a $master_name"
    }
    if {[lsearch {PLACED FIXED LOCKED FIRM} [$inst getPlacementStatus]] < 0} {
      fail "$name is not placed"
    }
    lassign [instance_centre $inst] x y
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    if {$distance > $spare_reach_um} {
      fail [format "%s stands %.1f um from its island at (%.1f, %.1f)" $name $distance $site_x $site_y]
    }
  }
  if {[llength $missing] > 0} {
    fail [format "island %d at (%.1f, %.1f) lacks %d cells, such as %s" $island $site_x $site_y \
      [llength $missing] [lindex $missing 0]]
  }
  incr island
}

# Check that no spare is connected to the design
# A spare input may only see its island's tie net, a tie net may only reach spare inputs, and
# a spare output drives nothing.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    lappend spares $inst
  }
}
foreach inst $spares {
  set name [$inst getName]
  if {![dict exists $expected $name]} {
    fail "$name belongs to no island"
    continue
  }
  lassign [dict get $expected $name] island master_name kind
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$net == "NULL" || ![string match spare_${island}_low_* [$net getName]]} {
        fail "$pin is on [expr {$net == "NULL" ? "no net" : [$net getName]}], not on a tie net of island $island"
      }
      continue
    }
    if {$kind == "tie"} {
      if {$net == "NULL"} {
        fail "$pin drives no tie net"
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst != $inst && ![string match spare_${island}_* [$load_inst getName]]} {
          fail "tie net [$net getName] reaches [$load_inst getName]/[[$load getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        fail "tie net [$net getName] reaches a port"
      }
      continue
    }
    if {$net != "NULL"} {
      fail "$pin drives net [$net getName]"
    }
  }
}

# Measure the distance from each register to the nearest spare of each kind
set points [dict create]
foreach inst $spares {
  set name [$inst getName]
  if {[dict exists $expected $name]} {
    set kind [lindex [dict get $expected $name] 2]
    if {$kind != "tie"} {
      dict lappend points $kind [instance_centre $inst]
    }
  }
}
set registers [design_registers]
set report [open $report_file w]
puts $report [format "islands %d, pitch %.2f um, %d registers" [llength $sites] $pitch [llength $registers]]
foreach {kind master count} $spare_island {
  if {![dict exists $points $kind]} {
    fail "no spare $kind in the design"
    continue
  }
  set kind_points [dict get $points $kind]

  # Bucket the spares by grid square, and search outwards from each register's square
  set buckets [dict create]
  foreach point $kind_points {
    dict lappend buckets [list [expr {int([lindex $point 0] / $pitch)}] [expr {int([lindex $point 1] / $pitch)}]] $point
  }
  set worst 0.0
  set total 0.0
  foreach inst $registers {
    lassign [instance_centre $inst] x y
    set column [expr {int($x / $pitch)}]
    set row [expr {int($y / $pitch)}]
    set nearest 1e30
    for {set ring 0} {$ring < 64 && $nearest > ($ring - 1) * $pitch} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring || ![dict exists $buckets [list [expr {$column + $dx}] [expr {$row + $dy}]]]} {
            continue
          }
          foreach point [dict get $buckets [list [expr {$column + $dx}] [expr {$row + $dy}]]] {
            set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
          }
        }
      }
    }
    set worst [expr {max($worst, $nearest)}]
    set total [expr {$total + $nearest}]
  }
  set line [format "%-9s %-22s %4d cells, register to nearest: mean %.1f um, largest %.1f um" \
    $kind $master [llength $kind_points] [expr {$total / [llength $registers]}] $worst]
  puts $report $line
  puts "spares: $line"
}

# Give the spares as a share of the logic instances
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [string match spare* [$inst getName]]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  incr logic
}
set line [format "spares %d, logic instances %d, share %.2f%%" [llength $spares] $logic \
  [expr {100.0 * [llength $spares] / $logic}]]
puts $report $line
puts "spares: $line"
close $report

if {[llength $failures] > 0} {
  puts "SPARES FAIL: [llength $failures] faults"
  exit 1
}
puts "SPARES PASS: [llength $sites] islands, [llength $spares] spare cells, none connected"
