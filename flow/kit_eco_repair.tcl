# Kit update ECO, second stage: timing repaired on the updated extracted wires
source [file join [file dirname [info script]] kit_eco_setup.tcl]
load_eco $eco/kit_eco_banned.odb
read_spef $eco/kit_eco_banned.spef
read_sdc $flow_sdc
set setup [slack_of {report_worst_slack -max -digits 1}]
set hold [slack_of {report_worst_slack -min -digits 1}]
set markers [signal_markers $reports/kit_eco_banned_drc.rpt]

# Aims on the updated extracted wires
set setup_aim 5.0
set setup_margin 12
set hold_margin 6
set repair_rounds 3

# Repair rounds on the extracted wires: slew and load, setup, then hold. The clock tree and the
# logic stay: no cell moves, no rebuilt cones.
for {set round 1} {$round <= $repair_rounds && ($setup < $setup_aim || $hold < 0 || $markers > 0)} {incr round} {
    set before [snapshot]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_remap
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    legalise [changed_cells $before]
    global_connect
    destroy_changed_wires $before
    set markers [route repair_$round]
    annotate kit_eco_repair_$round
    lassign [report_stage repair_$round] setup hold
}
write_db $eco/kit_eco_repaired.odb
annotate kit_eco_repaired
report_stage repaired
