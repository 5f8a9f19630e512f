# SLVT share of the logic cells

source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$results/final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$results/slvt_share.txt"}]
set limit_pct 35.0
puts "slvt: reading $database"
read_db $database

# Count the logic cells by threshold voltage, leaving out macros and physical cells
set counts [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
puts "slvt: $macros macros and $physical fill, tap and decap cells left out"

# Refuse cells of no known threshold voltage and an empty design
if {$unknown != {}} {
  error "slvt: [llength $unknown] cells of no known threshold voltage, first [lrange $unknown 0 4]"
}
if {$logic == 0} {
  error "slvt: no logic cells in $database"
}

# Report the shares
set report [open $report_file w]
puts $report "SLVT share for $database"
foreach {vt label} {L LVT R RVT SL SLVT} {
  set line [format "%-4s %7d  %5.1f%%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $logic}]]
  puts "slvt: $line"
  puts $report $line
}
set share [expr {100.0 * [dict get $counts SL] / $logic}]
set line [format "SLVT share %.1f%% of %d logic cells, limit %.0f%%" $share $logic $limit_pct]
puts $report $line
close $report
if {$share > $limit_pct} {
  puts "FAIL: $line"
  puts "slvt: written to $report_file"
  error "slvt: share over the limit"
}
puts "pass: $line"
puts "slvt: written to $report_file"
