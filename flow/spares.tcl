# Spare cells

# Island content: kind, master and count
# The mix can build a small next-state or compare change: inverters and buffers for polarity
# and fan-out, NAND, NOR and the AND-OR and OR-AND cells for enables and muxes, XOR and XNOR
# for compares, and two plain flip-flops for a new state bit.
set spare_island {
  inverter INVx2_ASAP7_75t_L    2
  nand     NAND2x1_ASAP7_75t_L  2
  nor      NOR2x1_ASAP7_75t_L   1
  xor      XOR2x1_ASAP7_75t_L   1
  xnor     XNOR2x1_ASAP7_75t_L  1
  andor    AO22x1_ASAP7_75t_L   1
  orand    OA21x2_ASAP7_75t_L   1
  buffer   BUFx2_ASAP7_75t_L    1
  flop     DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie_master TIELOx1_ASAP7_75t_L

# Tie cell of each kind, so that no tie drives more than twelve inputs
set spare_tie_of {inverter 0 nand 0 nor 0 xor 1 xnor 1 andor 1 orand 1 buffer 1 flop 2}

# One island for every 256 registers, and none in a grid square with fewer than four, whose
# registers the islands of the next squares serve
set spare_registers_per_island 256
set spare_least_registers 4

# Islands must lie within this distance of their centre once legalized
set spare_reach_um 12.0

proc spare_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# List the register instances of the design, spares left out
proc design_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE" || [string match spare* [$inst getName]]} {
      continue
    }
    if {[string match ICG* [$master getName]] || [$master findMTerm CLK] == "NULL"} {
      continue
    }
    lappend registers $inst
  }
  return $registers
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
              [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place of every island, from the register density
# The pitch gives each grid square the register count of one island on average, and each
# island stands at the centre of its square's registers, so the islands follow the logic into
# the channels and the port strip.
proc spare_island_sites {} {
  global spare_registers_per_island spare_least_registers
  set block [ord::get_db_block]

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [spare_microns [$box dx]] * [spare_microns [$box dy]]}]
  }
  set registers [design_registers]
  set count [llength $registers]
  if {$count == 0} {
    error "spares: the design has no registers"
  }
  set pitch [expr {sqrt($row_area * $spare_registers_per_island / $count)}]

  set core [$block getCoreArea]
  set x0 [spare_microns [$core xMin]]
  set y0 [spare_microns [$core yMin]]
  set squares [dict create]
  foreach inst $registers {
    lassign [instance_centre $inst] x y
    set key [list [expr {int(($x - $x0) / $pitch)}] [expr {int(($y - $y0) / $pitch)}]]
    dict lappend squares $key [list $x $y]
  }

  set sites {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    set points [dict get $squares $key]
    if {[llength $points] < $spare_least_registers} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend sites [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  puts [format "spares: %d registers on %.0f um2 of rows, pitch %.2f um, %d islands" \
          $count $row_area $pitch [llength $sites]]
  return [list $pitch $sites]
}

# Names of the cells of one island, as {name master kind}
proc spare_island_cells {island} {
  global spare_island spare_tie_master spare_tie_of
  set cells {}
  foreach {kind master count} $spare_island {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${island}_${kind}_$index $master $kind]
    }
  }
  foreach tie [lsort -unique [dict values $spare_tie_of]] {
    lappend cells [list spare_${island}_tie_$tie $spare_tie_master tie]
  }
  return $cells
}

proc spare_signal_terms {master} {
  set terms {}
  foreach term [$master getMTerms] {
    if {[lsearch {POWER GROUND} [$term getSigType]] < 0} {
      lappend terms $term
    }
  }
  return $terms
}

# Add every island at its site, inputs on tie cells and outputs open
# The cells and tie nets are marked dont_touch, so that no repair buffers the ties.
proc add_spare_islands {} {
  global spare_tie_of
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [spare_island_sites] pitch sites
  set added 0
  set island 0
  foreach site $sites {
    lassign $site x y

    # Make the tie nets and their drivers
    set tie_nets [dict create]
    foreach tie [lsort -unique [dict values $spare_tie_of]] {
      set net [odb::dbNet_create $block spare_${island}_low_$tie]
      dict set tie_nets $tie $net
    }

    # Make the cells and tie every input
    set island_cells {}
    foreach cell [spare_island_cells $island] {
      lassign $cell name master_name kind
      set master [[ord::get_db] findMaster $master_name]
      if {$master == "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $dbu) - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      foreach term [spare_signal_terms $master] {
        set iterm [$inst findITerm [$term getName]]
        if {$kind == "tie"} {
          set tie [lindex [split $name _] end]
          $iterm connect [dict get $tie_nets $tie]
        } elseif {[$term getIoType] == "INPUT"} {
          $iterm connect [dict get $tie_nets [dict get $spare_tie_of $kind]]
        }
      }
      lappend island_cells $inst
      incr added
    }
    foreach inst $island_cells {
      $inst setDoNotTouch 1
    }
    foreach net [dict values $tie_nets] {
      $net setDoNotTouch 1
    }
    incr island
  }
  puts "spares: added $added cells in $island islands"
  return $added
}
