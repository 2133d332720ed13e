# Remosaic engine, one level on ASAP7
include = ["signoff/remosaic.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Layout folder; -D layout=FOLDER judges another run's layout
[vars]
layout = "build/flow"

[files]
synth = "build/synth/remosaic.v"
def = "$layout/14_final.def"
gds = "$layout/remosaic.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own simulation models, because the kit's OR a write into the old word. The Liberty models are
# the kit's timing without its placeholder power (make macro-models), so that each macro's power
# is the specification's figure alone, given as macro_mw.
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]
lib = { slow = "build/macro_models/fakeram_256x128.lib", typical = "build/macro_models/fakeram_256x128.lib", fast = "build/macro_models/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.v"]
lib = { slow = "build/macro_models/fakeram7_256x256.lib", typical = "build/macro_models/fakeram7_256x256.lib", fast = "build/macro_models/fakeram7_256x256.lib" }

# Reset pin into its synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken by a two-stage synchronizer"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after the floorplan"
