# Repair at placement: limits, then setup and hold at SS and FF
source [file join [file dirname [info script]] setup.tcl]
load_stage 6_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

save_stage 7_repair
