# Clock trunk

# Trunk cells and spacing
# A stage of BUFx12f SLVT with 100 um of M6 or M7 took 36 ps at SS, the fastest of the
# buffers measured (runs/placement_2). Column buffers drive four taps and the taps drive
# the leaf trees, so they are larger.
set repeater_master    BUFx12f_ASAP7_75t_SL
set half_master        BUFx24_ASAP7_75t_SL
set column_master      BUFx16f_ASAP7_75t_SL
set tap_master         BUFx24_ASAP7_75t_SL
set repeater_spacing   100.0
set tap_rows           {-33.0 -11.0 11.0 33.0}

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
proc trunk_segment {name x1 y1 x2 y2 net {last_master ""}} {
  global repeater_spacing trunk_nets
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set stages [expr {max(1, int(ceil($length / $repeater_spacing)))}]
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

# Lay the trunk from the clock pin to the centre of the band, then split it evenly
# Every tap sees the same buffers and nearly the same wire from the pin: the root runs up the
# first south channel and along the band to its centre, one stage reaches the middle of each
# half, each of those drives eight column buffers across its half, and each column buffer
# drives four taps in a column across the band.
proc build_trunk {} {
  global tap_rows trunk_nets tap_nets taps half_master column_master tap_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_bottom [microns [$core yMin]]
  set core_width [expr {$core_right - $core_left}]
  lassign [logic_band] band_bottom band_top
  set band_middle [expr {($band_bottom + $band_top) / 2.0}]

  # Drive the trunk from a buffer beside the clock pin
  set clock_net [[$block findBTerm clk] getNet]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set sinks [clock_sinks $clock_net]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set entry_y [expr {$core_bottom + 1.0}]
  lappend trunk_nets $clock_net
  set net [trunk_buffer entry $pin_x $entry_y $clock_net]

  # Run to the centre of the band
  set centre_x [expr {$core_left + $core_width / 2.0}]
  set net [trunk_segment root $pin_x $entry_y $centre_x $band_middle $net]

  # Reach the middle of each half, then the four columns of that half and their two taps
  set index 0
  foreach half {-1 1} {
    set half_x [expr {$centre_x + $half * $core_width / 4.0}]
    set half_net [trunk_segment half_[expr {($half + 1) / 2}] $centre_x $band_middle $half_x $band_middle $net $half_master]
    lappend trunk_nets $half_net
    foreach column {-7 -5 -3 -1 1 3 5 7} {
      set column_x [expr {$half_x + $column * $core_width / 32.0}]
      set column_net [trunk_buffer column_$index $column_x $band_middle $half_net $column_master]
      lappend trunk_nets $column_net
      set row 0
      foreach offset $tap_rows {
        set tap_y [expr {$band_middle + $offset}]
        set tap_net [trunk_buffer tap_${index}_$row $column_x $tap_y $column_net $tap_master]
        lappend tap_nets $tap_net
        lappend taps [list $column_x $tap_y $tap_net]
        incr row
      }
      incr index
    }
  }

  # The tap outputs belong to the leaf clusters, not the trunk
  set trunk_nets [lsort -unique $trunk_nets]
  puts "clock: [llength $taps] taps, [llength $::trunk_buffers] trunk buffers, band [format %.2f $band_bottom] to [format %.2f $band_top] um"
  return $sinks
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

# Hang each sink on a near tap, with the same number of sinks on every tap
# Dense logic such as the merge tables would otherwise load its nearest taps with three
# times the mean, and their deeper leaf trees would set the insertion delay and the skew.
# Sink and tap pairs are taken nearest first, and a tap takes no more once it is full.
set tap_choices 64

proc assign_sinks_to_taps {loads} {
  global taps tap_choices
  set capacity [expr {int(ceil(1.10 * [llength $loads] / [llength $taps]))}]
  set pairs {}
  set index 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances {}
    set tap_index 0
    foreach tap $taps {
      lappend distances [list [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}] $tap_index]
      incr tap_index
    }
    foreach choice [lrange [lsort -real -index 0 $distances] 0 [expr {$tap_choices - 1}]] {
      lappend pairs [list [lindex $choice 0] $index [lindex $choice 1]]
    }
    incr index
  }
  set count [lrepeat [llength $taps] 0]
  set assigned [lrepeat [llength $loads] -1]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance sink tap
    if {[lindex $assigned $sink] < 0 && [lindex $count $tap] < $capacity} {
      lset assigned $sink $tap
      lset count $tap [expr {[lindex $count $tap] + 1}]
    }
  }

  # Give a sink whose near taps are all full to the emptiest tap
  set spilled 0
  foreach iterm $loads tap $assigned {
    if {$tap < 0} {
      set tap [lsearch -exact $count [tcl::mathfunc::min {*}$count]]
      lset count $tap [expr {[lindex $count $tap] + 1}]
      incr spilled
    }
    $iterm connect [lindex $taps $tap 2]
  }
  puts "clock: [llength $loads] sinks hung on [llength $taps] taps, at most $capacity each, $spilled beyond the near taps"
}

# Outputs of the clock gates
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return [lmap net [lsort -unique $nets] {$net getName}]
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
# The tree builder balances each tap's own tree, padding free registers up to those behind
# clock gates, but taps without clock gates stay early. Means are matched rather than the
# latest registers, because the port budgets count from the mean arrival, and the port
# flops, far from their taps, are the latest registers of theirs. Each early tap gets delay buffers
# at its output, ahead of its leaf tree, one for each step of delay that it lacks, as the
# tree builder pads a branch. They belong to the leaf cluster, so the trunk itself stays
# the same for every tap. The last one is as strong as a tap, since it drives the leaf tree.
set delay_master BUFx2_ASAP7_75t_SL

set delay_buffers {}

proc balance_taps {step} {
  global delay_master tap_master
  set latest [tap_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  set last_master [[ord::get_db] findMaster $tap_master]
  set added 0
  dict for {tap arrival} $latest {
    set stages [expr {int(floor(($target - $arrival) / $step + 0.5))}]
    if {$stages < 1} {
      continue
    }
    set tap_inst [$block findInst $tap]
    set output [$tap_inst findITerm Y]
    set leaf_net [$output getNet]
    lassign [$tap_inst getLocation] x y
    $tap_inst setDoNotTouch 0
    $output disconnect
    set net [odb::dbNet_create $block ${tap}_delayed]
    $output connect $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name [string map {clk_trunk_tap_ clk_tap_delay_} $tap]_$stage
      set inst [odb::dbInst_create $block [expr {$stage == $stages - 1 ? $last_master : $master}] $name]
      set next [expr {$stage == $stages - 1 ? $leaf_net : [odb::dbNet_create $block ${name}_out]}]
      $inst setOrient [$tap_inst getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $next
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      lappend ::delay_buffers $inst
      set net $next
      incr added
    }
    $tap_inst setDoNotTouch 1
  }
  puts "clock: taps from [format %.1f [tcl::mathfunc::min {*}[dict values $latest]]] to [format %.1f $target] ps, $added delay buffers of $step ps added"
  return $added
}
