# ECO on the routed design: slew, setup and hold misses on extracted wires, then incremental routes
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 12_route

set reports $out/reports
set_routing_layers -signal $signal_layers -clock M6-M7
set rules $platform/rcx_patterns.rules

# The timer sees the extracted wires only once they are read back from SPEF. Straight after
# extraction it still gave 204 ps of clock latency where the written SPEF gives 365, and
# missed setup and slew into the macros' data pins.
proc annotate {name} {
    global out rules flow_sdc
    extract_parasitics -ext_model_file $rules
    write_spef $out/$name.spef
    read_spef $out/$name.spef
    # The port budgets take the mean clock arrival when the SDC is read, so it is read again
    # on the extracted wires, as sign-off reads it
    read_sdc $flow_sdc
}

proc report_slack {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
}

annotate 13_eco_before
report_slack $reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_limits.rpt

# Slew and load first, then setup with the kit update's margin, then hold; new and moved
# cells get their routes anew
global_route -start_incremental

# Every switching port drives or is driven by a buffer or inverter of its own. Repair had taken the input
# buffers of core_rst_n and s_axis_tvalid, and the scan_out gates drove their ports directly.
set block [ord::get_db_block]
set port_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk scan_clk}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB|INV)} [$master getName]]} continue
    incr port_count
    puts "eco: buffer on port [$bterm getName]"
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer_$port_count -net_name port_net_$port_count
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 35
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

save_stage 13_eco

annotate 13_eco
report_slack $reports/eco_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_limits.rpt
