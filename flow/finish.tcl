# Hold finish on the routed database

# Repair hold on the extracted wires
# Routing moves hold by several picoseconds against the global routes that the route stage
# repaired on, and flat chip timing reads hold inside the block 4 to 6 ps worse than the
# block alone. Every path is therefore repaired to 13 ps, 3 ps above the aim of 10 ps for the
# difference to sign-off extraction. Routed cells keep their places and sizes, so the repair
# only adds buffers in free sites.
set eco_hold_aim 11.0
proc eco_repair {} {
  repair_timing -hold -hold_margin 13 -skip_cell_moves -skip_placing_again -hold_missed_only -max_utilization 85
}
eco_repair
