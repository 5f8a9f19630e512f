# Hand-off view check

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/rules.tcl

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "[file dirname $results]/views"}]
set layout_def [expr {[info exists ::env(VIEWS_DEF)] ? $::env(VIEWS_DEF) : "$results/final.def"}]
set constraints [expr {[info exists ::env(VIEWS_CONSTRAINTS)] ? $::env(VIEWS_CONSTRAINTS) : "[file dirname $flow_dir]/constraints"}]
set check_mode [expr {[info exists ::env(VIEWS_CHECK)] ? $::env(VIEWS_CHECK) : "func"}]
set spef_required [expr {![info exists ::env(VIEWS_TRIAL)] || !$::env(VIEWS_TRIAL)}]
set corners {slow typical fast}
set corner_conditions {slow {SS 0.63 100} typical {TT 0.7 25} fast {FF 0.77 0}}
set modes {func shift}
set failures 0
if {[lsearch $modes $check_mode] < 0} {
  error "views: VIEWS_CHECK is $check_mode, not one of $modes"
}

proc check {passed message} {
  global failures
  if {$passed} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Check that every view is there and not empty
set files {ephraim_tld.gds ephraim_tld.lef ephraim_tld.v ephraim_tld_scan.txt}
foreach corner $corners {
  lappend files ephraim_tld_$corner.lib ephraim_tld_${corner}_clock.txt
  if {$spef_required} {
    lappend files ephraim_tld_$corner.spef
  }
}
foreach mode $modes {
  lappend files ephraim_tld_$mode.sdc
}
foreach name $files {
  set path $views/$name
  check [expr {[file exists $path] && [file size $path] > 0}] "$path is there and not empty"
}
if {$failures} {
  error "views: $failures files missing or empty"
}

# Link the netlist against the kit's slow views
puts "views: reading $views/ephraim_tld.v"
read_views
read_timing_views slow
read_verilog $views/ephraim_tld.v
link_design ephraim_tld
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set input_ports {}
set output_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] == "INPUT"} {
    lappend input_ports [$bterm getName]
  } else {
    lappend output_ports [$bterm getName]
  }
}
set instances [llength [$block getInsts]]
check [expr {$instances > 0}] "netlist links with $instances instances and [llength $ports] ports"

# Read the constraints of one mode with no helper loaded, as a chip team would
proc check_loaded_constraints {mode} {
  global views constraints
  set sdc $views/ephraim_tld_$mode.sdc
  check [expr {[info procs at_mean_arrival] == "" && [info procs mean_clock_arrival] == ""}] \
    "no helper of the sign-off command is loaded before $sdc is read"
  puts "views: reading $sdc"
  set status [catch {read_sdc $sdc} message]
  check [expr {$status == 0}] "$sdc reads on the netlist alone[expr {$status ? ": $message" : ""}]"
  if {$status} {
    return
  }
  set expected {}
  foreach {match name period} [regexp -all -inline {create_clock -name (\S+) -period ([0-9.]+)} [read_text $constraints/$mode.sdc]] {
    lappend expected [list $name [format %.3f $period]]
  }
  set loaded [lmap clock [all_clocks] {list [get_name $clock] [format %.3f [get_property $clock period]]}]
  check [expr {[llength $expected] > 0 && [lsort $loaded] == [lsort $expected]}] \
    "$mode constraints define clocks {[lsort $loaded]}, the project's {[lsort $expected]}"
}

# Check the shift constraints in a session of their own, since a session holds one set
if {$check_mode == "shift"} {
  check_loaded_constraints shift
} else {

  # Find every macro of the netlist by its master
  set macro_counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict incr macro_counts [[$inst getMaster] getName]
    }
  }
  set macro_total [tcl::mathop::+ {*}[dict values $macro_counts]]
  check [expr {$macro_total > 0}] "netlist holds $macro_total macros of [dict size $macro_counts] masters"

  # Find the macros in the GDS, each as a cell of its own name placed once per instance
  # The scan looks for the cell-name and reference records of each master, so it needs no
  # layout reader. A name record is its length, its type, the ASCII type and the name padded
  # to an even length.
  proc gds_name_record {type name} {
    if {[string length $name] % 2} {
      append name \0
    }
    return [binary format Scc [expr {[string length $name] + 4}] $type 6]$name
  }
  set gds $views/ephraim_tld.gds
  set patterns [dict create top [gds_name_record 6 ephraim_tld]]
  dict for {master count} $macro_counts {
    dict set patterns "cell $master" [gds_name_record 6 $master]
    dict set patterns "reference $master" [gds_name_record 0x12 $master]
  }
  set end_record [binary format Scc 4 7 0]
  set keep 4
  foreach pattern [dict values $patterns] {
    set keep [expr {max($keep, [string length $pattern] + 4)}]
  }
  set found [dict create]
  set empty [dict create]
  puts "views: scanning $gds"
  set file [open $gds rb]
  set buffer ""
  while 1 {
    set chunk [read $file 16777216]
    set last [eof $file]
    append buffer $chunk
    set limit [expr {$last ? [string length $buffer] : [string length $buffer] - $keep}]
    dict for {key pattern} $patterns {
      set index [string first $pattern $buffer]
      while {$index >= 0 && $index < $limit} {
        dict incr found $key
        if {[string match "cell *" $key]} {
          set next [string range $buffer [expr {$index + [string length $pattern]}] [expr {$index + [string length $pattern] + 3}]]
          dict set empty $key [expr {$next == $end_record}]
        }
        set index [string first $pattern $buffer [expr {$index + 1}]]
      }
    }
    if {$last} {
      break
    }
    set buffer [string range $buffer $limit end]
  }
  close $file
  proc found_count {key} {
    global found
    return [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
  }
  check [expr {[found_count top] == 1}] "GDS defines the top cell ephraim_tld once"
  set placed 0
  dict for {master count} $macro_counts {
    set cells [found_count "cell $master"]
    set references [found_count "reference $master"]
    incr placed $references
    if {$cells == 0} {
      set layout "no structure, as the kit ships no layout for it"
    } elseif {[dict get $empty "cell $master"]} {
      set layout "an empty structure, as the kit ships no layout for it"
    } else {
      set layout "a structure with shapes"
    }
    check [expr {$cells <= 1 && $references == $count}] \
      "GDS places cell $master by its name $references times, $count in the netlist, and defines $layout"
  }
  check [expr {$placed == $macro_total}] "GDS places $placed macro instances, $macro_total in the netlist"

  # Read the pins and the die of the routed DEF
  set def_pins [dict create]
  set die {}
  set def [open $layout_def]
  set in_pins 0
  set shapes {}
  while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set die [list [expr {$x1 / double($def_units)}] [expr {$y1 / double($def_units)}] \
        [expr {$x2 / double($def_units)}] [expr {$y2 / double($def_units)}]]
      continue
    }
    if {[regexp {^PINS \d+} $line]} {
      set in_pins 1
      continue
    }
    if {!$in_pins} {
      continue
    }
    if {[regexp {^END PINS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
      set shapes {}
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    }
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient != "N"} {
        error "views: DEF pin $pin has orientation $orient, which this check does not turn"
      }
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        dict lappend def_pins $pin [list $layer [expr {($x + $x1) / double($def_units)}] [expr {($y + $y1) / double($def_units)}] \
          [expr {($x + $x2) / double($def_units)}] [expr {($y + $y2) / double($def_units)}]]
      }
      set shapes {}
    }
  }
  close $def
  if {$die == {} || [dict size $def_pins] == 0} {
    error "views: no die or no pins found in $layout_def"
  }
  lassign $die die_left die_bottom die_right die_top

  # Hold the abstract to the netlist's ports, the DEF's pins and the die
  puts "views: reading $views/ephraim_tld.lef"
  read_lef $views/ephraim_tld.lef
  set master [[ord::get_db] findMaster ephraim_tld]
  check [expr {$master != "NULL"}] "abstract holds macro ephraim_tld"
  if {$master != "NULL"} {
    set units [[$master getLib] getDbUnitsPerMicron]
    proc um {value} {
      global units
      return [expr {$value / double($units)}]
    }
    proc near {a b} {
      return [expr {abs($a - $b) < 0.0005}]
    }
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    check [expr {[near $width [expr {$die_right - $die_left}]] && [near $height [expr {$die_top - $die_bottom}]]}] \
      "abstract size $width x $height um, die of $layout_def [expr {$die_right - $die_left}] x [expr {$die_top - $die_bottom}] um"

    # Compare each pin with the DEF and hold it to its edge
    set pins {}
    set supplies {}
    set misplaced {}
    set off_edge {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set geometry {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend geometry [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
      if {[lsearch {POWER GROUND} [$mterm getSigType]] >= 0} {
        dict set supplies $name [list [$mterm getSigType] $geometry]
        continue
      }
      lappend pins $name
      set reference [expr {[dict exists $def_pins $name] ? [dict get $def_pins $name] : {}}]
      set same [expr {[llength $geometry] == [llength $reference]}]
      foreach shape [lsort $geometry] other [lsort $reference] {
        if {!$same} {
          break
        }
        foreach a [lrange $shape 1 end] b [lrange $other 1 end] {
          if {![near $a $b]} {
            set same 0
          }
        }
        if {[lindex $shape 0] != [lindex $other 0]} {
          set same 0
        }
      }
      if {!$same} {
        lappend misplaced $name
      }
      switch -glob $name {
        pix_*  { lassign {east M4} edge expected_layer }
        lamp_* { lassign {north M5} edge expected_layer }
        reg_*  { lassign {north M5} edge expected_layer }
        scan_* { lassign {west M4} edge expected_layer }
        default { lassign {"" ""} edge expected_layer }
      }
      foreach shape $geometry {
        lassign $shape layer x1 y1 x2 y2
        if {$expected_layer != "" && $layer != $expected_layer} {
          lappend off_edge "$name ($layer)"
        }
        set on_edge [switch $edge {
          east  {near $x2 $width}
          north {near $y2 $height}
          west  {near $x1 0}
          default {expr {[near $x1 0] || [near $y1 0] || [near $x2 $width] || [near $y2 $height]}}
        }]
        if {!$on_edge} {
          lappend off_edge "$name ($edge)"
        }
      }
    }
    set pins [lsort $pins]
    check [expr {$pins == $ports}] "abstract has [llength $pins] signal pins, the netlist's [llength $ports] ports"
    check [expr {[llength $misplaced] == 0}] \
      "abstract pins match the routed DEF in layer and shape, [llength $misplaced] differ [lrange $misplaced 0 4]"
    check [expr {[llength $off_edge] == 0}] \
      "pix_ pins on the east edge and scan_ on the west on M4, lamp_ and reg_ on the north on M5, the rest on an edge, [llength $off_edge] off [lrange $off_edge 0 4]"
    puts "views: clk pin [dict get $def_pins clk], rst_n pin [dict get $def_pins rst_n]"

    # Hold the supply pins to M8 and M9 and to the DEF's straps
    set kinds [lsort [lmap {name value} $supplies {lindex $value 0}]]
    check [expr {$kinds == {GROUND POWER}}] "abstract has power and ground pins [dict keys $supplies]"
    foreach {name value} $supplies {
      set geometry [lindex $value 1]
      set layers [lsort -unique [lmap shape $geometry {lindex $shape 0}]]
      set reference [expr {[dict exists $def_pins $name] ? [dict get $def_pins $name] : {}}]
      set counts {}
      foreach layer $layers {
        lappend counts "[llength [lsearch -all -index 0 $geometry $layer]] on $layer"
      }
      check [expr {$layers == {M8 M9} && [llength $geometry] == [llength $reference]}] \
        "supply pin $name has [join $counts {, }], the DEF's [llength $reference] shapes, on M8 and M9 only"
    }

    # Check the obstructions over M1 to M7, whole over M1 to M5
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach name {M1 M2 M3 M4 M5} {
      set whole 0
      if {[dict exists $obstructions $name]} {
        foreach rect [dict get $obstructions $name] {
          lassign $rect x1 y1 x2 y2
          if {[near $x1 0] && [near $y1 0] && [near $x2 $width] && [near $y2 $height]} {
            set whole 1
          }
        }
      }
      check $whole "abstract obstructs $name over the whole block"
    }

    # Check the reserved tracks on M6 and M7: open with a wire's spacing on each side, while
    # every other track stays obstructed along the whole block
    foreach name $reserved_layers {
      set layer [[ord::get_db_tech] findLayer $name]
      set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
      set wire [microns [$layer getWidth]]
      set reach [expr {$wire / 2.0 + [microns [$layer getSpacing]]}]
      set pitch [microns [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]]
      set extent [expr {$horizontal ? $height : $width}]
      set length [expr {$horizontal ? $width : $height}]
      set spans {}
      set short 0
      if {[dict exists $obstructions $name]} {
        foreach rect [dict get $obstructions $name] {
          lassign $rect x1 y1 x2 y2
          lappend spans [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}]
          set along [expr {$horizontal ? [list $x1 $x2] : [list $y1 $y2]}]
          if {![near [lindex $along 0] 0] || ![near [lindex $along 1] $length]} {
            incr short
          }
        }
      }
      set spans [lsort -real -index 0 $spans]
      set reserved 0
      set blocked 0
      set regular 0
      set uncovered 0
      set first 0
      for {set index 0} {$wire / 2.0 + $index * $pitch < $extent} {incr index} {
        set centre [expr {$wire / 2.0 + $index * $pitch}]
        while {$first < [llength $spans] && [lindex $spans $first 1] < $centre - $reach} {
          incr first
        }
        set touching 0
        set covered 0
        for {set next $first} {$next < [llength $spans] && [lindex $spans $next 0] < $centre + $reach} {incr next} {
          lassign [lindex $spans $next] low high
          if {$low < $centre + $reach - 0.0005 && $high > $centre - $reach + 0.0005} {
            set touching 1
          }
          if {$low <= $centre - $wire / 2.0 + 0.0005 && $high >= $centre + $wire / 2.0 - 0.0005} {
            set covered 1
          }
        }
        if {$index % $reserved_period == $reserved_period - 1} {
          incr reserved
          incr blocked $touching
        } else {
          incr regular
          incr uncovered [expr {!$covered}]
        }
      }
      check [expr {$reserved > 0 && $blocked == 0}] \
        "abstract leaves $name open on [expr {$reserved - $blocked}] of $reserved reserved tracks, with [format %.3f $reach] um each side of the centre line"
      check [expr {$regular > 0 && $uncovered == 0 && $short == 0}] \
        "abstract obstructs $name on [expr {$regular - $uncovered}] of $regular other tracks, [llength $spans] obstructions along the whole block"
    }
  }

  # Hold each timing model to the netlist's ports and to its corner
  set tree_paths {}
  set output_delays {}
  foreach corner $corners {
    set model $views/ephraim_tld_$corner.lib
    lassign [dict get $corner_conditions $corner] label voltage temperature
    set text [read_text $model]
    set named [regexp "library \\(ephraim_tld_$corner\\)" $text]
    set nominal [expr {[regexp {\n\s*nom_voltage : ([-0-9.]+);} $text -> nom_voltage]
      && [regexp {\n\s*nom_temperature : ([-0-9.]+);} $text -> nom_temperature]
      && abs($nom_voltage - $voltage) < 1e-6 && abs($nom_temperature - $temperature) < 1e-6}]
    set conditions [expr {[regexp {\n\s*operating_conditions \((\S+)\) \{[^\}]*voltage : ([-0-9.]+);[^\}]*temperature : ([-0-9.]+);} $text -> condition_name condition_voltage condition_temperature]
      && abs($condition_voltage - $voltage) < 1e-6 && abs($condition_temperature - $temperature) < 1e-6
      && [regexp "default_operating_conditions : $condition_name;" $text]}]
    check [expr {$named && $nominal && $conditions}] \
      "ephraim_tld_$corner.lib gives its corner: library ephraim_tld_$corner, nominal and operating conditions $label $voltage V $temperature C"
    set comment ""
    regexp {\n\s*comment : "([^"]*)";} $text -> comment
    check [expr {[string match "*at $label *" $comment] && [string match "*SRAM*estimate*" $comment]}] \
      "ephraim_tld_$corner.lib names $label in its comment and marks the SRAM timing as an estimate"

    # Take the latest clock tree path and the clock-to-output of lamp_valid, to compare corners
    foreach {pin kind store} {clk max_clock_tree_path tree_paths lamp_valid rising_edge output_delays} {
      set value ""
      set start [string first "pin(\"$pin\")" $text]
      if {$start >= 0} {
        set start [string first "timing_type : $kind;" $text $start]
      }
      if {$start >= 0} {
        regexp -start $start {values\("([-0-9.]+)} $text -> value
      }
      if {$value == ""} {
        check 0 "ephraim_tld_$corner.lib has a $kind arc on $pin"
        set value 0
      }
      dict set $store $corner $value
    }

    puts "views: reading $model"
    read_liberty $model
    set cell [get_lib_cells -quiet ephraim_tld_$corner/ephraim_tld]
    check [expr {[llength $cell] == 1}] "$model holds cell ephraim_tld"
    if {[llength $cell] == 1} {
      set pins [lsort [lmap pin [get_lib_pins ephraim_tld_$corner/ephraim_tld/*] {get_name $pin}]]
      check [expr {$pins == $ports}] "$corner model has [llength $pins] pins, the netlist's [llength $ports] ports"
    }
  }

  # Each corner comes from a session of its own, so the slower corner must be slower by a
  # clear step. Several corners in one session gave the fast view the slow delays.
  foreach {store what} {tree_paths "clk insertion" output_delays "lamp_valid clock-to-output"} {
    set values [lmap corner $corners {dict get [set $store] $corner}]
    lassign $values slow typical fast
    check [expr {$slow > 1.05 * $typical && $typical > 1.05 * $fast}] \
      "models' $what falls from corner to corner: [join [lmap corner $corners value $values {string cat $corner " " $value}] {, }] ps"
  }

  # Read each corner's clock figures
  set insertions {}
  foreach corner $corners {
    set report $views/ephraim_tld_${corner}_clock.txt
    set figures [dict create]
    foreach line [split [read_text $report] \n] {
      if {[regexp {^(\w+) (\S+)$} $line -> key value]} {
        dict set figures $key $value
      }
    }
    set complete 1
    foreach key {corner clk_insertion_ps clk_skew_ps clk_mean_ps reg_clk_mean_ps port_offset_pix_ps port_offset_lamp_ps port_offset_reg_ps} {
      if {![dict exists $figures $key]} {
        set complete 0
      }
    }
    check [expr {$complete && [dict get $figures corner] == $corner}] "$report holds the $corner clock figures"
    lappend insertions [expr {$complete ? [dict get $figures clk_insertion_ps] : 0}]
  }
  lassign $insertions slow typical fast
  check [expr {$slow > $typical && $typical > $fast}] "clock insertion falls from corner to corner: [join $insertions {, }] ps"

  # Hold the scan report to the netlist
  set scan_flops 0
  set open_inputs 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      set input [$inst findITerm SI]
      if {$input == "NULL" || [$input getNet] == "NULL"} {
        incr open_inputs
      }
    }
  }
  check [expr {$scan_flops > 0 && $open_inputs == 0}] "netlist has $scan_flops scan flops, $open_inputs with an open scan input"
  set chains {}
  foreach line [split [read_text $views/ephraim_tld_scan.txt] \n] {
    if {$line != "" && [string index $line 0] != "#"} {
      lappend chains $line
    }
  }
  set chained 0
  set wrong {}
  foreach chain $chains {
    lassign $chain number input output length clock
    incr chained $length
    set expected [expr {$number == 0 ? "reg_clk" : "clk"}]
    if {$input != "scan_in\[$number\]" || $output != "scan_out\[$number\]" || $clock != $expected || $length < 1} {
      lappend wrong $number
    }
  }
  check [expr {[llength $chains] == 16 && [llength $wrong] == 0}] \
    "scan report has [llength $chains] chains, each from scan_in to scan_out of its number on one clock, chain 0 on reg_clk; [llength $wrong] wrong [lrange $wrong 0 4]"
  check [expr {$chained == $scan_flops}] "scan chains hold $chained flops, the netlist's $scan_flops"

  # Read each corner's parasitics
  set net_counts {}
  foreach corner $corners {
    set spef $views/ephraim_tld_$corner.spef
    if {$spef_required} {
      puts "views: reading $spef"
      set status [catch {read_spef $spef} message]
      set count [expr {[catch {exec grep -c {^\*D_NET} $spef} result] ? 0 : $result}]
      lappend net_counts $count
      check [expr {$status == 0 && $count > 0}] "$spef reads, $count nets[expr {$status ? ": $message" : ""}]"
    } else {
      puts "views: trial, $spef not checked"
    }
  }
  if {$spef_required} {
    check [expr {[llength [lsort -unique $net_counts]] == 1}] "every corner's SPEF holds the same nets"
  }

  # Check that each mode's constraints stand alone: no sourced file or helper, numbers
  # against named clocks, and a reason above each exception
  set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing}
  foreach sdc [lsort [glob $views/*.sdc]] {
    set text [read_text $sdc]
    set sources [regexp -all -line {^\s*source\s} $text]
    regsub -all -line {^\s*#.*$} $text {} stripped
    regsub -all {\{[^\{\}]*\}} $stripped {} stripped
    set substitutions [regexp -all {\$|\{\*\}|\[expr|at_mean_arrival|mean_clock_arrival|^\s*set\s|\n\s*set\s} $stripped]
    check [expr {$sources == 0 && $substitutions == 0}] \
      "[file tail $sdc] sources no file ($sources lines) and needs no Tcl variable or helper ($substitutions uses)"
  }
  foreach mode $modes {
    set sdc $views/ephraim_tld_$mode.sdc
    set lines [split [read_text $sdc] \n]
    set clocks [lmap {match name} [regexp -all -inline {create_clock -name (\S+)} [join $lines \n]] {set name}]
    set delayed {}
    set bad_delays 0
    set excepted {}
    set unexplained 0
    set exceptions 0
    set index 0
    while {$index < [llength $lines]} {
      set previous [expr {$index > 0 ? [lindex $lines [expr {$index - 1}]] : ""}]
      set line [lindex $lines $index]
      while {[string index [lindex $lines $index] end] == "\\" && $index + 1 < [llength $lines]} {
        incr index
        append line " " [lindex $lines $index]
      }
      incr index
      set command [lindex [split $line] 0]
      if {$command == "set_input_delay" || $command == "set_output_delay"} {
        if {[regexp {^set_\w+_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> value clock port]
            && [lsearch $clocks $clock] >= 0} {
          lappend delayed $port
        } else {
          incr bad_delays
        }
      }
      if {[lsearch $exception_commands $command] >= 0} {
        incr exceptions
        if {![regexp {^# [A-Za-z]} $previous] || [regexp {^# (Created by|generated-by)} $previous]} {
          incr unexplained
        }
        if {$command == "set_case_analysis" || [string match "*-from*" $line]} {
          set objects $line
        if {$command != "set_case_analysis"} {
          set start [string first "-from" $line]
          set stop [string first " -to " $line $start]
          set objects [string range $line $start [expr {$stop < 0 ? "end" : $stop}]]
        }
          foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $objects] {
            lappend excepted $port
          }
        }
      }
    }
    set missing {}
    foreach port $ports {
      if {[lsearch -exact $clocks $port] >= 0 || [lsearch -exact $delayed $port] >= 0} {
        continue
      }
      if {[lsearch -exact $input_ports $port] >= 0 && [lsearch -exact $excepted $port] >= 0} {
        continue
      }
      lappend missing $port
    }
    check [expr {[llength $delayed] > 0 && $bad_delays == 0}] \
      "ephraim_tld_$mode.sdc gives [llength $delayed] port delays as numbers against its clocks {$clocks}, $bad_delays otherwise"
    check [expr {[llength $missing] == 0}] \
      "ephraim_tld_$mode.sdc constrains every port, [llength $missing] without a delay, case or bound [lrange $missing 0 4]"
    check [expr {$exceptions > 0 && $unexplained == 0}] \
      "ephraim_tld_$mode.sdc gives a reason above each of its $exceptions exceptions, $unexplained without"
  }
  check_loaded_constraints func
}

if {$failures} {
  error "views: $failures checks failed"
}
puts "views: all $check_mode checks passed"
