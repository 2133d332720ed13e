# Detailed placement and the placement reports
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_repair

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement

# Legalizing moves cells out of crowded channel mouths, so setup is repaired once more on the legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set reports $out/reports
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_tns -max -digits 1 >> $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_tns -min -digits 1 >> $reports/place_slack.rpt
report_checks -path_delay max -scenes SS -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout capacitance slew} > $reports/place_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt

save_stage 8_place
