# Macro rows

set channel_width      8.0
set channel_width_max  12.0
set macro_row_margin   0.0
set north_row_gap      10.0
set column_gap         0.1
set stack_gap          0.5
set macro_halo_x       1.08
set macro_halo_y       0.54
set mouth_depth        3.0
set mouth_density      50
set macro_grid_y       0.048

set memory_roles {
  fakeram7_256x256  strip
  fakeram_256x64    cascade
  fakeregfile_64x64 queue
  fakeram7_128x64   track
  fakeram_256x128   chain_bank
  fakeram7_256x34   run_table
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc chain_of {name} {
  if {[regexp {g_chain\\?\[([0-9]+)\\?\]} $name -> index]} {
    return $index
  }
  return -1
}

# Find the memories by master and name, in name order
proc find_memories {} {
  global memory_roles
  set found [dict create]
  foreach {master role} $memory_roles {
    dict set found $role {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_roles $master]} {
      dict lappend found [dict get $memory_roles $master] [$inst getName]
    }
  }
  foreach role [dict keys $found] {
    dict set found $role [lsort -dictionary [dict get $found $role]]
  }
  return $found
}

# Chains of a row, west to east: the deepest broadcast stage at the west end
proc row_chains {row} {
  global chains
  set south [expr {($chains + 1) / 2}]
  if {$row == 0} {
    set members {}
    for {set index [expr {$south - 1}]} {$index >= 0} {incr index -1} {
      lappend members $index
    }
  } else {
    set members {}
    for {set index [expr {$chains - 1}]} {$index >= $south} {incr index -1} {
      lappend members $index
    }
  }
  return $members
}

# The two banks of a chain, erosion buffer first, and its run tables
proc chain_memories {memories index} {
  set banks {}
  set tables {}
  foreach name [dict get $memories chain_bank] {
    if {[chain_of $name] == $index} {
      lappend banks $name
    }
  }
  foreach name [dict get $memories run_table] {
    if {[chain_of $name] == $index} {
      lappend tables $name
    }
  }
  if {[llength $banks] != 2 || [llength $tables] != 2} {
    error "chain $index has [llength $banks] banks and [llength $tables] run tables, 2 and 2 expected"
  }
  set erosion [lsearch -inline -glob $banks *erod*]
  if {$erosion != ""} {
    set banks [list $erosion [lsearch -inline -not -exact $banks $erosion]]
  }
  return [list $banks $tables]
}

# Row layout, west to east, as columns {orientation macros} and channels
# Pins of an R0 macro face west and of an MY macro east, so backs abut and each channel
# is faced by the pin sides on both of its edges.
proc macro_row_layout {row} {
  set memories [find_memories]
  set layout {}

  # Strip banks of this row's stream, in back-to-back pairs
  set strip [dict get $memories strip]
  set half [expr {[llength $strip] / 2}]
  set banks [lrange $strip [expr {$row * $half}] [expr {$row * $half + $half - 1}]]
  foreach bank $banks position [lsearch -all $banks *] {
    if {$position % 2 == 0} {
      lappend layout [list column MY [list $bank]] channel
    } else {
      lappend layout [list column R0 [list $bank]]
    }
  }

  # Cascade bank with the stream's queue stacked on its band side, then the stream's track bank
  set cascade [lindex [dict get $memories cascade] $row]
  set queue [lindex [dict get $memories queue] $row]
  set track [lindex [dict get $memories track] $row]
  lappend layout [list column MY [list $cascade $queue]] channel [list column R0 [list $track]]

  # Chain banks, two chains mirrored about their run tables
  foreach index [row_chains $row] position [lsearch -all [row_chains $row] *] {
    lassign [chain_memories $memories $index] banks tables
    lassign $banks erosion feature
    if {$position % 2 == 0} {
      lappend layout [list column MY $tables] channel \
        [list column R0 [list $feature]] [list column MY [list $erosion]] channel
    } else {
      lappend layout [list column R0 [list $erosion]] [list column MY [list $feature]] channel \
        [list column R0 $tables]
    }
  }
  return $layout
}

proc column_width {names} {
  set width 0.0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set width [expr {max($width, [microns [$master getWidth]])}]
  }
  return $width
}

# Width of a row with its narrowest channels
proc macro_row_width {row} {
  global channel_width column_gap
  set site_width [microns [[find_site $::site_name] getWidth]]
  set width 0.0
  foreach item [macro_row_layout $row] {
    if {$item == "channel"} {
      set width [expr {$width + [snap_up $channel_width $site_width]}]
    } else {
      set width [expr {$width + [snap_up [expr {[column_width [lindex $item 2]] + $column_gap}] $site_width]}]
    }
  }
  return $width
}

proc place_memory {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Place both rows, give each macro a halo, and note each channel mouth
proc place_macro_rows {} {
  global channel_width channel_width_max macro_row_margin north_row_gap macro_grid_y
  global macro_halo_x macro_halo_y mouth_depth column_gap stack_gap
  set ::channel_mouths {}
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_bottom [microns [$core yMin]]
  set core_top [microns [$core yMax]]
  set site_width [microns [[find_site $::site_name] getWidth]]

  foreach row {0 1} {
    set layout [macro_row_layout $row]
    set channels [llength [lsearch -all -exact $layout channel]]
    set spare [expr {$core_right - $core_left - 2 * $macro_row_margin - [macro_row_width $row]}]
    set extra [expr {min($channel_width_max - $channel_width, max(0.0, $spare / $channels))}]
    set this_channel [expr {max([snap_up $channel_width $site_width], [snap_down [expr {$channel_width + $extra}] $site_width])}]
    set x [expr {$core_left + $macro_row_margin}]
    set row_height 0.0
    set mouths {}
    foreach item $layout {
      if {$item == "channel"} {
        lappend mouths [list $x [expr {$x + $this_channel}]]
        set x [expr {$x + $this_channel}]
        continue
      }
      lassign $item kind orientation names
      set width [column_width $names]
      set stacked 0.0
      foreach name $names {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        set macro_width [microns [$master getWidth]]
        set macro_height [microns [$master getHeight]]

        # Line up the pin edges of a column
        set left [expr {$orientation == "MY" ? $x + $width - $macro_width : $x}]
        set left [snap_down [expr {$left + 1e-6}] 0.001]
        # Leave a gap between stacked macros, because pins lie on their short edges too
        if {$row == 0} {
          set bottom [snap_up [expr {$core_bottom + $stacked}] $macro_grid_y]
          set stacked [expr {$bottom + $macro_height - $core_bottom + $stack_gap}]
        } else {
          set bottom [snap_down [expr {$core_top - $north_row_gap - $stacked - $macro_height}] $macro_grid_y]
          set stacked [expr {$core_top - $north_row_gap - $bottom + $stack_gap}]
        }
        place_memory $name $left $bottom $orientation
        set inst [$block findInst $name]
        odb::dbBox_create $inst [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}] \
          [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}]
      }
      set row_height [expr {max($row_height, $stacked - $stack_gap)}]

      # Keep back-to-back macros apart by more than the metal spacing of their obstructions
      set x [expr {$x + [snap_up [expr {$width + $column_gap}] $site_width]}]
    }

    # Note each channel mouth, where the channel's wires enter the band
    if {$row == 0} {
      set mouth_bottom [expr {$core_bottom + $row_height - $mouth_depth}]
    } else {
      set mouth_bottom [expr {$core_top - $north_row_gap - $row_height - $mouth_depth}]
    }
    foreach mouth $mouths {
      lassign $mouth left right
      lappend ::channel_mouths [list $left $mouth_bottom $right [expr {$mouth_bottom + 2 * $mouth_depth}]]
    }
    puts [format "macros: row %d placed, %d channels of %.2f um, ends at %.2f um" $row $channels $this_channel $x]
  }
}

# Thin out placement at the channel mouths, row by row around the taps
# A fixed cell under a partial blockage fails the placement check, and a blockage cannot be
# both soft and partial in DEF, so each row's piece of a mouth stops short of its taps.
proc block_channel_mouths {} {
  global mouth_density
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch {FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] >= 0} {
      if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set count 0
  foreach mouth $::channel_mouths {
    lassign [lmap value $mouth {expr {round($value * $dbu)}}] left bottom right top
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
        continue
      }
      set pieces [list [list [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]]]
      if {[dict exists $fixed [$box yMin]]} {
        foreach cell [dict get $fixed [$box yMin]] {
          lassign $cell cell_left cell_right
          set cut {}
          foreach piece $pieces {
            lassign $piece piece_left piece_right
            if {$cell_right <= $piece_left || $cell_left >= $piece_right} {
              lappend cut $piece
              continue
            }
            if {$cell_left > $piece_left} {
              lappend cut [list $piece_left $cell_left]
            }
            if {$cell_right < $piece_right} {
              lappend cut [list $cell_right $piece_right]
            }
          }
          set pieces $cut
        }
      }
      foreach piece $pieces {
        lassign $piece piece_left piece_right
        set blockage [odb::dbBlockage_create $block $piece_left [$box yMin] $piece_right [$box yMax]]
        $blockage setMaxDensity $mouth_density
        incr count
      }
    }
  }
  puts "macros: [llength $::channel_mouths] channel mouths thinned to $mouth_density% by $count blockages"
}

# Add a tap to each row segment that the tap inserter left without one, as it does
# in short rows beside macros
proc fill_untapped_rows {tap_name} {
  set block [ord::get_db_block]
  set tap [[ord::get_db] findMaster $tap_name]
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $tap_name} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [$box xMin]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set covered 1
          break
        }
      }
    }
    if {$covered || [$box dx] < [$tap getWidth]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set sites [expr {[$box dx] / $site_width}]
    set x [expr {[$box xMin] + ($sites - [$tap getWidth] / $site_width) / 2 * $site_width}]
    set inst [odb::dbInst_create $block $tap "row_tap_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
  puts "taps: $added added in rows that had none"
}
