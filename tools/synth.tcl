# Synthesis of the remosaic level: gatesyn tools/synth.tcl OUT_DIR CANDIDATES SDC RTL_FILES..
lassign $argv out_dir candidates sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# Slow corner; the first Vt (LVT) gives flops and clock cells, SLVT serves logic only
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Barred cells
# Every flop is swapped for its scan twin after the floorplan: DFFHQN for SDFH and DFFLQN
# for SDFL. DFFHQx4, DFFLQx4 and the flop with set and reset have no twin, and neither
# have latches. Sequential cells stay LVT.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

read_rtl -top remosaic -parameter CANDIDATES=$candidates {*}$rtl_files

# Registers keep their names and stay apart, and store the value of the source, so that
# sign-off's register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the names only; logic is still optimised across them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# The clock mux and the instantiated clock gates stay as written, an always-enabled gate too
set_dont_touch [get_cells u_clock_mux]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/remosaic.v
