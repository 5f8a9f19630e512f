# Planted faults for the layout checks

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/rules.tcl

set kind $::env(FAULT_KIND)
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_DATABASE)
puts "fault: planting $kind faults into a copy of $source"
read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the lines that the check must print about each fault
set expected {}

proc empty_space {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

switch $kind {
  rules {
    # Lay a supply stripe along the first reserved M6 track inside the core
    set layer [$tech findLayer M6]
    set half [expr {[$layer getWidth] / 2}]
    foreach position [reserved_positions M6] {
      set centre [expr {round($position * $dbu)}]
      if {$centre > [$core yMin] + 10 * $dbu} {
        break
      }
    }
    set x1 [expr {[$core xMin] + 20 * $dbu}]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $layer $x1 [expr {$centre - $half}] [expr {$x1 + 2 * $dbu}] [expr {$centre + $half}] STRIPE
    puts "fault: VDD stripe on the reserved M6 track at [format %.3f [microns $centre]] um"
    lappend expected "FAIL: shapes on reserved M6 and M7 tracks" \
      [format "VDD M6 (%.3f %.3f)" [microns $x1] [microns [expr {$centre - $half}]]]

    # Lay a second stripe beside that track, half the layer's spacing clear of a wire on it
    set x2 [expr {$x1 + 4 * $dbu}]
    set bottom [expr {$centre + $half + [$layer getSpacing] / 2}]
    odb::dbSBox_create $swire $layer $x2 $bottom [expr {$x2 + 2 * $dbu}] [expr {$bottom + 2 * $half}] STRIPE
    puts [format "fault: VDD stripe %.3f um beside the reserved M6 track at %.3f um" \
      [microns [expr {$bottom - $centre - $half}]] [microns $centre]]
    lappend expected "FAIL: trunk and grid shapes within spacing of reserved M6 and M7 tracks" \
      [format "VDD M6 (%.3f %.3f)" [microns $x2] [microns $bottom]]

    # Append 5 um of M4 to the first routed trunk net, well away from its pins
    set rule [$block findNonDefaultRule trunk]
    set trunk ""
    foreach net [$block getNets] {
      if {[$net getSigType] == "CLOCK" && $rule != "NULL" && [$net getNonDefaultRule] == $rule && [$net getWire] != "NULL"} {
        set trunk $net
        break
      }
    }
    if {$trunk == ""} {
      error "fault: no routed trunk net in $source"
    }
    set box [[$trunk getWire] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$trunk getWire]
    $encoder newPath [$tech findLayer M4] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 5 * $dbu}]
    $encoder end
    puts "fault: 5 um of M4 on trunk net [$trunk getName] at ([format %.3f [microns $x]], [format %.3f [microns $y]])"
    lappend expected "FAIL: trunk shapes off M6 and M7" "[$trunk getName] wire M4"

    # Append 2 um of M7 along the nearest reserved M7 track to the same net
    foreach position [reserved_positions M7] {
      set column [expr {round($position * $dbu)}]
      if {$column >= $x} {
        break
      }
    }
    $encoder append [$trunk getWire]
    $encoder newPath [$tech findLayer M7] ROUTED
    $encoder addPoint $column $y
    $encoder addPoint $column [expr {$y + 2 * $dbu}]
    $encoder end
    puts "fault: 2 um of M7 on trunk net [$trunk getName] along the reserved track at [format %.3f [microns $column]] um"
    lappend expected "[$trunk getName] M7 " "on the track at [format %.3f [microns $column]] um"

    # Pull the right neighbour of a padded cell against it
    set padded [dict create]
    foreach master [padded_masters] {
      dict set padded $master 1
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {![dict exists $padded [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set neighbour ""
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other == $inst || [$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]
            || [empty_space [$other getMaster]] || [[$other getMaster] isBlock]} {
          continue
        }
        if {$neighbour == "" || [$other_box xMin] < [[$neighbour getBBox] xMin]} {
          set neighbour $other
        }
      }
      if {$neighbour != ""} {
        $neighbour setLocation [$box xMax] [[$neighbour getBBox] yMin]
        puts "fault: [$neighbour getName] moved against the right side of [$inst getName]"
        lappend expected "FAIL: sides of listed cells" "[$inst getName] right side, 0.000 um to [$neighbour getName]"
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "fault: no padded cell with a right neighbour"
    }
  }

  slvt {
    # Swap two in five logic cells to their SLVT masters
    set swapped 0
    set logic 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
      }
      incr logic
      if {$logic % 5 < 2} {
        set master [[ord::get_db] findMaster ${stem}SL]
        if {$master != "NULL" && [$inst swapMaster $master]} {
          incr swapped
        }
      }
    }
    puts "fault: $swapped of $logic logic cells swapped to SLVT"
    lappend expected "FAIL: SLVT share"
  }

  clock {
    # Put a chain of buffers in front of the clock pin of one core register
    # The chain is long enough to make that register the latest sink, so that the check
    # names it even where the tree already misses a target.
    set flop ""
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [$inst findITerm CLK] != "NULL"} {
        set net [[$inst findITerm CLK] getNet]
        if {$net != "NULL" && [string match clk_leaf_* [$net getName]]} {
          set flop $inst
          break
        }
      }
    }
    if {$flop == ""} {
      error "fault: no register on a leaf net of clk"
    }
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$flop getLocation] x y
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    for {set stage 0} {$stage < 24} {incr stage} {
      set inst [odb::dbInst_create $block $buffer fault_clock_delay_$stage]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block fault_clock_delay_${stage}_out]
      [$inst findITerm Y] connect $net
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
    }
    $clock_pin connect $net
    puts "fault: 24 buffers in front of [$flop getName]/CLK"
    lappend expected "FAIL: clk insertion" "[string map {\\ {}} [$flop getName]]/CLK, limit"
  }

  spares {
    # Take out every cell of the first island
    foreach net [$block getNets] {
      if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match spare_0_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    if {$removed == 0} {
      error "fault: no island 0 in $source"
    }
    puts "fault: $removed cells of island 0 removed"
    lappend expected "FAIL: island 0 at" "lacks $removed cells"

    # Move one spare inverter's input from its tie net to the first register's data net
    set spare [$block findInst spare_1_inverter_0]
    set data ""
    foreach inst [$block getInsts] {
      set pin [$inst findITerm D]
      if {$pin != "NULL" && [$pin getNet] != "NULL" && ![string match spare* [$inst getName]]} {
        set data [$pin getNet]
        break
      }
    }
    if {$spare == "NULL" || $data == ""} {
      error "fault: no spare inverter or register data net in $source"
    }
    $spare setDoNotTouch 0
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect $data
    puts "fault: spare_1_inverter_0/A moved onto [$data getName]"
    lappend expected "FAIL: spare_1_inverter_0/A is on [$data getName]"
  }

  default {
    error "fault: unknown kind $kind, use rules, slvt, clock or spares"
  }
}

write_db $target
set file [open $target.expect w]
puts $file [join $expected \n]
close $file
puts "fault: written to $target, expected lines in $target.expect"
