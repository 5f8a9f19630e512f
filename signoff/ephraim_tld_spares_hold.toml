# Ephraim-TLD sign-off configuration, spare cells and hold margin ECO on release 1.1
include = "signoff/ephraim_tld.limits.toml"
name = "ephraim_tld-spares_hold"
design = "design.json"

# The layout has about 140,000 cells and fill, so each tool gets three times its time
patience = 3

[vars]
netlist = "build/synth/ephraim_tld.v"
layout = "build/eco/spares_hold/final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "build/eco/spares_hold/final.gds"

# The ECO starts from the routed database of release 1.1 as make rebuilds it
# The spares are new cells that no RTL register or gate names, so the logic keep lists them.
# Hold buffers are allowed by the logic keep.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare*"]
reason = "spare islands added by the ECO: unconnected cells, inputs tied low, outputs open"

# Hold margin at SS, TT and FF in both modes, for flat chip timing
[[goal]]
figure = "hold_slack_ns"
min = 0.010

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
