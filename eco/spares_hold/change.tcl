# Spares and hold margin

# Add the spare islands
if {$eco_round == 1} {
  add_spare_islands
}

# Repair hold, the port inputs first
# Flat chip timing reads hold inside the block 4 to 6 ps worse than the block alone, so the
# ports, which chip timing meets first, are delayed to 16 ps at the ECO's extraction. Every
# other path is repaired to 13 ps, 3 ps above the goal for the difference to sign-off
# extraction. Base cells keep their places and sizes, so the repair only adds buffers.
set eco_hold_aim 11.0
proc eco_repair {} {
  pad_input_hold {reg_req reg_we reg_addr* reg_wdata* pix_* lamp_ready scan_in*} 16.0 BUFx2_ASAP7_75t_L
  repair_timing -hold -hold_margin 13 -skip_cell_moves -skip_placing_again -hold_missed_only -max_utilization 85
}
eco_repair
