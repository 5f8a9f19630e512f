# Pin placement

set pin_length 0.2
set side_pin_pitch 0.96

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins along one edge between two positions, in name order
proc place_edge_pins {names edge layer_name from to} {
  global pin_length
  set die [[ord::get_db_block] getDieArea]
  set width [lindex [layer_grid $layer_name] 2]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set position [track_at $layer_name [expr {$from + $index * $step}]]
    switch $edge {
      north { set location [list $position [microns [$die yMax]]]; set size [list $width $pin_length] }
      south { set location [list $position 0.0]; set size [list $width $pin_length] }
      east  { set location [list [microns [$die xMax]] $position]; set size [list $pin_length $width] }
      west  { set location [list 0.0 $position]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Find the band between the macro rows
set die [[ord::get_db_block] getDieArea]
set die_middle_x [expr {[microns [$die xMax]] / 2.0}]
set die_middle_y [expr {[microns [$die yMax]] / 2.0}]
set band_bottom 0.0
set band_top [microns [$die yMax]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[microns [$box yMin]] < $die_middle_y} {
      set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
    } else {
      set band_top [expr {min($band_top, [microns [$box yMin]])}]
    }
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

# Place pixel pins at the centre of the east edge
set names [port_names pix_*]
set span [expr {[llength $names] * $side_pin_pitch / 2.0}]
place_edge_pins $names east M4 [expr {$band_middle - $span}] [expr {$band_middle + $span}]

# Place scan pins on the west edge, each chain's input beside its output
set names [port_names scan_en]
foreach input [port_names scan_in*] output [port_names scan_out*] {
  lappend names $input $output
}
set span [expr {[llength $names] * $side_pin_pitch / 2.0}]
place_edge_pins $names west M4 [expr {$band_middle - $span}] [expr {$band_middle + $span}]

# Place lamp pins on the west half and register pins on the east half of the north edge
place_edge_pins [port_names lamp_*] north M5 [expr {$core_left + 2.0}] [expr {$die_middle_x - 2.0}]
place_edge_pins [port_names reg_*] north M5 [expr {$die_middle_x + 2.0}] [expr {$core_right - 2.0}]

# Take the clock at the southwest corner, where the chip's spine delivers it
# The corner lies over the first strip bank, so the pin's net runs on the trunk layers to the
# first trunk buffer at the mouth of the first south channel, and that wire counts in the
# block's insertion delay. The reset pin stands at the channel mouth beside that buffer.
set south_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [microns [[$inst getBBox] yMin]] < $die_middle_y} {
    lappend south_edges [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set south_edges [lsort -real -index 0 $south_edges]
set channel_x [expr {([lindex $south_edges 0 1] + [lindex $south_edges 1 0]) / 2.0}]
place_edge_pins [list clk] south M7 1.0 1.0
place_edge_pins [list rst_n] south M5 [expr {$channel_x + 1.0}] [expr {$channel_x + 1.0}]
puts "pins: band from [format %.2f $band_bottom] to [format %.2f $band_top] um"
