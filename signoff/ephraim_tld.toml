# Ephraim-TLD sign-off configuration
include = "signoff/ephraim_tld.limits.toml"
design = "design.json"

# The layout has about 140,000 cells and fill, so each tool gets three times its time
patience = 3

[vars]
netlist = "build/synth/ephraim_tld.v"
layout = "build/flow/finish/final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/flow/finish/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
# The kit's fakeram model ORs its writes, fakeram7_128x64 ships none and the
# fakeregfile model has other ports, so every macro is simulated by its own model.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Resets
# Shift holds both resets released by case analysis, so only the functional mode has
# reset crossings.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through the register reset synchronizer"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regif.u_host.request"]
reason = "level request from the register port to the core, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif.u_core.done"]
reason = "level done from the core back to the register port, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regif.u_host.held_*"]
reason = "access fields held in register port flops from before the request rises until done is seen, and read by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regif.u_core.done_rdata*"]
reason = "core read data held from before done rises until the request falls, and loaded into reg_rdata only after the synchronized done rises"
