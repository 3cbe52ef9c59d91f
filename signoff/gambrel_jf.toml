# Gambrel-JF sign-off configuration
include = ["signoff/gambrel_jf.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# Layout folder, which -D layout=FOLDER points at a kept copy of a run
[vars]
layout = "build"

[files]
synth = "$layout/synth/gambrel_jf.v"
def = "$layout/finish/gambrel_jf.def"
gds = "$layout/finish/gambrel_jf.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Project goals
# Release 1.1 gates the register files' clock pins by their ports' enables; a gate that stays open
# changes only the power, which this goal holds.
[[goal]]
figure = "power_mw"
max = 150

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Committed hand-off views, against the ones make handoff rebuilds from the judged layout
[[rebuilt]]
committed = "handoff/gambrel_jf.lef"
built = "$layout/handoff/gambrel_jf.lef"

[[rebuilt]]
committed = "handoff/gambrel_jf_*.lib"
built = "$layout/handoff/gambrel_jf_*.lib"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field is wider than 10 bits, so write data bits 10 to 31 have nothing to load"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port is sampled by a two-flop synchronizer in its own domain and then used synchronously, and cfg_rst_n also by one in the core domain whose output only holds off the register port's accesses until the bridge is out of reset"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_regs.acknowledge"]
reason = "the request and the acknowledge of the four-phase handshake each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.request_write", "u_cfg_bridge.request_addr", "u_cfg_bridge.request_wdata", "u_cfg_regs.read_data"]
reason = "direction, address and write data are held while the request is high, and read data while the acknowledge is high, so each is taken only after its synchronized handshake signal"

# Coverage
[[coverage.exclude]]
module = "jet_sorter"
text = ["layer_span ="]
reason = "layer_span is a constant function that sizes the sorting network while it is elaborated, and no hardware comes from its case items"
