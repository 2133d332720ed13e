# Early static drop on the placed design, fed at a bump grid like the parent's
source [file join [file dirname [info script]] setup.tcl]
read_db $out/8_place.odb
read_sdc $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Macro power is the specification's estimate, 3.0 mW a 256x256 and 1.8 mW a 256x128 macro
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 -corner SS }
        fakeram_256x128  { set_pdnsim_inst_power -inst [$inst getName] -power 1.8e-3 -corner SS }
    }
}

# Cell power until the workload's activity is in: every net toggles in 30% of the cycles,
# about twice what the default gives, to stay on the safe side of the band's 1.5 W/mm2
set_power_activity -global -activity 0.3
report_power -corner SS > $out/reports/ir_power.rpt

# Before the tree, the clock mux and the clock gates drive whole clock nets and would draw
# the tree's switching power at one spot, so they count as idle. The report shows what is left out.
set roots [get_cells -filter "ref_name =~ ICG*" -hierarchical *]
set roots [concat $roots [get_cells u_clock_mux.u_mux]]
report_power -corner SS -instances $roots > $out/reports/ir_left_out.rpt
foreach inst $roots { set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.0 -corner SS }

# Each rail has a bump every 50 um both ways, 16 um wide
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner SS -source_type BUMPS -voltage_file $out/reports/ir_$net.csv
}
