# Hold finish on the routed database

# Repair hold on the extracted wires, the port inputs first
# Routing moves hold by several picoseconds against the global routes that the route stage
# repaired on, and flat chip timing reads hold inside the block 4 to 6 ps worse than the
# block alone. The port inputs, which chip timing meets first and which sign-off read 0.7 ps
# worse than this extraction, are delayed to 16 ps. Every other path is repaired to 13 ps,
# 3 ps above the aim of 10 ps. Routed cells keep their places and sizes, so the repair only
# adds buffers in free sites.
set eco_hold_aim 11.0
proc eco_repair {} {
  pad_input_hold {reg_req reg_we reg_addr* reg_wdata* pix_* lamp_ready scan_in*} 16.0 BUFx2_ASAP7_75t_L
  repair_timing -hold -hold_margin 13 -skip_cell_moves -skip_placing_again -hold_missed_only -max_utilization 85
}
eco_repair
