# Manufacturability rules

# Reserved tracks are every fifth track of these layers, counted from the die origin
set reserved_layers {M6 M7}
set reserved_period 5

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] == "ROUTING"} {
      lappend layers $layer
    }
  }
  return $layers
}

# Track grid of a layer in its own direction, as {pitch offset} pairs
proc preferred_tracks {layer} {
  global reserved_layers reserved_period site_name
  set name [$layer getName]
  set width [microns [$layer getWidth]]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set pitch [microns [$layer getPitchY]]
  } else {
    set pitch [microns [$layer getPitchX]]
  }
  set offset [expr {$width / 2.0}]

  # Put M2 tracks in each cell row, 0.045 um from each rail and every M2 pitch between
  if {$name == "M2"} {
    set row_height [microns [[find_site $site_name] getHeight]]
    set first 0.045
    set patterns [list [list $row_height $row_height]]
    for {set y $first} {$y <= $row_height - $first + 1e-6} {set y [expr {$y + $pitch}]} {
      lappend patterns [list $row_height [format %.3f $y]]
    }
    return $patterns
  }

  # Leave out every fifth track on the reserved layers
  if {[lsearch $reserved_layers $name] >= 0} {
    set patterns {}
    for {set index 0} {$index < $reserved_period - 1} {incr index} {
      lappend patterns [list [expr {$pitch * $reserved_period}] [format %.3f [expr {$offset + $index * $pitch}]]]
    }
    return $patterns
  }
  return [list [list $pitch [format %.3f $offset]]]
}

proc layer_grid {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  set width [microns [$layer getWidth]]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set pitch [microns [$layer getPitchY]]
  } else {
    set pitch [microns [$layer getPitchX]]
  }
  return [list $pitch [expr {$width / 2.0}] $width]
}

# Nearest track at or above a position, skipping reserved tracks
proc track_at {layer_name position} {
  global reserved_layers reserved_period
  lassign [layer_grid $layer_name] pitch offset
  set index [expr {int(ceil(($position - $offset) / $pitch - 1e-9))}]
  if {[lsearch $reserved_layers $layer_name] >= 0 && $index % $reserved_period == $reserved_period - 1} {
    incr index
  }
  return [expr {$offset + $index * $pitch}]
}

# Centre lines of the reserved tracks of one layer across the die
proc reserved_positions {layer_name} {
  global reserved_period
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$layer getWidth]]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set pitch [microns [$layer getPitchY]]
    set extent [microns [$die yMax]]
  } else {
    set pitch [microns [$layer getPitchX]]
    set extent [microns [$die xMax]]
  }
  set offset [expr {$width / 2.0}]
  set positions {}
  for {set index [expr {$reserved_period - 1}]} {$offset + $index * $pitch < $extent} {incr index $reserved_period} {
    lappend positions [expr {$offset + $index * $pitch}]
  }
  return $positions
}

# Make every routing track, the reserved ones left out
proc make_rule_tracks {} {
  set below {}
  foreach layer [routing_layers] {
    set own [preferred_tracks $layer]
    set cross [expr {$below == {} ? $own : $below}]
    if {[$layer getName] == "M1"} {
      set cross [list [lindex $own 0]]
    }
    if {[$layer getDirection] == "HORIZONTAL"} {
      foreach pattern $own {
        make_tracks [$layer getName] -y_pitch [lindex $pattern 0] -y_offset [lindex $pattern 1] \
          -x_pitch [lindex $cross 0 0] -x_offset [lindex $cross 0 1]
      }
      foreach pattern [lrange $cross 1 end] {
        make_tracks [$layer getName] -x_pitch [lindex $pattern 0] -x_offset [lindex $pattern 1] \
          -y_pitch [lindex $own 0 0] -y_offset [lindex $own 0 1]
      }
    } else {
      foreach pattern $own {
        make_tracks [$layer getName] -x_pitch [lindex $pattern 0] -x_offset [lindex $pattern 1] \
          -y_pitch [lindex $cross 0 0] -y_offset [lindex $cross 0 1]
      }
      foreach pattern [lrange $cross 1 end] {
        make_tracks [$layer getName] -y_pitch [lindex $pattern 0] -y_offset [lindex $pattern 1] \
          -x_pitch [lindex $own 0 0] -x_offset [lindex $own 0 1]
      }
    }
    set below $own
  }
}

# Block each reserved track over the whole die with a wire-wide obstruction
proc block_reserved_tracks {} {
  global reserved_layers
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set half [expr {[$layer getWidth] / 2}]
    foreach position [reserved_positions $name] {
      set centre [expr {round($position * $dbu)}]
      if {[$layer getDirection] == "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]
      }
      incr count
    }
  }
  puts "rules: $count reserved tracks blocked on $reserved_layers"
}

# Define the trunk rule at the least width and double spacing
# The kit's M6 and M7 width tables hold 0.032, 0.16 and 0.288 um and up, with via cuts as
# wide as the metal, so the router writes a wider trunk wire at the least width as taper and
# drops the rule's spacing with it. Double spacing at the least width is kept.
set trunk_spacing_factor 2

proc create_trunk_rule {} {
  global trunk_layers trunk_spacing_factor
  lassign [split $trunk_layers -] low high
  set spacings {}
  set inside 0
  foreach layer [routing_layers] {
    if {[$layer getName] == $low} {
      set inside 1
    }
    if {$inside} {
      lappend spacings [$layer getName] [microns [expr {$trunk_spacing_factor * [$layer getSpacing]}]]
    }
    if {[$layer getName] == $high} {
      break
    }
  }
  if {[[ord::get_db_block] findNonDefaultRule trunk] == "NULL"} {
    create_ndr -name trunk -spacing $spacings
  }
  puts "rules: trunk rule spacing $spacings"
}

# Hold trunk nets to the trunk layers with the trunk rule
# Routing takes the clock layer range for nets of signal type CLOCK only, so the leaf nets
# are routed as signal nets once the nets above them are marked.
proc apply_trunk_rule {trunk_nets} {
  set rule [[ord::get_db_block] findNonDefaultRule trunk]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK"} {
      $net setSigType SIGNAL
    }
  }
  foreach net $trunk_nets {
    $net setSigType CLOCK
    $net setNonDefaultRule $rule
  }
  puts "rules: [llength $trunk_nets] trunk nets on the trunk layers"
}

# Find the clock nets from the clock ports down to the inputs of the leaf buffers
# A net that drives a buffer, an inverter or a clock gate's clock pin lies above the leaf
# clusters and takes the trunk rule: the root and trunk, the tap padding, the tap, branch and
# gate nets. A net that drives only register and bank clock pins is a leaf net.
proc clock_rule_nets {port_names} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach name $port_names {
    lappend pending [[$block findBTerm $name] getNet]
  }
  while {$pending != {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set outputs {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] == "CLK"} {
        lappend outputs [$inst findITerm GCLK]
      } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
        lappend outputs [$inst findITerm Y]
      }
    }
    if {$outputs == {} || [lsearch -exact $found $net] >= 0} {
      continue
    }
    lappend found $net
    foreach output $outputs {
      if {[$output getNet] != "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# List the cells that take padding: five or more signal pins, clock included
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] != "CORE"} {
        continue
      }
      set pins 0
      foreach term [$master getMTerms] {
        if {[lsearch {POWER GROUND} [$term getSigType]] < 0} {
          incr pins
        }
      }
      if {$pins >= 5} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Pad each listed cell by one site on each side
proc apply_padding_rule {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "rules: one site of padding on [llength $masters] masters"
}
