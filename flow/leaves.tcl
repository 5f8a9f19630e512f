# Leaf clusters

# Split points {x y item} into groups of at most max_count, each at most max_span across
# Each split cuts the wider side at its median, so groups stay compact and even.
proc split_points {points max_count max_span} {
  if {$points == {}} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_count && max($width, $height) <= $max_span} {
    return [list $points]
  }
  if {[llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_points [lrange $sorted $half end] $max_count $max_span]]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
}

proc centre_of {group} {
  set x 0.0
  set y 0.0
  foreach point $group {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Place a new cell near a point, for the legalizer to settle
proc place_near {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc connect_supplies {inst} {
  set block [ord::get_db_block]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}

# Pick the gate size for a cluster from its register count
set gate_sizes {4 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L}

proc gate_master {count} {
  global gate_sizes
  foreach {most name} $gate_sizes {
    if {$count <= $most} {
      return [[ord::get_db] findMaster $name]
    }
  }
}

# Copy each clock gate once for every compact group of its registers
# The copies take the same clock, enable and test enable, so each register sees the same
# gated clock, and every gate drives its registers directly, without a tree of its own.
# A gated branch is then one cell deep below the tap tree, like a free one.
proc split_gates {max_count max_span} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  set largest 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_point $iterm]
      }
    }
    if {$loads == {}} {
      continue
    }
    set groups [split_points $loads $max_count $max_span]
    set index 0
    foreach group $groups {
      set largest [expr {max($largest, [llength $group])}]
      set master [gate_master [llength $group]]
      lassign [centre_of $group] x y
      if {$index == 0} {
        $gate swapMaster $master
        place_near $gate $x $y
        set net $output
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        connect_supplies $copy
        place_near $copy $x $y
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      incr index
    }
  }
  puts "clock: [llength $gates] clock gates, $copies copies added, at most $largest registers a gate"
}

# Drive the free registers in compact groups, each through one leaf buffer
# The buffer stands where a clock gate would, so free and gated registers are one cell below
# the tap tree alike. Clock gates and macro clock pins stay on the tap nets, so the banks
# are clocked a cell earlier than their registers, which their input hold needs. Returns
# the clock pins that the taps then drive.
set leaf_master BUFx6f_ASAP7_75t_L
set leaf_cells  {}

proc add_leaf_buffers {sinks max_count max_span} {
  global leaf_master leaf_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $leaf_master]
  set registers {}
  set tap_sinks {}
  foreach iterm $sinks {
    set cell [[$iterm getInst] getMaster]
    if {[$cell isBlock] || [string match ICG* [$cell getName]]} {
      lappend tap_sinks $iterm
    } else {
      lappend registers [pin_point $iterm]
    }
  }
  set index 0
  foreach group [split_points $registers $max_count $max_span] {
    set name clk_leaf_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    connect_supplies $buffer
    lassign [centre_of $group] x y
    place_near $buffer $x $y
    lappend leaf_cells $buffer
    lappend tap_sinks [$buffer findITerm A]
    incr index
  }
  puts "clock: $index leaf buffers for [llength $registers] free registers, [llength $tap_sinks] sinks for the taps"
  return $tap_sinks
}

# Drive the gates, leaf buffers and banks of each tap through one level of buffers, each
# for a compact group, so every leaf cell is the same depth below its tap
set branch_master BUFx16f_ASAP7_75t_L

# A bank's clock pin gets a branch buffer of its own, at the pin, since a bank is too large
# for its pin to share a group's centre.
proc add_branch_buffers {tap_nets max_count max_span} {
  global branch_master leaf_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $branch_master]
  set count 0
  foreach tap_net $tap_nets {
    set loads {}
    set groups {}
    foreach iterm [$tap_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend groups [list [list [microns $x] [microns $y] $iterm]]
      } else {
        lappend loads [pin_point $iterm]
      }
    }
    set tap [[[$tap_net getFirstOutput] getInst] getName]
    set index 0
    foreach group [concat $groups [split_points $loads $max_count $max_span]] {
      set name "[string map {clk_trunk_tap_ clk_branch_} $tap]_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $tap_net
      [$buffer findITerm Y] connect $net
      connect_supplies $buffer
      lassign [centre_of $group] x y
      place_near $buffer $x $y
      lappend leaf_cells $buffer
      incr count
      incr index
    }
  }
  puts "clock: $count branch buffers below [llength $tap_nets] taps"
}
