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

# Pick a clock gate's size from the number of leaf buffers that it drives
set gate_sizes {1 ICGx3_ASAP7_75t_SL 1000 ICGx5_ASAP7_75t_SL}

proc gate_master {count} {
  global gate_sizes
  foreach {most name} $gate_sizes {
    if {$count <= $most} {
      return [[ord::get_db] findMaster $name]
    }
  }
}

# Drive the registers behind each clock gate in compact groups, each through a leaf buffer
# The gate then stands one level above the leaf buffers, where a branch buffer stands above
# those of free registers, so a gated register is exactly as deep below its tap as a free
# one, and the tree builder has nothing to pad. The gate moves to the centre of its leaf
# buffers.
proc add_gate_leaves {max_count max_span} {
  global leaf_master wide_leaf_master leaf_cells
  set block [ord::get_db_block]
  set gates 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers [pin_point $iterm]
      }
    }
    if {$registers == {}} {
      continue
    }
    # A gate with more registers than one leaf buffer takes gets stronger leaf buffers of
    # twice the group, so that the gate itself drives few of them
    set count $max_count
    set span $max_span
    set master [[ord::get_db] findMaster $leaf_master]
    if {[llength $registers] > $max_count} {
      set count [expr {2 * $max_count}]
      set span [expr {2 * $max_span}]
      set master [[ord::get_db] findMaster $wide_leaf_master]
    }
    set centres {}
    set index 0
    foreach group [split_points $registers $count $span] {
      set name "[$inst getName]_leaf$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $net
      connect_supplies $buffer
      set centre [centre_of $group]
      place_near $buffer {*}$centre
      lappend centres [concat $centre [list {}]]
      lappend leaf_cells $buffer
      incr index
      incr buffers
    }
    $inst swapMaster [gate_master $index]
    place_near $inst {*}[centre_of $centres]
    incr gates
  }
  puts "clock: $gates clock gates drive $buffers leaf buffers"
}

# Drive the free registers in compact groups, each through one leaf buffer, as behind the
# clock gates. Returns the clock pins that the taps then drive: these leaf buffers, the
# clock gates and the banks' clock pins.
set leaf_master      BUFx6f_ASAP7_75t_SL
set wide_leaf_master BUFx12f_ASAP7_75t_SL
set leaf_cells       {}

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

# Drive the leaf buffers and banks of each tap through one level of buffers, each for a
# compact group, so every leaf buffer is the same depth below its tap as those of the clock
# gates, which hang on the tap themselves. A bank's clock pin gets a branch buffer of its
# own, at the pin, since a bank is too large for its pin to share a group's centre.
set branch_master BUFx16f_ASAP7_75t_SL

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
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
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
