# Global placement
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_scan

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global
