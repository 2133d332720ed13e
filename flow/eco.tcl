# ECO on the routed design: the last setup and hold misses on extracted wires, then incremental routes
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 12_route

set reports $out/reports
set_routing_layers -signal $signal_layers -clock M6-M7
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules

# The port budgets take the mean clock arrival when the SDC is read, so it is read again on
# the extracted wires, as sign-off reads it; on the bare database the reference register was
# 17 ps early at FF and the repaired s_axis inputs missed hold in the final report.
read_sdc $flow_sdc
report_worst_slack -max -digits 1 > $reports/eco_before.rpt
report_tns -max -digits 1 >> $reports/eco_before.rpt
report_worst_slack -min -digits 1 >> $reports/eco_before.rpt
report_tns -min -digits 1 >> $reports/eco_before.rpt

# Sizing and buffers on the extracted wires; new and moved cells get their routes anew
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

save_stage 13_eco

extract_parasitics -ext_model_file $rules
read_sdc $flow_sdc
report_worst_slack -max -digits 1 > $reports/eco_after.rpt
report_tns -max -digits 1 >> $reports/eco_after.rpt
report_worst_slack -min -digits 1 >> $reports/eco_after.rpt
report_tns -min -digits 1 >> $reports/eco_after.rpt
