# Router options beyond OpenROAD's

# Bound the tree's skew, which laypnr's tree builder would otherwise spend on data paths,
# and let its leaves take 40 ps of slew at SS, which is about 30 ps at the typical corner
set tree_options {-max_skew 40 -max_slew 40}

# Route the clock nets first, and hold the trunk nets to the trunk layers
# laypnr's detailed router picks the layers of the nets it routes first by their slack, and
# the clock layer range binds only the global router, so a trunk net could drop to M4 or
# M5 where it met a neighbour. set_net_routing holds it to M6 and M7, and the ways into its
# pins still use the lower layers.
proc route_options {} {
  set names {}
  set trunk {}
  set rule [[ord::get_db_block] findNonDefaultRule trunk]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK"} {
      lappend names [$net getName]
      if {[$net getNonDefaultRule] == $rule} {
        lappend trunk [$net getName]
      }
    }
  }
  set_net_routing -layers $::trunk_layers [get_nets $trunk]
  puts "hooks: [llength $names] clock nets first, [llength $trunk] trunk nets held to $::trunk_layers"
  return [list -first_nets $names]
}
