# Manufacturability rule report

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/rules.tcl

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results/final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$results/rule_report.txt"}]
puts "rules: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set shown 5
set kept 1000

# A trunk shape off M6 and M7 passes only as part of a via stack over a pin of its own net,
# which means a via or a segment of at most 0.5 um that lies within 0.5 um of a pin shape.
set pin_access [expr {round(0.5 * $dbu)}]

set counts [dict create reserved 0 spacing 0 trunk 0 padding 0]
set offenders [dict create reserved {} spacing {} trunk {} padding {}]
proc offend {kind text} {
  global counts offenders kept
  dict incr counts $kind
  if {[llength [dict get $offenders $kind]] < $kept} {
    dict lappend offenders $kind $text
  }
}

proc box_text {layer x1 y1 x2 y2} {
  return [format "%s (%.3f %.3f) (%.3f %.3f)" $layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

# List the layer shapes of a via or wire as {layer x1 y1 x2 y2}
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] == "ROUTING"} {
      lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $shapes
}

proc wire_shapes {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via == "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    return [via_shapes $via $x $y]
  }
  return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}

# Find the reserved track centres of M6 and M7 in database units
set reserved [dict create]
foreach name $reserved_layers {
  set layer [$tech findLayer $name]
  set centres [lmap position [reserved_positions $name] {expr {round($position * $dbu)}}]
  if {$centres == {}} {
    error "rules: no reserved tracks found on $name"
  }
  dict set reserved $name [list [expr {[$layer getDirection] == "HORIZONTAL"}] [expr {[$layer getWidth] / 2}] $centres]
  puts "rules: [llength $centres] reserved tracks on $name"
}

# Return the reserved centre that a shape overlaps, or an empty string
proc reserved_hit {layer x1 y1 x2 y2} {
  global reserved
  if {![dict exists $reserved $layer]} {
    return ""
  }
  lassign [dict get $reserved $layer] horizontal half centres
  set low [expr {$horizontal ? $y1 : $x1}]
  set high [expr {$horizontal ? $y2 : $x2}]
  set index [lsearch -sorted -integer -bisect $centres [expr {$high + $half - 1}]]
  if {$index >= 0 && [lindex $centres $index] + $half > $low} {
    return [lindex $centres $index]
  }
  return ""
}

proc check_reserved {net layer x1 y1 x2 y2} {
  set centre [reserved_hit $layer $x1 $y1 $x2 $y2]
  if {$centre != ""} {
    offend reserved "[$net getName] [box_text $layer $x1 $y1 $x2 $y2] on the track at [format %.3f [microns $centre]] um"
  }
}

# Spacing that a shape of this width and run length needs from another wire on a layer
# The wider of the two sets the entry of the spacing table, and a wire on a reserved track
# has the least width.
proc table_spacing {layer width length} {
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [expr {max($spacing, [$layer findV55Spacing [expr {max($width, [$layer getWidth])}] $length])}]
  }
  return $spacing
}

# Return {centre gap} for a reserved track that a shape does not touch but comes nearer to
# than the spacing, or an empty list
proc reserved_near {layer x1 y1 x2 y2} {
  global reserved tech
  if {![dict exists $reserved $layer]} {
    return {}
  }
  lassign [dict get $reserved $layer] horizontal half centres
  set low [expr {$horizontal ? $y1 : $x1}]
  set high [expr {$horizontal ? $y2 : $x2}]
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
  set spacing [table_spacing [$tech findLayer $layer] $width $length]
  set index [lsearch -sorted -integer -bisect $centres [expr {$high + $half + $spacing - 1}]]
  for {} {$index >= 0} {incr index -1} {
    set centre [lindex $centres $index]
    if {$centre + $half + $spacing <= $low} {
      break
    }
    if {$centre + $half <= $low} {
      return [list $centre [expr {$low - $centre - $half}]]
    }
    if {$centre - $half >= $high} {
      return [list $centre [expr {$centre - $half - $high}]]
    }
  }
  return {}
}

proc check_near {net layer x1 y1 x2 y2} {
  set near [reserved_near $layer $x1 $y1 $x2 $y2]
  if {$near != {}} {
    lassign $near centre gap
    offend spacing [format "%s %s %.3f um from the track at %.3f um" [$net getName] \
      [box_text $layer $x1 $y1 $x2 $y2] [microns $gap] [microns $centre]]
  }
}

# Collect the pin shapes of a net, grown by the pin-access distance
proc pin_boxes {net} {
  global pin_access
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $pin_access}] [expr {[$box yMin] - $pin_access}] \
      [expr {[$box xMax] + $pin_access}] [expr {[$box yMax] + $pin_access}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $pin_access}] [expr {[$box yMin] - $pin_access}] \
          [expr {[$box xMax] + $pin_access}] [expr {[$box yMax] + $pin_access}]]
      }
    }
  }
  return $boxes
}

proc over_pin {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box px1 py1 px2 py2
    if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
      return 1
    }
  }
  return 0
}

# Find the clock nets from the clock ports down to the inputs of the leaf buffers
set trunk_nets [clock_rule_nets $clock_ports]
lassign [lmap name [split $trunk_layers -] {[$tech findLayer $name] getRoutingLevel}] low_level high_level
set trunk_layer_names {}
foreach layer [routing_layers] {
  if {[$layer getRoutingLevel] >= $low_level && [$layer getRoutingLevel] <= $high_level} {
    lappend trunk_layer_names [$layer getName]
  }
}
puts "rules: [llength $trunk_nets] trunk nets, allowed on $trunk_layer_names"

# Walk the routed wires of every net
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed 0
set trunk_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  incr routed
  set trunk [expr {[lsearch -exact $trunk_nets $net] >= 0}]
  if {$trunk} {
    set pins [pin_boxes $net]
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set pieces [wire_shapes $shape]
    foreach piece $pieces {
      check_reserved $net {*}$piece
    }
    if {!$trunk} {
      continue
    }
    incr trunk_shapes
    foreach piece $pieces {
      check_near $net {*}$piece
    }

    # Check trunk shapes off the trunk layers
    set low_layers {}
    foreach piece $pieces {
      if {[lsearch -exact $trunk_layer_names [lindex $piece 0]] < 0} {
        lappend low_layers [lindex $piece 0]
      }
    }
    if {$low_layers == {}} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    set stub [expr {[$shape isVia] || [$shape getLength] <= $pin_access}]
    if {!$stub || ![over_pin $pins $x1 $y1 $x2 $y2]} {
      set kind wire
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set kind "via [$via getName]"
      }
      offend trunk "[$net getName] $kind [box_text [join $low_layers /] $x1 $y1 $x2 $y2]"
    }
  }
}
puts "rules: $routed routed nets, $trunk_shapes trunk shapes walked"

# Walk the special wires, the power grid included
set special 0
set grid_shapes 0
foreach net [$block getNets] {
  set grid [expr {[lsearch {POWER GROUND} [$net getSigType]] >= 0}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set pieces [via_shapes $via {*}[$box getViaXY]]
      } else {
        set pieces [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach piece $pieces {
        check_reserved $net {*}$piece
      }
      if {$grid} {
        incr grid_shapes
        foreach piece $pieces {
          check_near $net {*}$piece
        }
      }
    }
  }
}
puts "rules: $special special shapes walked, $grid_shapes of them on the supply nets"

# Group the cells by row
# Fill and decap cells are left out and count as empty space, because filling only closes
# the gaps that placement left. Tap cells count as neighbours.
proc empty_space {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}
set padded [dict create]
foreach master [padded_masters] {
  dict set padded $master 1
}
set site_width [[find_site $site_name] getWidth]
set row_cells [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [empty_space $master]} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}

# Add each macro to every row that it covers
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend row_cells [$row_box yMin] [list [$box xMin] [$box xMax] 0 [$inst getName]]
    }
  }
}

# Check one free site on each side of every listed cell
set listed 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set previous {}
  foreach cell $cells {
    lassign $cell x1 x2 pad name
    if {$pad} {
      incr listed
    }
    if {$previous != {}} {
      lassign $previous previous_x1 previous_x2 previous_pad previous_name
      set gap [expr {$x1 - $previous_x2}]
      if {$gap < $site_width} {
        if {$previous_pad} {
          offend padding "$previous_name right side, [format %.3f [microns $gap]] um to $name"
        }
        if {$pad} {
          offend padding "$name left side, [format %.3f [microns $gap]] um to $previous_name"
        }
      }
    }
    set previous $cell
  }
}
puts "rules: $listed listed cells in [dict size $row_cells] rows"

# Report the counts
set labels [dict create \
  reserved "shapes on reserved M6 and M7 tracks" \
  spacing  "trunk and grid shapes within spacing of reserved M6 and M7 tracks" \
  trunk    "trunk shapes off M6 and M7 beyond pin via stacks" \
  padding  "sides of listed cells without a free site"]
set report [open $report_file w]
puts $report "Rule report for $database"
puts $report "trunk nets [llength $trunk_nets], listed cells $listed"
set failed 0
foreach kind {reserved spacing trunk padding} {
  set count [dict get $counts $kind]
  set line "[dict get $labels $kind]: $count"
  if {$count > 0} {
    incr failed
    puts "FAIL: $line"
  } else {
    puts "pass: $line"
  }
  puts $report $line
  foreach text [lrange [dict get $offenders $kind] 0 $shown-1] {
    puts "  $text"
  }
  foreach text [dict get $offenders $kind] {
    puts $report "  $text"
  }
}
close $report
puts "rules: written to $report_file"

# Refuse a database with nothing to check
if {$routed == 0} {
  error "rules: no routed wires in $database"
}
if {[llength $trunk_nets] == 0} {
  error "rules: no clock nets above the leaf buffers in $database"
}
if {$grid_shapes == 0} {
  error "rules: no supply special wires in $database"
}
if {$failed > 0} {
  error "rules: $failed of [dict size $counts] counts are not zero"
}
