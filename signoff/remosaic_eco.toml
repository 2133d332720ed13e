# Remosaic engine after the kit-update ECO, one level on ASAP7, with the same limits
include = ["signoff/remosaic.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
name = "remosaic-eco"

# ECO and frozen layout folders; -D layout=FOLDER or -D frozen=FOLDER judges other runs
[vars]
layout = "build/eco"
frozen = "build/flow"
update = "build/kit_update"

[files]
synth = "build/synth/remosaic.v"
def = "$layout/kit_eco.def"
gds = "$layout/remosaic.gds"

# The update's wires: M1 to M7 capacitance raised 12% in a copy of the kit's rules, which
# make kit-update writes
[[corner]]
name = "SS"
role = "slow"
rcx = "$update/rcx_patterns_update.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$update/rcx_patterns_update.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$update/rcx_patterns_update.rules"

# The ECO keeps the frozen block's outline, pins, pin order and ports; cells are swapped, remapped,
# resized and moved, so placement and netlist may differ, and the macros are held by the
# floorplan check on the ECO'd layout
[frozen]
start = "$frozen/14_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree"]
reason = "kit-update ECO on the frozen final layout"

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
