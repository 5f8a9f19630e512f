# Integration tables

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/rules.tcl

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "[file dirname $results]/views"}]
set layout_def [expr {[info exists ::env(VIEWS_DEF)] ? $::env(VIEWS_DEF) : "$results/final.def"}]
set document $::env(PORT_TABLE_DOC)
set corners {slow typical fast}
set corner_labels {slow SS typical TT fast FF}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc number {value} {
  return [string trimright [string trimright [format %.3f $value] 0] .]
}

# Format a list-table, the first row as its header
proc list_table {rows} {
  set lines [list ".. list-table::" "   :header-rows: 1" ""]
  foreach row $rows {
    set mark "*"
    foreach cell $row {
      lappend lines [string trimright "   $mark - $cell"]
      set mark " "
    }
  }
  return $lines
}

puts "tables: reading $layout_def"
read_views
read_def $layout_def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
if {$die_width <= 0 || $die_height <= 0} {
  error "tables: $layout_def gives no die area"
}

# Collect the port delays, loads and bounds that each mode's constraints give
proc logical_lines {path} {
  set lines {}
  set command ""
  foreach line [split [read_text $path] \n] {
    if {[string index $line 0] == "#"} {
      continue
    }
    append command " " [string trim $line]
    if {[string index $command end] == "\\"} {
      set command [string range $command 0 end-1]
      continue
    }
    lappend lines [string trim $command]
    set command ""
  }
  return $lines
}

proc port_constraints {path} {
  set found [dict create]
  foreach line [logical_lines $path] {
    set ports [lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {set name}]
    if {[regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] .*-(max|min)} $line -> kind value clock side]} {
      foreach port $ports {
        dict set found $port delay $clock $side [number $value]
      }
    } elseif {[regexp {^set_load -pin_load ([0-9.]+)} $line -> value]} {
      foreach port $ports {
        dict set found $port load [number $value]
      }
    } elseif {[regexp {^set_case_analysis (\S+)} $line -> value]} {
      foreach port $ports {
        dict set found $port case $value
      }
    } elseif {[regexp {^set_max_delay .*\] ([0-9.]+)$} $line -> value]} {
      foreach port $ports {
        dict set found $port bound [number $value]
      }
    } elseif {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> clock period]} {
      dict set found $clock period [number $period]
    }
  }
  return $found
}
set func [port_constraints $views/ephraim_tld_func.sdc]
set shift [port_constraints $views/ephraim_tld_shift.sdc]

# Describe one port's timing in one mode, naming the clock where it is not the row's own
proc port_timing {constraints port own} {
  set parts {}
  if {[dict exists $constraints $port period]} {
    lappend parts "period [dict get $constraints $port period]"
  }
  if {[dict exists $constraints $port delay]} {
    set delays [dict get $constraints $port delay]
    dict for {clock sides} $delays {
      set text [dict get $sides max]
      if {[dict size $delays] > 1 || $clock != $own} {
        append text " on $clock"
      }
      if {[dict exists $sides min] && [dict get $sides min] != 0} {
        append text ", min [dict get $sides min]"
      }
      lappend parts $text
    }
  }
  if {[dict exists $constraints $port bound]} {
    lappend parts "asynchronous, [dict get $constraints $port bound] to its synchronizer"
  }
  if {[dict exists $constraints $port case]} {
    lappend parts "held at [dict get $constraints $port case]"
  }
  return [join $parts "; "]
}

proc port_clocks {constraints port} {
  if {[dict exists $constraints $port period]} {
    return $port
  }
  if {[dict exists $constraints $port delay]} {
    return [join [dict keys [dict get $constraints $port delay]] ", "]
  }
  return ""
}

# Place each port on its edge from the routed DEF
set entries {}
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x1 [microns [$box xMin]]
  set y1 [microns [$box yMin]]
  set x2 [microns [$box xMax]]
  set y2 [microns [$box yMax]]
  if {abs($x2 - $die_width) < 0.001} {
    set side east
    set position [expr {($y1 + $y2) / 2.0}]
  } elseif {abs($x1) < 0.001} {
    set side west
    set position [expr {($y1 + $y2) / 2.0}]
  } elseif {abs($y2 - $die_height) < 0.001} {
    set side north
    set position [expr {($x1 + $x2) / 2.0}]
  } elseif {abs($y1) < 0.001} {
    set side south
    set position [expr {($x1 + $x2) / 2.0}]
  } else {
    error "tables: port $name at ($x1 $y1) ($x2 $y2) lies on no edge"
  }
  set base $name
  set bit ""
  regexp {^(\w+)\[(\d+)\]$} $name -> base bit
  set direction [string tolower [$bterm getIoType]]
  set clocks [port_clocks $func $name]
  set signature [list $base $direction $side $layer [expr {$clocks == "" ? "none" : $clocks}] [port_timing $func $name $clocks] \
    [port_timing $shift $name $clocks] [expr {[dict exists $func $name load] ? [dict get $func $name load] : ""}]]
  dict lappend entries $signature [list $bit $position]
}

# Write one row per bus, or per part of a bus whose timing differs
set order {clk rst_n pix_ lamp_ reg_ scan_}
proc rank {signature} {
  global order
  set base [lindex $signature 0]
  foreach prefix $order {
    if {[string match $prefix* $base]} {
      return [format "%d %s" [lsearch $order $prefix] $base]
    }
  }
  return "9 $base"
}
set port_rows [list [list Ports Direction Edge Layer "Position (um)" Clock "Budget, func (ps)" "Budget, shift (ps)" "Load (fF)"]]
foreach signature [lsort -command {apply {{a b} {string compare [rank $a] [rank $b]}}} [dict keys $entries]] {
  lassign $signature base direction side layer clocks func_timing shift_timing load
  set members [dict get $entries $signature]
  set bits [lmap member $members {lindex $member 0}]
  if {[lindex $bits 0] != ""} {
    set bits [lsort -integer $bits]
  }
  set positions [lsort -real [lmap member $members {lindex $member 1}]]
  set axis [expr {$side == "north" || $side == "south" ? "x" : "y"}]
  if {[lindex $bits 0] == ""} {
    set label "``$base``"
  } elseif {[lindex $bits end] - [lindex $bits 0] + 1 == [llength $bits]} {
    set label [expr {[llength $bits] == 1 ? "``$base\[[lindex $bits 0]\]``" : "``$base\[[lindex $bits end]:[lindex $bits 0]\]``"}]
  } else {
    set label "``$base\[[join $bits ,]\]``"
  }
  if {[llength $positions] == 1} {
    set place "$axis [number [lindex $positions 0]]"
  } else {
    set place "$axis [number [lindex $positions 0]] to [number [lindex $positions end]]"
  }
  lappend port_rows [list $label $direction $side $layer $place $clocks $func_timing $shift_timing $load]
}

# Describe the supply straps, which are the block's power pins
set supply_rows [list [list Net Layer Direction Straps "Width (um)" "Pitch (um)" "First centre (um)" "Span (um)"]]
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] < 0} {
    continue
  }
  set layers [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend layers [[$box getTechLayer] getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  foreach layer [lsort -decreasing [dict keys $layers]] {
    set boxes [dict get $layers $layer]
    lassign [lindex $boxes 0] x1 y1 x2 y2
    set vertical [expr {$y2 - $y1 > $x2 - $x1}]
    set centres [lsort -real [lmap box $boxes {expr {$vertical ? ([lindex $box 0] + [lindex $box 2]) / 2.0 : ([lindex $box 1] + [lindex $box 3]) / 2.0}}]]
    set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {number [expr {$b - $a}]}]]
    set width [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]
    set span [expr {$vertical ? "y [number $y1] to [number $y2]" : "x [number $x1] to [number $x2]"}]
    lappend supply_rows [list [$bterm getName] $layer [expr {$vertical ? "vertical" : "horizontal"}] [llength $boxes] \
      [number $width] [join $pitches ", "] "[expr {$vertical ? "x" : "y"}] [number [lindex $centres 0]]" $span]
  }
}

# Give the reserved tracks from the die origin
set track_rows [list [list Layer Direction "Track pitch (um)" "Reserved centre lines (um)" "First three (um)" Count]]
foreach name $reserved_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  set pitch [microns [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]]
  set offset [expr {[microns [$layer getWidth]] / 2.0}]
  set positions [reserved_positions $name]
  set axis [expr {$horizontal ? "y" : "x"}]
  lappend track_rows [list $name [expr {$horizontal ? "horizontal" : "vertical"}] [number $pitch] \
    "$axis = [number $offset] + (${reserved_period}k + [expr {$reserved_period - 1}]) x [number $pitch]" \
    [join [lmap position [lrange $positions 0 2] {number $position}] ", "] [llength $positions]]
}

# Give each corner's clock figures
set clock_rows [list [list Corner "``clk`` insertion (ps)" "``clk`` skew (ps)" "``clk`` mean arrival (ps)" \
  "``reg_clk`` mean arrival (ps)" "``pix_`` registers from the mean (ps)" "``lamp_`` registers (ps)" "``reg_`` registers (ps)"]]
foreach corner $corners {
  set figures [dict create]
  foreach line [split [read_text $views/ephraim_tld_${corner}_clock.txt] \n] {
    if {[regexp {^(\w+) (\S+)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  set row [list [dict get $corner_labels $corner]]
  foreach key {clk_insertion_ps clk_skew_ps clk_mean_ps reg_clk_mean_ps port_offset_pix_ps port_offset_lamp_ps port_offset_reg_ps} {
    lappend row [dict get $figures $key]
  }
  lappend clock_rows $row
}

# List the scan chains
set scan_rows [list [list Chain Input Output Flops Clock]]
foreach line [split [read_text $views/ephraim_tld_scan.txt] \n] {
  if {$line != "" && [string index $line 0] != "#"} {
    lassign $line chain input output length clock
    lappend scan_rows [list $chain "``$input``" "``$output``" $length "``$clock``"]
  }
}

# Replace each generated table of the document
set tables [dict create ports $port_rows supplies $supply_rows tracks $track_rows clocks $clock_rows scan $scan_rows]
set lines [split [string trimright [read_text $document] \n] \n]
dict for {name rows} $tables {
  set begin [lsearch -exact $lines ".. generated table: $name"]
  set end [lsearch -exact $lines ".. end of generated table: $name"]
  if {$begin < 0 || $end < $begin} {
    error "tables: $document has no markers for the $name table"
  }
  set lines [concat [lrange $lines 0 $begin] [list ""] [list_table $rows] [list ""] [lrange $lines $end end]]
  puts "tables: $name, [expr {[llength $rows] - 1}] rows"
}

# Give the die size in the text before the port table
set die_pattern {^The die is [0-9.]+ by [0-9.]+ um}
set die_line [lsearch -regexp $lines $die_pattern]
if {$die_line < 0} {
  error "tables: $document has no line that gives the die size"
}
set die_text "The die is [number $die_width] by [number $die_height] um"
lset lines $die_line [regsub $die_pattern [lindex $lines $die_line] $die_text]
puts "tables: die, [number $die_width] by [number $die_height] um"

set file [open $document w]
puts $file [join $lines \n]
close $file
puts "tables: wrote $document"
