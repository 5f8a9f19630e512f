# Router options beyond OpenROAD's

# Bound the tree's skew, which laypnr's tree builder would otherwise spend on data paths,
# and let its leaves take 40 ps of slew at SS, which is about 30 ps at the typical corner
set tree_options {-max_skew 40 -max_slew 40}

# Route the trunk nets first, so that laypnr's detailed router keeps them to the layers of
# their guides and gives way elsewhere
proc route_options {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK"} {
      lappend names [$net getName]
    }
  }
  return [list -first_nets $names]
}
