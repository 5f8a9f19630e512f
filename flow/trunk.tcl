# Clock trunk

# Trunk cells and spacing
# BUFx12f SLVT was the fastest of the buffers measured (runs/placement_2), with the least
# delay per 100 um of M6 and M7 at SS at a span of 150 um. Column buffers drive four taps and
# the taps drive the leaf trees, so they are larger.
set repeater_master    BUFx12f_ASAP7_75t_SL
set half_master        BUFx24_ASAP7_75t_SL
set column_master      BUFx16f_ASAP7_75t_SL
set tap_master         BUFx24_ASAP7_75t_SL
set repeater_spacing   150.0
set taps_per_column    4
set tap_group_span     60.0
set tap_load           50
set heavy_column_master BUFx24_ASAP7_75t_SL

set trunk_nets    {}
set trunk_buffers {}
set tap_nets      {}
set taps          {}

# Place one trunk buffer on the nearest legal site and row, and drive a new net with it
proc trunk_buffer {name x y input_net {master_name ""}} {
  global repeater_master trunk_buffers site_name
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$master_name == ""} {
    set master_name $repeater_master
  }
  set master [[ord::get_db] findMaster $master_name]
  set site [find_site $site_name]
  set core [$block getCoreArea]
  set site_x [expr {round(($x * $dbu - [$core xMin]) / [$site getWidth]) * [$site getWidth] + [$core xMin]}]
  set row_y [expr {round(($y * $dbu - [$core yMin]) / [$site getHeight]) * [$site getHeight] + [$core yMin]}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      set orient [$row getOrient]
    }
  }

  set inst [odb::dbInst_create $block $master clk_trunk_$name]
  set net [odb::dbNet_create $block clk_trunk_${name}_out]
  $inst setOrient $orient
  $inst setLocation [expr {$site_x - [$master getWidth] / 2 / [$site getWidth] * [$site getWidth]}] $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [[ord::get_db_block] findNet VDD]
  [$inst findITerm VSS] connect [[ord::get_db_block] findNet VSS]
  lappend trunk_buffers $inst
  return $net
}

# Run from one point to another, vertical first, with repeaters at most repeater_spacing apart
proc trunk_segment {name x1 y1 x2 y2 net {last_master ""} {stages 0}} {
  global repeater_spacing trunk_nets
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  if {$stages == 0} {
    set stages [expr {max(1, int(ceil($length / $repeater_spacing)))}]
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($y2 - $y1)} {
      set x $x1
      set y [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]
    } else {
      set y $y2
      set rest [expr {$along - abs($y2 - $y1)}]
      set x [expr {$x1 + ($x2 > $x1 ? $rest : -$rest)}]
    }
    lappend trunk_nets $net
    set master [expr {$stage == $stages ? $last_master : ""}]
    set net [trunk_buffer ${name}_$stage $x $y $net $master]
  }
  return $net
}

# Find the band between the macro rows
proc logic_band {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bottom [$core yMin]
  set top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] < $middle} {
        set bottom [expr {max($bottom, [$box yMax])}]
      } else {
        set top [expr {min($top, [$box yMin])}]
      }
    }
  }
  return [list [microns $bottom] [microns $top]]
}

# Find the middle of the channel between the first two banks of the south row
proc first_channel_middle {} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $middle} {
      lappend edges [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  return [expr {([lindex $edges 0 1] + [lindex $edges 1 0]) / 2.0}]
}

# Lay the trunk from the clock pin to the centre of the band, then split it evenly
# Every tap sees the same buffers and nearly the same wire from the pin. The pin's net runs
# from the corner to the mouth of the first south channel, the root runs up that channel and
# along the band to its centre, one stage reaches the middle of each half, and each of those
# drives eight column buffers across its half. Each column buffer drives the taps of its
# column, which stand where its sinks are: the sinks of the column are split into compact
# groups of nearly equal count, and each group gets a tap at its centre, which drives the
# group directly. Sinks in the channels between the banks are then as near their tap as those
# in the band.
proc build_trunk {sinks} {
  global taps_per_column tap_group_span tap_load heavy_column_master trunk_nets tap_nets taps half_master column_master tap_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_bottom [microns [$core yMin]]
  set core_width [expr {$core_right - $core_left}]
  lassign [logic_band] band_bottom band_top
  set band_middle [expr {($band_bottom + $band_top) / 2.0}]

  # Drive the trunk from a buffer at the mouth of the first south channel, the nearest rows
  # to the clock pin at the corner
  set clock_net [[$block findBTerm clk] getNet]
  set entry_x [first_channel_middle]
  foreach iterm $sinks {
    if {[$iterm getNet] != "NULL"} {
      $iterm disconnect
    }
  }
  set entry_y [expr {$core_bottom + 1.0}]
  lappend trunk_nets $clock_net
  set net [trunk_buffer entry $entry_x $entry_y $clock_net]

  # Run to the centre of the band
  set centre_x [expr {$core_left + $core_width / 2.0}]
  set net [trunk_segment root $entry_x $entry_y $centre_x $band_middle $net]

  # Sort the sinks into the 16 columns
  set column_width [expr {$core_width / 16.0}]
  set column_sinks [lrepeat 16 {}]
  foreach point [sink_points $sinks] {
    set column [expr {min(15, max(0, int(([lindex $point 0] - $core_left) / $column_width)))}]
    lset column_sinks $column [concat [lindex $column_sinks $column] [list $point]]
  }

  # Reach the middle of each half, then the eight columns of that half and their taps
  set index 0
  foreach half {-1 1} {
    set half_x [expr {$centre_x + $half * $core_width / 4.0}]
    set half_net [trunk_segment half_[expr {($half + 1) / 2}] $centre_x $band_middle $half_x $band_middle $net $half_master]
    lappend trunk_nets $half_net
    foreach column {-7 -5 -3 -1 1 3 5 7} {
      set column_x [expr {$half_x + $column * $core_width / 32.0}]
      set points [lindex $column_sinks $index]
      set group_size [expr {max(1, min($tap_load, int(ceil([llength $points] / double($taps_per_column)))))}]
      set groups [split_points $points $group_size $tap_group_span]
      set master [expr {[llength $groups] > $taps_per_column ? $heavy_column_master : $column_master}]
      set column_net [trunk_buffer column_$index $column_x $band_middle $half_net $master]
      lappend trunk_nets $column_net
      set row 0
      foreach group $groups {
        lassign [centre_of $group] tap_x tap_y
        set tap_net [trunk_buffer tap_${index}_$row $tap_x $tap_y $column_net $tap_master]
        foreach point $group {
          [lindex $point 2] connect $tap_net
        }
        lappend tap_nets $tap_net
        lappend taps [list $tap_x $tap_y $tap_net]
        incr row
      }
      incr index
    }
  }

  # The tap outputs belong to the leaf clusters, not the trunk
  set trunk_nets [lsort -unique $trunk_nets]
  puts "clock: [llength $taps] taps, [llength $::trunk_buffers] trunk buffers, [llength $sinks] sinks, band [format %.2f $band_bottom] to [format %.2f $band_top] um"
}

# Sink pins as points {x y iterm}
proc sink_points {sinks} {
  return [lmap iterm $sinks {pin_point $iterm}]
}

# Clock pins on the core clock net, the port aside
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Mean clock arrival below each tap, in ps, from the registers' clock pins
proc tap_of {inst} {
  while {![string match clk_trunk_tap_* [$inst getName]]} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] != "POWER"} {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] != "CLK"} {
          continue
        }
        set input $iterm
        break
      }
    }
    if {$input == ""} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

proc tap_arrivals {} {
  set latest {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival == "INF" || $arrival == "-INF"} {
      continue
    }
    set clock_iterm [sta::sta_to_db_pin $pin]
    if {$clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL"} {
      continue
    }
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set tap [tap_of [$driver getInst]]
    if {$tap == ""} {
      continue
    }
    dict lappend latest $tap $arrival
  }
  set means {}
  dict for {tap arrivals} $latest {
    dict set means $tap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# Delay the early taps so that the registers of every tap see the same mean arrival
# Taps differ in load and wire, so their registers' mean arrivals differ. Means are matched
# rather than the latest registers, because the port budgets count from the mean arrival.
# Each early tap gets delay buffers at its output, ahead of its leaf tree, as the tree
# builder pads a branch. They belong to the leaf cluster, so the trunk itself stays the same
# for every tap. The last one is as strong as a tap, since it drives the leaf tree, so the
# first stage of a tap takes longer than a step. The taps are timed again after each round,
# and later rounds add stages in front, towards the latest tap's mean as it was at first.
set delay_master BUFx2_ASAP7_75t_SL

set delay_buffers {}

proc new_delay_buffer {master name input output x y orient} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lappend ::delay_buffers $inst
}

# Put stages at the output of a tap, in front of any that it has
proc pad_tap {tap stages} {
  global delay_master tap_master
  set block [ord::get_db_block]
  set tap_inst [$block findInst $tap]
  set output [$tap_inst findITerm Y]
  set next_net [$output getNet]
  lassign [$tap_inst getLocation] x y
  set orient [$tap_inst getOrient]
  set base [string map {clk_trunk_tap_ clk_tap_delay_} $tap]
  set first [expr {[llength [get_cells -quiet "${base}_*"]] == 0}]
  set round 0
  while {[llength [get_cells -quiet "${base}_${round}_*"]] > 0} {
    incr round
  }
  set prefix ${base}_$round
  $tap_inst setDoNotTouch 0
  $output disconnect
  set net [odb::dbNet_create $block ${prefix}_in]
  $output connect $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set last [expr {$stage == $stages - 1}]
    set master [[ord::get_db] findMaster [expr {$last && $first ? $tap_master : $delay_master}]]
    set output_net [expr {$last ? $next_net : [odb::dbNet_create $block ${prefix}_${stage}_out]}]
    new_delay_buffer $master ${prefix}_$stage $net $output_net $x $y $orient
    set net $output_net
  }
  $tap_inst setDoNotTouch 1
}

# Give a tap the next weaker buffer, if it has one
set weaker_taps {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

proc slow_tap {tap} {
  global weaker_taps
  set inst [[ord::get_db_block] findInst $tap]
  set index [lsearch -exact $weaker_taps [[$inst getMaster] getName]]
  if {$index < 0 || $index == [llength $weaker_taps] - 1} {
    return 0
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [lindex $weaker_taps [expr {$index + 1}]]]
  $inst setDoNotTouch 1
  return 1
}

# Delay of the buffers already at a tap's output, from the tap to the leaf tree
proc tap_padding {tap} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set start [get_property [get_pins $tap/Y] arrival_max_rise]
  while {1} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clk_tap_delay_* [[lindex $loads 0] getName]]} {
      break
    }
    set inst [lindex $loads 0]
  }
  return [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - $start}]
}

# Pad the taps towards the latest tap's mean, with wires from the placement or from global
# routing. Routing shortens wires below their placement estimate but not the delay buffers,
# so at the tree stage a tap gets only a share of what it lacks there, and the rest after
# global routing, when the wires are known.
proc balance_taps {step first_step rounds parasitics share} {
  estimate_parasitics $parasitics
  set means [tap_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts "clock: tap means from [format %.1f [tcl::mathfunc::min {*}[dict values $means]]] to [format %.1f $target] ps"
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set round_added 0
    dict for {tap arrival} $means {
      set padding [tap_padding $tap]
      set lacking [expr {$share * ($target - ($arrival - $padding)) - $padding}]
      if {$padding > 0} {
        set stages [expr {int(floor($lacking / $step))}]
      } else {
        set stages [expr {$lacking < $first_step ? 0 : 1 + int(floor(($lacking - $first_step) / $step))}]
      }

      # Slow a tap that lacks less than a whole first stage with a weaker tap buffer
      # Stages are only added, never taken off, so each round stops short of the target.
      if {$stages == 0 && $padding == 0 && $lacking >= $step / 2.0 && [slow_tap $tap]} {
        incr round_added
      }
      if {$stages >= 1} {
        pad_tap $tap $stages
        incr round_added $stages
      }
    }
    estimate_parasitics $parasitics
    set means [tap_arrivals]
    puts "clock: round $round, $round_added delay buffers, tap means from [format %.1f [tcl::mathfunc::min {*}[dict values $means]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $means]]] ps"
    incr added $round_added
    if {$round_added == 0} {
      break
    }
  }
  return $added
}
