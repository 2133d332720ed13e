# Read-back of a hand-off SDC: worst port slack of one mode at one corner in a plain timer
# SLACK_VIEWS=... SLACK_MODE=func|shift SLACK_CORNER=SS|TT|FF SLACK_OUT=FILE sta -no_init -exit scripts/views_sdc_slack.tcl
# The session loads the views' netlist, parasitics and SDC alone, and fails if the SDC reaches the
# sign-off command's script. SLACK_OUT gets the SDC's digest and four slacks in ps: setup and hold
# from the inputs, setup and hold to the outputs.

set views $env(SLACK_VIEWS)
set mode $env(SLACK_MODE)
set corner $env(SLACK_CORNER)
set out $env(SLACK_OUT)
if {$mode ni {func shift}} { error "slack: mode $mode is neither func nor shift" }
if {$corner ni {SS TT FF}} { error "slack: corner $corner is not SS, TT or FF" }
source [file dirname [info script]]/port_slack.tcl

proc present {file} {
    if {![file isfile $file] || [file size $file] == 0} { error "slack: no file $file, or an empty one" }
    return $file
}
proc script_loaded {} {
    expr {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]
        || [namespace exists ::clock_arrival]}
}

# The corner's cell and SRAM views
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty build/icg_models/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x256.lib

set sdc [present $views/remosaic_${mode}_$corner.sdc]
if {[script_loaded]} { error "slack: the sign-off script is loaded before the hand-off SDC" }
read_verilog [present $views/remosaic.v]
link_design remosaic
read_spef [present $views/remosaic_$corner.spef]
read_sdc $sdc
if {[script_loaded]} { error "slack: remosaic_${mode}_$corner.sdc loaded the sign-off command's script" }

set figures [port_slacks]
write_slacks $out $sdc $figures
puts "slack: hand-off $mode $corner: $figures"
