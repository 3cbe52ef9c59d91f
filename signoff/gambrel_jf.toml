# Gambrel-JF sign-off configuration
include = "signoff/gambrel_jf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/gambrel_jf.v"
def = "build/finish/gambrel_jf.def"
gds = "build/finish/gambrel_jf.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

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
reason = "each reset port is sampled by its own two-flop synchronizer and then used synchronously"

# Coverage
[[coverage.exclude]]
module = "jet_sorter"
text = ["layer_span ="]
reason = "layer_span is a constant function that sizes the sorting network while it is elaborated, and no hardware comes from its case items"
