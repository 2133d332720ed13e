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

# Own macro models, because the kit's OR a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.v"]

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
