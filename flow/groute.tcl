# Global route: signals on M2 to M7, the clock's upper levels on M6 and M7, and repair on routed wires
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 10_cts_repair

set reports $out/reports
set_routing_layers -signal $signal_layers -clock M6-M7

# The feature wrappers of the outer pin channels sit beside the raw groups, and their wires
# cross over the raw macros on M5 and M6. At the groups' inner corners the global router's
# capacity on those layers ran to 130 to 150% of what the detailed router could fill, which
# left shorts there, so it gets less and spreads the crossing over the macros' height.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M6 0.3
global_route -congestion_report_file $reports/congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_first_slack.rpt
report_worst_slack -min -digits 1 >> $reports/groute_first_slack.rpt

# Repair on the global routes, then route what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_slack.rpt
report_tns -max -digits 1 >> $reports/groute_slack.rpt
report_worst_slack -min -digits 1 >> $reports/groute_slack.rpt
report_tns -min -digits 1 >> $reports/groute_slack.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout capacitance slew} > $reports/groute_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $reports/groute_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
report_design_area > $reports/groute_area.rpt

save_stage 11_groute
