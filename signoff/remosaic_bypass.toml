# Remosaic engine with bypass mode (release 1.1), a functional ECO on the kit-update ECO's final
# layout, one level on ASAP7, with the same limits
include = ["signoff/remosaic.limits.toml", "signoff/power_sources.toml"]
design = "eco/bypass/design.json"
name = "remosaic-bypass"

# Bypass and start layout folders; -D layout=FOLDER or -D start=FOLDER judges other runs
[vars]
layout = "build/bypass/eco"
start = "build/eco"
update = "build/kit_update"

# The released synthesis with the bypass patch, as equivalence takes it after a functional change
[files]
synth = "build/bypass/synth/remosaic.v"
def = "$layout/bypass_eco.def"
gds = "$layout/remosaic.gds"

# The update's wires, as for the ECO'd block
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

# The ECO adds cells into free sites and moves none (the check does not count the fillers that
# gave way), and the two new flops join existing leaf clock nets.
[frozen]
start = "$start/kit_eco.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = ["u_config.cfg_bypass$_DFF_P_", "u_axis_out.snap_bypass$_DFF_P_"]
reason = "bypass-mode ECO on the ECO'd final layout: the MODE register and the status snapshot bit are new sinks of their neighbours' leaf nets"

# The released runs and the bypass runs that the twelve of the design description leave out, and
# the cases that hold the dropped-beat counter at 65535 and write offset entries one a packet
[[extra_bench]]
top = "remosaic_tb"
files = ["build/bypass/src/tb/remosaic_tb.sv"]
plusargs = [
    "+test=config",
    "+test=status_wait +stall_after=1563 +stall_cycles=2000 +stall_every=1554",
    "+test=stall +stall_after=1000 +stall_cycles=10 +stall_every=700",
    "+test=malformed_lines",
    "+test=edges",
    "+test=pause",
    "+test=small_w +stall=30 +seed=3",
    "+test=bypass_status_wait +stall_after=1563 +stall_cycles=2000 +stall_every=1554",
    "+test=bypass_stall +stall_after=1000 +stall_cycles=10 +stall_every=700",
    "+test=bypass_stall +stall=30 +seed=9",
    "+test=bypass_malformed",
    "+test=bypass_modes",
    "+test=bypass_reset",
    "+test=idle_drops",
    "+test=offsets_off",
]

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
