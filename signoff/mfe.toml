include = "signoff/mfe.limits.toml"
design = "design.json"

[files]
synth = "build/mfe/1_synth.v"
odb = "build/mfe/6_final.odb"
gds = "build/mfe/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/mfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mfe.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
reason = "both resets are asynchronous pins and enter two-flop synchronisers on their own clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after placement; the RTL ties scan_out low"
