# Final layout: fillers in every row gap, supply connections, database, DEF, netlist and parasitics
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 13_eco

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Database and DEF go first, since extraction drops the router's patches
save_stage 14_final
write_verilog $out/14_final.v

set reports $out/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/14_final.spef

# The timer sees the extracted wires once they are read back, and the port budgets once the
# SDC is read on them
read_spef $out/14_final.spef
read_sdc $flow_sdc
report_worst_slack -max -digits 1 > $reports/final_slack.rpt
report_tns -max -digits 1 >> $reports/final_slack.rpt
report_worst_slack -min -digits 1 >> $reports/final_slack.rpt
report_tns -min -digits 1 >> $reports/final_slack.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout capacitance slew} > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_design_area > $reports/final_area.rpt
report_cell_usage > $reports/final_cells.rpt
