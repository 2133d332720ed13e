# Libraries, technology and corners of every stage
source [file join [file dirname [info script]] settings.tcl]

set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

define_corners SS FF
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The macros have one typical view, which stands in at both corners
    read_liberty -corner $corner $nldm/fakeram_256x128.lib
    read_liberty -corner $corner $nldm/fakeram7_256x256.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef

# Wire values; the platform leaves M8 and M9 without resistance, which the drop analysis needs
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Barred cells: no flop without a scan twin, no SLVT sequential cell, no latch
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Stage files
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "build/synth/remosaic.v"}]
set out [expr {[info exists env(FLOW_OUT)] ? $env(FLOW_OUT) : "build/flow"}]
set flow_sdc constraints/flow.sdc
file mkdir $out/reports

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
}

# Options of the layout tool's own, where the flow runs on it
set clock_tree_options {}
if {[info exists env(LAYOUT_OPTIONS)]} { source $env(LAYOUT_OPTIONS) }

proc load_stage {name} {
    global out flow_sdc
    read_db $out/$name.odb
    read_sdc $flow_sdc
}
