# Core clock skew, insertion delay and bank hold

source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results/cts.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$results/clock_skew.txt"}]
set insertion_limit 380.0
set skew_limit 60.0
set port_limit 30.0
puts "clock: reading $database"
read_db $database

# Read both corners, setup at SS and hold at FF
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [lsort [glob $kit/$corner/*]] {
    read_liberty -corner $corner $lib
  }
}
source $flow_dir/timing.tcl

# Take the wires from a SPEF when one is named, else from the placement
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  puts "clock: parasitics from $::env(FLOW_SPEF)"
  read_spef $::env(FLOW_SPEF)
} else {
  puts "clock: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Read the early and late arrival of the clock's rising edge at a pin, in ps
proc rise_arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no rising $clock edge at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# Measure every register and macro clock pin of each clock at SS
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macros {}
foreach instance [get_cells *] {
  if {[lsearch -exact $macro_masters [get_property $instance ref_name]] >= 0} {
    lappend macros $instance
  }
}
set sinks [dict create]
foreach clock {clk reg_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "clock: no register clock pins on $clock"
  }

  # Add macro clock pins that no register check names, such as a read clock
  set names [lmap pin $pins {get_full_name $pin}]
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0
          && [lsearch -exact $names [get_full_name $pin]] < 0} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set instance [$pin instance]
    set macro [expr {[lsearch -exact $macro_masters [get_property $instance ref_name]] >= 0}]
    lassign [rise_arrival $clock $pin slow] early late
    dict set sinks $clock [get_full_name $pin] [list $early $late $macro [get_full_name $instance]]
    set ::pin_objects([get_full_name $pin]) $pin
  }
  puts "clock: $clock reaches [dict size [dict get $sinks $clock]] register and macro clock pins"
}

# Take the insertion as the latest late arrival, and the skew between late arrivals
# The skew compares late arrivals only, because the early and late derates of one sink
# are not skew.
set clock_sinks [dict get $sinks clk]
set latest {}
set earliest {}
set macro_count 0
dict for {pin values} $clock_sinks {
  lassign $values early late macro
  incr macro_count $macro
  if {$latest == {} || $late > [lindex $latest 1]} {
    set latest [list $pin $late]
  }
  if {$earliest == {} || $late < [lindex $earliest 1]} {
    set earliest [list $pin $late]
  }
}
if {$macro_count == 0} {
  error "clock: no macro clock pins among the sinks of clk"
}
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

# List the clock cells from the tap down to a sink, with the late arrival at each output
proc clock_path {pin_name} {
  set iterm [sta::sta_to_db_pin $::pin_objects($pin_name)]
  if {$iterm == "NULL"} {
    error "clock: no pin $pin_name in the database"
  }
  set cells {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set output [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    lassign [rise_arrival clk $output slow] early late
    set cells [linsert $cells 0 [list [$inst getName] [[$inst getMaster] getName] $late]]
    if {[string match clk_trunk_tap_* [$inst getName]]} {
      break
    }
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      break
    }
  }
  if {![string match clk_trunk_tap_* [lindex $cells 0 0]]} {
    error "clock: no tap found above $pin_name"
  }
  return $cells
}

# Time the trunk at the input and output of each tap
set tap_inputs {}
set tap_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_trunk_tap_* [$inst getName]]} {
    lappend tap_inputs [lindex [rise_arrival clk [get_pins "[$inst getName]/A"] slow] 1]
    lappend tap_outputs [lindex [rise_arrival clk [get_pins "[$inst getName]/Y"] slow] 1]
  }
}
if {$tap_outputs == {}} {
  error "clock: no taps of clk in the database"
}

# Find the mean arrival of each clock over its registers, midway between early and late
# Macros are left out of the mean, as the constraints' port budgets do.
set means [dict create]
foreach clock {clk reg_clk} {
  set total 0.0
  set count 0
  dict for {pin values} [dict get $sinks $clock] {
    lassign $values early late macro
    if {!$macro} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  dict set means $clock [expr {$total / $count}]
}

# Find the registers that the pixel, lamp and register ports reach directly
set instance_clock [dict create]
foreach clock {clk reg_clk} {
  dict for {pin values} [dict get $sinks $clock] {
    dict set instance_clock [lindex $values 3] [list $clock $pin]
  }
}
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
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {[dict exists $instance_clock $instance]} {
      dict set port_flops $instance $name
    }
  }
}
if {[dict size $port_flops] == 0} {
  error "clock: no registers found behind the pixel, lamp and register ports"
}

# Compare each port register with the mean arrival of its clock
set port_misses {}
set port_worst {}
set group_counts [dict create]
set group_worst [dict create]
dict for {instance port} $port_flops {
  lassign [dict get $instance_clock $instance] clock pin
  lassign [dict get $sinks $clock $pin] early late
  set offset [expr {($early + $late) / 2.0 - [dict get $means $clock]}]
  if {$port_worst == {} || abs($offset) > abs([lindex $port_worst 1])} {
    set port_worst [list $instance $offset $port]
  }
  if {abs($offset) > $port_limit} {
    lappend port_misses [list $instance $offset $port]
  }
  set group [lindex [split $port _] 0]
  dict incr group_counts $group
  if {![dict exists $group_worst $group] || abs($offset) > abs([dict get $group_worst $group])} {
    dict set group_worst $group $offset
  }
}

# Find the worst hold slack at FF into the input pins of each bank
set banks $macros
set bank_lines {}
set bank_misses 0
foreach bank [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $banks] {
  set inputs {}
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set paths [find_timing_paths -path_delay min -to $inputs -scene fast -group_path_count 1]
  if {[llength $paths] == 0} {
    error "clock: no hold path into [get_full_name $bank]"
  }
  set slack [get_property [lindex $paths 0] slack]
  set pin [get_full_name [get_property [lindex $paths 0] endpoint]]
  set negative 0
  if {$slack < 0} {
    incr bank_misses
    set failing [find_timing_paths -path_delay min -to $inputs -scene fast -group_path_count [llength $inputs] \
      -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
      if {[get_property $path slack] < 0} {
        incr negative
      }
    }
  }
  lappend bank_lines [format "%-60s %-18s hold %7.1f ps at %-12s %4d of %4d inputs negative" [get_full_name $bank] \
    [get_property $bank ref_name] $slack [lindex [split $pin /] end] $negative [llength $inputs]]
}

# Report the figures
set report [open $report_file w]
proc result {passed line} {
  global report failed
  if {$passed} {
    puts "pass: $line"
  } else {
    puts "FAIL: $line"
    incr failed
  }
  puts $report $line
}
set failed 0
puts $report "Clock report for $database, SS setup corner and FF hold corner"
puts $report "[dict size $clock_sinks] clk sinks, $macro_count of them macro clock pins"
result [expr {$insertion <= $insertion_limit}] [format "clk insertion %.1f ps at %s, limit %.0f ps" $insertion [lindex $latest 0] $insertion_limit]
result [expr {$skew <= $skew_limit}] [format "clk skew %.1f ps, earliest %.1f ps at %s, limit %.0f ps" $skew [lindex $earliest 1] [lindex $earliest 0] $skew_limit]
set line [format "clk trunk to %d taps, tap inputs %.1f to %.1f ps, tap outputs %.1f to %.1f ps" [llength $tap_outputs] \
  [tcl::mathfunc::min {*}$tap_inputs] [tcl::mathfunc::max {*}$tap_inputs] \
  [tcl::mathfunc::min {*}$tap_outputs] [tcl::mathfunc::max {*}$tap_outputs]]
puts "clock: $line"
puts $report $line
foreach clock {clk reg_clk} {
  set line [format "%s mean register arrival %.1f ps" $clock [dict get $means $clock]]
  puts "clock: $line"
  puts $report $line
}
foreach {label sink} [list latest [lindex $latest 0] earliest [lindex $earliest 0]] {
  set line "clk $label sink $sink, from its tap down:"
  puts "clock: $line"
  puts $report $line
  set previous ""
  foreach cell [clock_path $sink] {
    lassign $cell name master arrival
    set step [expr {$previous == "" ? "" : [format "(+%.1f)" [expr {$arrival - $previous}]]}]
    set line [format "  %7.1f ps %-9s %-24s %s" $arrival $step $master $name]
    puts $line
    puts $report $line
    set previous $arrival
  }
  lassign [dict get $clock_sinks $sink] early late
  set line [format "  %7.1f ps %-9s sink" $late [format "(+%.1f)" [expr {$late - $previous}]]]
  puts $line
  puts $report $line
}
lassign $port_worst instance offset port
result [expr {[llength $port_misses] == 0}] [format "%d port registers, %d off their clock's mean by over %.0f ps, worst %+.1f ps at %s (%s)" \
  [dict size $port_flops] [llength $port_misses] $port_limit $offset $instance $port]
foreach group [lsort [dict keys $group_counts]] {
  set line [format "%s_ port registers %d, worst %+.1f ps from the mean" $group [dict get $group_counts $group] [dict get $group_worst $group]]
  puts "clock: $line"
  puts $report $line
}
set shown 0
foreach miss [lsort -real -decreasing -index 1 [lmap miss $port_misses {lreplace $miss 1 1 [expr {abs([lindex $miss 1])}]}]] {
  set line "  [lindex $miss 0] [format %.1f [lindex $miss 1]] ps from the mean ([lindex $miss 2])"
  if {[incr shown] <= 5} {
    puts $line
  }
  puts $report $line
}
result [expr {$bank_misses == 0}] "[llength $banks] banks, $bank_misses with negative hold at FF"
foreach line $bank_lines {
  puts "  $line"
  puts $report "  $line"
}
close $report
puts "clock: written to $report_file"
if {$failed > 0} {
  error "clock: $failed checks failed"
}
