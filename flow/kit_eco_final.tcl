# Kit update ECO, last stage: hold of the shift mode, then the final layout with its netlist and parasitics
source [file join [file dirname [info script]] kit_eco_setup.tcl]

# The flow's constraints leave scan_in false, so hold from the scan inputs to their first flops
# is repaired here, on the shift mode's own constraints. The updated wires delay the tree, and
# with it the flops' clock against the mean arrival that the port budgets count from.
set shift_sdc constraints/shift.sdc
set shift_hold_margin 4
load_eco $eco/kit_eco_repaired.odb $shift_sdc
read_spef $eco/kit_eco_repaired.spef
read_sdc $shift_sdc
set hold [slack_of {report_worst_slack -min -digits 1}]
puts "kit eco: shift hold before its repair $hold ps"

if {$hold < $shift_hold_margin} {
    set before [snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $shift_hold_margin -skip_cell_moves
    legalise [changed_cells $before]
    global_connect
    destroy_changed_wires $before
    route shift_hold
}
check_antennas -report_file $reports/kit_eco_antennas.rpt

# Final layout: fillers, supplies, database, DEF, netlist and parasitics
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $eco/kit_eco.odb
write_def $eco/kit_eco.def
write_verilog $eco/kit_eco.v
extract_parasitics -ext_model_file $rules
write_spef $eco/kit_eco.spef
read_spef $eco/kit_eco.spef
read_sdc $shift_sdc
puts "kit eco: shift hold after its repair [slack_of {report_worst_slack -min -digits 1}] ps"
report_design_area > $reports/kit_eco_area.rpt
report_cell_usage > $reports/kit_eco_cells.rpt

# The last route must leave no marker
set stream [open $reports/kit_eco_routes.rpt]
set last [lindex [split [string trim [read $stream]] \n] end]
close $stream
if {![regexp {markers (\d+) on signal nets, (\d+) in all} $last -> signal_markers all_markers]} { error "kit eco: no marker count in '$last'" }
puts "kit eco: last route leaves $all_markers markers"
if {$all_markers > 0} { error "kit eco: the last route leaves $all_markers markers, see $reports" }
