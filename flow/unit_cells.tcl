# Cells, flops and area of each unit of the synthesized netlist, by the first level of the names
source [file join [file dirname [info script]] setup.tcl]
read_verilog $netlist
link_design remosaic

set counts [dict create]
set areas [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set unit [expr {[regexp {^([^./]+)[./]} $name -> head] ? $head : "(top)"}]
    regsub {_\d+$} $unit {_*} unit
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set kind [expr {[$master isBlock] ? "macros" : [regexp {^(DFF|SDF)} [$master getName]] ? "flops" : "logic"}]
    dict incr counts "$unit $kind"
    dict set areas "$unit $kind" [expr {[dict exists $areas "$unit $kind"] ? [dict get $areas "$unit $kind"] + $area : $area}]
}

set report [open [file join [file dirname $netlist] units.rpt] w]
puts $report [format "%-16s %8s %8s %10s %12s" unit cells flops "cell um2" "macro um2"]
set units [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
set totals {0 0 0.0 0.0}
foreach unit $units {
    set row {}
    foreach kind {logic flops macros} {
        lappend row [expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]
        lappend row [expr {[dict exists $areas "$unit $kind"] ? [dict get $areas "$unit $kind"] : 0.0}]
    }
    lassign $row logic logic_area flops flop_area macros macro_area
    set cells [expr {$logic + $flops}]
    puts $report [format "%-16s %8d %8d %10.1f %12.1f" $unit $cells $flops [expr {$logic_area + $flop_area}] $macro_area]
    lassign $totals total_cells total_flops total_area total_macro
    set totals [list [expr {$total_cells + $cells}] [expr {$total_flops + $flops}] [expr {$total_area + $logic_area + $flop_area}] [expr {$total_macro + $macro_area}]]
}
puts $report [format "%-16s %8d %8d %10.1f %12.1f" total {*}$totals]
close $report
