# Repair behind the tree: limits, setup and hold at SS and FF on the propagated clock
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 9_cts

set_routing_layers -signal $signal_layers -clock M6-M7
estimate_parasitics -placement

# Setup keeps the margin that the kit update needs, hold a margin for the fast corner's parasitics
repair_design
repair_timing -setup -setup_margin 35
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $out/reports
report_worst_slack -max -digits 1 > $reports/cts_repair_slack.rpt
report_tns -max -digits 1 >> $reports/cts_repair_slack.rpt
report_worst_slack -min -digits 1 >> $reports/cts_repair_slack.rpt
report_tns -min -digits 1 >> $reports/cts_repair_slack.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout capacitance slew} > $reports/cts_repair_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $reports/cts_repair_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_repair_limits.rpt
report_design_area > $reports/cts_repair_area.rpt

save_stage 10_cts_repair
