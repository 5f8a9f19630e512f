# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/rules.tcl

set corners {slow typical fast}
set corner_labels {slow SS typical TT fast FF}
set part $::env(VIEWS_PART)
if {[lsearch [concat $corners design func shift] $part] < 0} {
  error "VIEWS_PART is $part, not one of $corners design func shift"
}
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "[file dirname $results]/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : $results}]
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$results/final.odb"}]
set constraints [expr {[info exists ::env(VIEWS_CONSTRAINTS)] ? $::env(VIEWS_CONSTRAINTS) : "[file dirname $flow_dir]/constraints"}]
set trial [expr {[info exists ::env(VIEWS_TRIAL)] && $::env(VIEWS_TRIAL)}]
file mkdir $views $work

# The typical libraries are not in the flow's kit, so each corner's folder can be named
proc library_files {corner} {
  global kit
  set variable VIEWS_[string toupper $corner]_LIBS
  set folder [expr {[info exists ::env($variable)] ? $::env($variable) : "$kit/$corner"}]
  set files [lsort [glob -nocomplain $folder/*.lib $folder/*.lib.gz]]
  if {[llength $files] == 0} {
    error "views: no libraries for the $corner corner in $folder"
  }
  return $files
}

proc write_checked {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  puts "views: wrote $path, [file size $path] bytes"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

puts "views: $part from $database into $views"
read_db $database

# Check that the database is routed, since the views need extracted wires
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {!$routed && !$trial} {
  error "$database has no signal wires"
}

# Write the abstract, the netlist and the scan chains
if {$part == "design"} {
  set lef $views/ephraim_tld.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_checked $lef

  # Open the reserved tracks in the abstract's whole-die obstructions, because the chip
  # routes over the block on them. Each opening is the track's wire with spacing to the
  # wires on the tracks beside it.
  set die [$block getDieArea]
  set die_corner [list [microns [$die xMax]] [microns [$die yMax]]]
  set lines [split [read_text $lef] \n]
  set layer ""
  set opened {}
  set file [open $lef w]
  foreach line $lines {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    set whole_die [expr {[regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> x y] && [list $x $y] == $die_corner}]
    if {[lsearch $reserved_layers $layer] < 0 || !$whole_die} {
      puts $file $line
      continue
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set reach [expr {[microns [$tech_layer getWidth]] / 2.0 + [microns [$tech_layer getSpacing]]}]
    set horizontal [expr {[$tech_layer getDirection] == "HORIZONTAL"}]
    set extent [microns [expr {$horizontal ? [$die yMax] : [$die xMax]}]]
    set length [microns [expr {$horizontal ? [$die xMax] : [$die yMax]}]]
    set start 0.0
    foreach position [concat [reserved_positions $layer] [expr {$extent + $reach}]] {
      set stop [expr {min($position - $reach, $extent)}]
      if {$stop > $start} {
        if {$horizontal} {
          puts $file [format "     RECT  0 %.3f %.3f %.3f ;" $start $length $stop]
        } else {
          puts $file [format "     RECT  %.3f 0 %.3f %.3f ;" $start $stop $length]
        }
      }
      set start [expr {$position + $reach}]
    }
    lappend opened $layer
  }
  close $file
  if {[lsort $opened] != [lsort $reserved_layers]} {
    error "abstract: whole-die obstructions found on {$opened}, expected on {$reserved_layers}"
  }
  puts "views: reserved tracks of $opened left open in the abstract"

  set netlist $views/ephraim_tld.v
  write_verilog $netlist
  write_checked $netlist

  # Trace each scan chain from its input port to its output port
  # A chain passes through buffers and inverters between flops, and every flop's output
  # also has functional loads, so the search keeps only scan inputs and scan output ports.
  proc chain_next {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin == "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  # Follow a clock pin back through buffers and clock gates to its port
  set ::clock_roots [dict create]
  proc clock_root {net} {
    set name [$net getName]
    if {[dict exists $::clock_roots $name]} {
      return [dict get $::clock_roots $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root == ""} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set source [$inst findITerm $input]
        if {$source == "NULL" || [$source getNet] == "NULL"} {
          error "views: clock net $name is driven by [$inst getName] ($master), which has no $input input"
        }
        set root [clock_root [$source getNet]]
      }
    }
    dict set ::clock_roots $name $root
    return $root
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set scan_lines {}
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set length 0
    set clocks {}
    set first ""
    set last ""
    set net [$bterm getNet]
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        error "views: chain $chain after $length flops reaches [llength $next] scan inputs or outputs: $next"
      }
      lassign [lindex $next 0] kind item
      if {$kind == "port"} {
        set end $item
        break
      }
      incr length
      set name [$item getName]
      if {$first == ""} {
        set first $name
      }
      set last $name
      set clock [clock_root [[$item findITerm CLK] getNet]]
      if {[lsearch $clocks $clock] < 0} {
        lappend clocks $clock
      }
      set net [[$item findITerm QN] getNet]
      if {$net == "NULL"} {
        error "views: chain $chain ends at $name, whose output is open"
      }
    }
    incr chained $length
    lappend scan_lines [list $chain [$bterm getName] $end $length [join $clocks ,] $first $last]
  }
  set scan_report $views/ephraim_tld_scan.txt
  set file [open $scan_report w]
  puts $file "# Scan chains of the routed netlist: chain, input, output, flops, clock, first flop, last flop"
  puts $file "# $scan_flops scan flops in the netlist, $chained of them in chains"
  foreach line [lsort -integer -index 0 $scan_lines] {
    puts $file $line
    puts "views: chain [lindex $line 0]: [lindex $line 3] flops from [lindex $line 1] to [lindex $line 2] on [lindex $line 4]"
  }
  close $file
  write_checked $scan_report
}

if {$part != "design"} {
  # Read one corner's libraries, or every corner's for the constraints
  if {[lsearch $corners $part] >= 0} {
    foreach lib [library_files $part] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [library_files $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  source $flow_dir/timing.tcl

  # Time against the tree once it is built
  set ::clock_tree_built [expr {[llength [get_cells -quiet clk_trunk_*]] > 0}]
  puts "views: clock tree [expr {$::clock_tree_built ? "built" : "not built, clocks ideal"}]"
}

# Write the constraints of one mode, from the project's file as it loads on this layout
# The project's files take the port budgets' reference pins from a helper of the sign-off
# command, so the standalone copy is written from the loaded constraints and keeps the
# reasons of the exceptions from the project's comments.
if {$part == "func" || $part == "shift"} {
  foreach corner $corners {
    set spef $views/ephraim_tld_$corner.spef
    if {[file exists $spef]} {
      read_spef -corner $corner $spef
    } elseif {$trial} {
      estimate_parasitics -placement
    } else {
      error "views: $spef is missing, so the $corner corner must be written first"
    }
  }
  set source_sdc $constraints/$part.sdc
  read_sdc $source_sdc
  set written $work/${part}_written.sdc
  write_sdc -digits 3 $written

  # Collect the reason of each exception in the project's file, the comments of its paragraph
  set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing}
  set reasons {}
  set comments {}
  set after_command 0
  foreach line [split [read_text $source_sdc] \n] {
    set line [string trim $line]
    if {$line == ""} {
      set comments {}
      set after_command 0
    } elseif {[string index $line 0] == "#"} {
      if {$after_command} {
        set comments {}
        set after_command 0
      }
      lappend comments [string trimleft $line "# "]
    } else {
      set after_command 1
      set command [lindex [split $line] 0]
      if {[lsearch $exception_commands $command] >= 0} {
        set patterns {}
        foreach {match pattern} [regexp -all -inline {\[get_(?:cells|ports|pins|nets)\s+(\{[^\}]*\}|[^\]\s]+)\]} $line] {
          lappend patterns {*}[string trim $pattern "{}"]
        }
        lappend reasons [list $command [regexp -all -inline {\-(?:setup|hold|rise|fall)\M} $line] $patterns $comments]
      }
    }
  }

  # Find the reason of a written exception by its command, its options and its objects
  proc exception_reason {command text} {
    global reasons
    set names {}
    foreach {match name} [regexp -all -inline {\[get_(?:cells|ports|pins|nets)\s+\{([^\}]*)\}\]} $text] {
      lappend names $name
    }
    set options [regexp -all -inline {\-(?:setup|hold|rise|fall)\M} $text]
    foreach reason $reasons {
      lassign $reason source_command source_options patterns comments
      if {$source_command != $command || [lsort $source_options] != [lsort $options] || $comments == {}} {
        continue
      }
      set matched [expr {[llength $names] > 0}]
      foreach name $names {
        set found 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set found 1
            break
          }
        }
        if {!$found} {
          set matched 0
          break
        }
      }
      if {$matched} {
        return $comments
      }
    }
    error "views: no reason found in the project's constraints for: [string range $text 0 200]"
  }

  # Name the reference pin of each clock's port budgets and its arrival at every corner
  set text [read_text $written]
  set notes [list "Ephraim-TLD, mode $part, written from the project's constraints on the routed layout." \
    "Port budgets count from the mean clock arrival at the block's registers. Each port delay" \
    "refers to the clock pin of the register nearest that mean at every corner."]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set pattern [string map [list CLOCK $clock] {-clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}]
    if {![regexp -- $pattern $text -> pin_name]} {
      if {$::clock_tree_built} {
        error "views: no port delay of $clock refers to a register clock pin"
      }
      continue
    }
    set figures {}
    foreach corner $corners {
      set mean [format %.1f [mean_clock_arrival $clock $corner]]
      with_output_to_variable arrival {report_arrival -scene $corner -digits 1 [get_pins $pin_name]}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
        error "views: no rising $clock edge at $pin_name: $arrival"
      }
      lappend figures "[dict get $corner_labels $corner] [format %.1f [expr {($early + $late) / 2.0}]] ps (mean $mean ps)"
    }
    lappend notes "$clock: $pin_name at [join $figures {, }]."
  }

  # Put each reason above its exception
  set output {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^# libraries:} $line]} {
      continue
    }

    # Drop the library that the driving cells name, which is the slow corner's, as the
    # project's file names none
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    lappend output $line
    if {[regexp {^# Created by write_sdc} $line]} {
      lappend output {*}[lmap note $notes {string cat "# " $note}]
    }
  }
  set lines $output
  set output {}
  set index 0
  set annotated 0
  while {$index < [llength $lines]} {
    set first $index
    set command [lindex $lines $index]
    while {[string index [lindex $lines $index] end] == "\\" && $index + 1 < [llength $lines]} {
      incr index
      append command " " [lindex $lines $index]
    }
    set name [lindex [split [string trim $command]] 0]
    if {[lsearch $exception_commands $name] >= 0} {
      foreach comment [exception_reason $name $command] {
        lappend output "# $comment"
      }
      incr annotated
    }
    lappend output {*}[lrange $lines $first $index]
    incr index
  }
  set sdc $views/ephraim_tld_$part.sdc
  write_text $sdc "[join $output \n]\n"
  write_checked $sdc
  puts "views: $annotated exceptions of $source_sdc written with their reasons"
  report_worst_slack -max
  report_worst_slack -min
}

if {[lsearch $corners $part] >= 0} {
  # Read the functional constraints, for a model from a copy without the input drivers.
  # The model would otherwise count the clock port's driving cell into every arc, and the
  # top adds its own drivers.
  set model_sdc $work/model_$part.sdc
  set target_sdc [open $model_sdc w]
  foreach line [split [read_text $::env(FLOW_SDC)] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $target_sdc $line
    }
  }
  close $target_sdc

  # Extract the routed wires with the platform's rules. They hold one process corner,
  # so the files of every corner carry the same resistance and capacitance.
  set spef $views/ephraim_tld_$part.spef
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    write_checked $spef
    read_spef $spef
  } else {
    puts "views: trial on an unrouted database, placement estimates and no SPEF"
    estimate_parasitics -placement
  }

  # Leave scan enable free, so that the model also holds the shift paths
  set ::scan_enable_free 1
  read_sdc $model_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Measure the clocks as the clock report does, at this corner alone
  # Insertion is the latest late arrival over register and macro clock pins, skew the spread
  # of late arrivals, and the mean takes registers only, midway between early and late.
  set macro_masters {}
  set macro_instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_instances [$inst getName]
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set figures [dict create corner $part]
  set instance_clock [dict create]
  foreach clock {clk reg_clk} {
    set pins [all_registers -clock $clock -clock_pins]
    set names [lmap pin $pins {get_full_name $pin}]
    foreach name $macro_instances {
      foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] == "input" && [get_property $pin is_clock]
            && [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0
            && [lsearch -exact $names [get_full_name $pin]] < 0} {
          lappend pins $pin
        }
      }
    }
    if {[llength $pins] == 0} {
      error "views: no register clock pins on $clock"
    }
    set latest {}
    set earliest {}
    set total 0.0
    set registers 0
    set macros 0
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set name [get_full_name $pin]
      set instance [get_full_name [$pin instance]]
      set macro [expr {[lsearch -exact $macro_masters [get_property [$pin instance] ref_name]] >= 0}]
      if {$latest == {} || $late > [lindex $latest 1]} {
        set latest [list $name $late]
      }
      if {$earliest == {} || $late < [lindex $earliest 1]} {
        set earliest [list $name $late]
      }
      if {$macro} {
        incr macros
      } else {
        set total [expr {$total + ($early + $late) / 2.0}]
        incr registers
        dict set instance_clock $instance [list $clock [expr {($early + $late) / 2.0}]]
      }
    }
    set mean [expr {$total / $registers}]
    dict set figures ${clock}_sinks [llength $pins]
    dict set figures ${clock}_macro_sinks $macros
    dict set figures ${clock}_insertion_ps [format %.1f [lindex $latest 1]]
    dict set figures ${clock}_insertion_pin [lindex $latest 0]
    dict set figures ${clock}_earliest_ps [format %.1f [lindex $earliest 1]]
    dict set figures ${clock}_earliest_pin [lindex $earliest 0]
    dict set figures ${clock}_skew_ps [format %.1f [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
    dict set figures ${clock}_mean_ps [format %.1f $mean]
    dict set means $clock $mean
  }

  # Compare the registers behind the pixel, lamp and register ports with their clock's mean
  set port_flops [dict create]
  foreach port [get_ports {pix_* lamp_* reg_*}] {
    set name [get_full_name $port]
    if {[lsearch {reg_clk reg_rst_n} $name] >= 0} {
      continue
    }
    if {[get_property $port direction] == "input"} {
      set reached [get_fanout -from $port -endpoints_only]
    } else {
      set reached [get_fanin -to $port -startpoints_only]
    }
    foreach pin $reached {
      if {![get_property $pin is_port]} {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $instance_clock $instance]} {
          dict set port_flops $instance [lindex [split $name _] 0]
        }
      }
    }
  }
  if {[dict size $port_flops] == 0} {
    error "views: no registers found behind the pixel, lamp and register ports"
  }
  dict set figures port_registers [dict size $port_flops]
  foreach group {pix lamp reg} {
    set worst {}
    dict for {instance port_group} $port_flops {
      if {$port_group != $group} {
        continue
      }
      lassign [dict get $instance_clock $instance] clock arrival
      set offset [expr {$arrival - [dict get $means $clock]}]
      if {$worst == {} || abs($offset) > abs([lindex $worst 1])} {
        set worst [list $instance $offset]
      }
    }
    dict set figures port_offset_${group}_ps [format %+.1f [lindex $worst 1]]
    dict set figures port_offset_${group}_register [lindex $worst 0]
  }
  set clock_report $views/ephraim_tld_${part}_clock.txt
  set file [open $clock_report w]
  puts $file "# Clock figures of the routed block at [dict get $corner_labels $part], in ps, from the views' own extraction"
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
  write_checked $clock_report

  # Write the timing model of this corner
  set model $views/ephraim_tld_$part.lib
  write_timing_model -library_name ephraim_tld_$part $model
  write_checked $model

  # Name the corner in the model's header, and mark what rests on the memories' typical views
  set text [read_text $model]
  foreach quantity {process voltage temperature} {
    if {![regexp "\n\\s*nom_$quantity : (\[-0-9.\]+);" $text -> value]} {
      error "views: $model gives no nom_$quantity"
    }
    set nominal($quantity) $value
  }
  set label [dict get $corner_labels $part]
  set conditions [string map {. P} [format "PVT_%sV_%sC" [expr {$nominal(voltage) + 0}] [expr {round($nominal(temperature))}]]]
  set comment [join [list "Ephraim-TLD routed block at $label ($nominal(voltage) V, [expr {round($nominal(temperature))}] C)." \
    "Arcs count from the clk and reg_clk pins. The block's port budgets count from the mean clock arrival at its" \
    "registers, [dict get $figures clk_mean_ps] ps for clk and [dict get $figures reg_clk_mean_ps] ps for reg_clk at this corner." \
    "Timing through the SRAM macros rests on their typical-only views, derated by 10%, so it is an estimate." \
    "Scan enable is left free, so the shift arcs are included."]]
  set header [join [list \
    "  operating_conditions ($conditions) \{" \
    "    process : $nominal(process);" \
    "    voltage : $nominal(voltage);" \
    "    temperature : $nominal(temperature);" \
    "  \}" \
    "  default_operating_conditions : $conditions;"] \n]
  if {![regsub {\n(\s*)comment : "[^"\n]*";} $text "\n\\1comment : \"[string map {& \\& \\ \\\\} $comment]\";" text]} {
    error "views: $model has no comment attribute to fill"
  }
  if {![regsub {(\n\s*nom_voltage : [-0-9.]+;)} $text "\\1\n[string map {& \\& \\ \\\\} $header]" text]} {
    error "views: $model has no nom_voltage line"
  }
  write_text $model $text
  puts "views: $model marked as $label, operating conditions $conditions"
}
