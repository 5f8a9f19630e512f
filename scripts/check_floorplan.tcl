# Floorplan and scan check

source flow/settings.tcl
source $flow_dir/rules.tcl
source $flow_dir/scan.tcl

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results/placed.odb"}]
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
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

# Check utilization and outline at the floorplan
set outline [dict create]
set report [open $results/floorplan.txt]
foreach line [split [read $report] \n] {
  if {[llength $line] == 2} {
    dict set outline {*}$line
  }
}
close $report
set utilization [dict get $outline utilization_pct]
check [expr {abs($utilization - 62.0) <= 2.0}] "utilization at the floorplan $utilization% within 2 points of 62%"
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set ratio [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
check [expr {abs($ratio - 1.5) <= 0.01}] "core [format "%.2f x %.2f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]] um has aspect ratio [format %.3f $ratio]"

# Check the macros: count, status, orientation, grid, halo, and a channel on the pin side
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected [expr {4 * $chains + 14}]
check [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected expected at $chains chains"
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_status 0
set bad_orient 0
set bad_grid 0
set no_halo 0
set narrow 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[lsearch {FIRM LOCKED FIXED} [$inst getPlacementStatus]] < 0} {
    incr bad_status
  }
  set orient [$inst getOrient]
  if {[lsearch {R0 MY} $orient] < 0} {
    incr bad_orient
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    incr bad_grid
  }
  if {[$inst getHalo] == "NULL"} {
    incr no_halo
  }

  # Measure the free space in front of the pin edge
  set facing_west [expr {$orient == "R0"}]
  set edge [expr {$facing_west ? [$box xMin] : [$box xMax]}]
  set gap [expr {$facing_west ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other == $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$facing_west && [$other_box xMax] <= $edge} {
      set gap [expr {min($gap, $edge - [$other_box xMax])}]
    } elseif {!$facing_west && [$other_box xMin] >= $edge} {
      set gap [expr {min($gap, [$other_box xMin] - $edge)}]
    }
  }
  if {[microns $gap] < 8.0 - 1e-6} {
    incr narrow
    puts "  [$inst getName] has [format %.2f [microns $gap]] um in front of its pins"
  }
}
check [expr {$bad_status == 0}] "every macro is fixed in place ($bad_status not)"
check [expr {$bad_orient == 0}] "every macro is R0 or MY, pins on a side edge ($bad_orient not)"
check [expr {$bad_grid == 0}] "every macro lies on the manufacturing grid ($bad_grid not)"
check [expr {$no_halo == 0}] "every macro has a halo ($no_halo without)"
check [expr {$narrow == 0}] "every macro's pins face a channel of 8 um or more ($narrow do not)"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  }
}
check [expr {$partial >= 2}] "$partial partial placement blockages at channel mouths"

# Check the pin sides
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch {VDD VSS} $name] >= 0} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -integer -index 1 [list [list west $x] [list east [expr {$die_width - $x}]] \
    [list south $y] [list north [expr {$die_height - $y}]]]] 0 0]
  switch -glob $name {
    pix_*   { set ok [expr {$edge == "east" && abs($y - $die_height / 2) < $die_height / 6}] }
    lamp_*  { set ok [expr {$edge == "north" && $x < $die_width / 2}] }
    reg_*   { set ok [expr {$edge == "north" && $x >= $die_width / 2}] }
    scan_*  { set ok [expr {$edge == "west"}] }
    clk     { set ok [expr {$edge == "south" && $x + $y < 2.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}] }
    rst_n   { set ok [expr {$edge == "south" && $x + $y < 0.1 * ($die_width + $die_height)}] }
    default { set ok 0 }
  }
  if {!$ok} {
    incr misplaced
    puts "  $name is on the $edge edge at ([format %.2f [microns $x]], [format %.2f [microns $y]])"
  }
}
check [expr {$misplaced == 0}] "every pin on its edge ($misplaced misplaced)"

# Check the routing layers and the reserved tracks
set top_signal [[ord::get_db_tech] findLayer M7]
foreach {kind range} [list signal $signal_layers clock $clock_layers trunk $trunk_layers] {
  lassign [split $range -] low high
  set within [expr {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] <= [$top_signal getRoutingLevel]}]
  check $within "$kind nets routed on $range, within M1 to M7"
}
set supply_pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch $power_pin_layers [[$box getTechLayer] getName]] >= 0} {
          incr supply_pins
        }
      }
    }
  }
}
check [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $power_pin_layers"
foreach name $reserved_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] == "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set positions [lmap position [reserved_positions $name] {expr {round($position * 1000)}}]
  set on_reserved 0
  foreach track $tracks {
    if {[lsearch -exact -integer $positions $track] >= 0} {
      incr on_reserved
    }
  }
  check [expr {$on_reserved == 0 && [llength $tracks] > 0}] "$name has [llength $tracks] tracks, none of them reserved"

  # Count supply shapes closer to a reserved track than the minimum spacing
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  set crowded 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set shapes {}
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] == $layer} {
              lassign [$box getViaXY] via_x via_y
              lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] == $layer} {
          set shapes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        } else {
          continue
        }
        foreach shape $shapes {
          lassign $shape x1 y1 x2 y2
          set low [expr {$horizontal ? $y1 : $x1}]
          set high [expr {$horizontal ? $y2 : $x2}]
          foreach position $positions {
            if {$low < $position + $half + $spacing && $high > $position - $half - $spacing} {
              incr crowded
            }
          }
        }
      }
    }
  }
  check [expr {$crowded == 0}] "no supply shape on $name within spacing of a reserved track ($crowded found)"
}

# Check that every supply pin reaches the grid
foreach net_name {VDD VSS} {
  set errors $results/grid_$net_name.txt
  file delete $errors
  set broken [catch {check_power_grid -net $net_name -error_file $errors}]
  check [expr {!$broken && (![file exists $errors] || [file size $errors] == 0)}] "every $net_name shape and pin joined to the grid"
}

# Trace each scan chain from its input port to its output port, through repair buffers
proc scan_successor {net} {
  set queue [list $net]
  set seen {}
  while {$queue != {} && [llength $seen] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI"} {
        return [list flop $inst]
      }
      if {$pin == "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL" && [lsearch $seen $output] < 0} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

set stitched 0
set chain_count 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] != "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set output ""
  while {[llength $flops] <= 100000} {
    lassign [scan_successor $net] kind target
    if {$kind == "flop"} {
      lappend flops $target
      set net [[$target findITerm QN] getNet]
    } else {
      set output [expr {$kind == "port" ? $target : ""}]
      break
    }
  }
  set clocks [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
  set expected_clock [expr {$index == 0 ? $scan_clock_chain0 : $scan_clock_core}]
  set last [expr {$flops == {} ? "" : [[lindex $flops end] getName]}]
  check [expr {[llength $flops] > 0 && $output == "scan_out\[$index\]" && $clocks == [list $expected_clock] \
    && ![string match *first_stage* $last]}] \
    "chain $index: [llength $flops] flops on $clocks, ends at [expr {$output == "" ? "no port" : $output}]"
  incr stitched [llength $flops]
  incr chain_count
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check [expr {$chain_count == $scan_chain_count}] "$chain_count scan chains, $scan_chain_count expected"
check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops stitched"

# Check one free site on each side of every padded cell
set padded [dict create]
foreach master [padded_masters] {
  dict set padded $master 1
}
set site_width [[find_site $site_name] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]]]
}
set unpadded 0
set listed 0
foreach y [dict keys $rows] {
  set cells [lsort -integer -index 0 [dict get $rows $y]]
  set previous {}
  foreach cell $cells {
    if {[lindex $cell 2]} {
      incr listed
    }
    if {$previous != {} && ([lindex $cell 2] || [lindex $previous 2]) \
        && [lindex $cell 0] - [lindex $previous 1] < $site_width} {
      incr unpadded
    }
    set previous $cell
  }
}
check [expr {$unpadded == 0}] "$listed padded cells, $unpadded sides without a free site"

puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}
