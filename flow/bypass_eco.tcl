# Bypass mode ECO on the ECO'd final layout: the MODE register, the fallback select and the status bit
source [file join [file dirname [info script]] kit_eco_setup.tcl]

set start [expr {[info exists env(BYPASS_START)] ? $env(BYPASS_START) : "build/eco"}]
load_eco $start/kit_eco.odb
read_spef $start/kit_eco.spef
read_sdc $flow_sdc
report_stage bypass_start

set before [snapshot]
global_route -start_incremental

# The flop cell of the patch in this layout
set bypass_taps(flop) SDFHx1_ASAP7_75t_L
source [file join [file dirname [info script]] bypass_logic.tcl]

# Scan: each new flop joins a chain of the shorter length next to it, between two rising-edge
# flops. Every link of a chain inverts, so an inverter after the new flop keeps the chain's
# polarity and the bit that reaches the next flop.
set chain_file [expr {[info exists env(BYPASS_CHAINS)] ? $env(BYPASS_CHAINS) : "build/flow/reports/scan_chains.txt"}]
set stream [open $chain_file]
set chains {}
foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) scan_in\[\d+\] (\d+) (\d+)$} $line -> index length falling]} {
        lappend chains [list $length $falling {}]
    } elseif {[string trim $line] ne ""} {
        set chain [lindex $chains end]
        lset chain 2 [concat [lindex $chain 2] [list [string map {\\ ""} [string trim $line]]]]
        lset chains end $chain
    }
}
close $stream
if {[llength $chains] != 16} { error "bypass eco: [llength $chains] chains in $chain_file" }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set shortest [tcl::mathfunc::min {*}[lmap chain $chains { lindex $chain 0 }]]
set stitched {}
set chain_inserts [dict create]
foreach {flop neighbour} [list $mode_flop {u_config.stage_write$_DFF_P_} $snap_flop {u_axis_out.snap_code[0]$_DFF_P_}] {
    lassign [centre [find_instance $neighbour]] x y
    set best ""
    for {set index 0} {$index < 16} {incr index} {
        lassign [lindex $chains $index] length falling flops
        if {$length != $shortest || $index in $stitched} continue
        for {set position [expr {$falling + 1}]} {$position < $length} {incr position} {
            set next [find_instance [lindex $flops $position]]
            lassign [centre $next] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index $position] }
        }
    }
    if {$best eq ""} { error "bypass eco: no chain of length $shortest left for [$flop getName]" }
    lassign $best distance index position
    lappend stitched $index
    set next_name [lindex [lindex $chains $index 2] $position]
    set link [new_net "bypass_scan_link_$index"]
    set scan_in [take_pin $next_name SI $link]
    set scan_enable [pin_net $next_name SE]
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $scan_enable
    set flop_out [[$flop findITerm QN] getNet]
    add_cell "bypass_scan_inverter_$index" INVx1_ASAP7_75t_L [list A $flop_out Y $link]
    dict set chain_inserts $index [list $position [$flop getName]]
    puts [format "bypass eco: [$flop getName] joins chain %d ahead of %s, %.1f um from its neighbour" $index $next_name [expr {$distance / 1000.0}]]
}

# Chain list of the new layout, in the frozen list's form
set stream [open $reports/scan_chains.txt w]
for {set index 0} {$index < 16} {incr index} {
    lassign [lindex $chains $index] length falling flops
    if {[dict exists $chain_inserts $index]} {
        lassign [dict get $chain_inserts $index] position name
        set flops [linsert $flops $position $name]
        incr length
    }
    puts $stream "chain $index scan_in\[$index\] $length $falling"
    foreach name $flops { puts $stream "  [string map {[ \\[ ] \\]} $name]" }
}
close $stream

# Placement: each new cell goes into the free sites nearest the mean of the cells that it
# connects to. Fillers there are taken out and the gaps filled again after routing, so no
# other cell moves.
# Target of a cell: the mean of the placed cells on its nets. A flop counts its clock net, whose
# leaf sinks stand together, but no scan link; a net of many pins counts its driver only.
proc target_of {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {$flop ? $pin in {SI SE} : [$net getSigType] eq "CLOCK"} continue
        set others [$net getITerms]
        if {[llength $others] > 24} {
            set others [lsearch -all -inline -not -exact [lmap other $others { expr {[$other isOutputSignal] ? $other : ""} }] ""]
        }
        foreach other $others {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            if {[[$other getMTerm] getName] eq "SI" || [string match bypass_scan_* [$peer getName]]} continue
            lassign [centre $peer] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return "" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Runs of abutting fillers in a row, each as start, end and the fillers
proc filler_runs {list} {
    set runs {}
    set run {}
    foreach item $list {
        lassign $item low high inst
        if {[llength $run] && $low == [lindex $run 1]} {
            lset run 1 $high
            lset run 2 [concat [lindex $run 2] [list $item]]
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [list $low $high [list $item]]
        }
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

proc place_into_fillers {cells} {
    global block
    set fillers [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {row list} $fillers { dict set fillers $row [lsort -integer -index 0 $list] }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set removed 0
    foreach inst $cells {
        $inst setPlacementStatus NONE
    }
    # Cells next to placed ones go first, the others in later passes
    set waiting [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $cells]
    set ordered {}
    while {[llength $waiting]} {
        set ready {}
        set targets {}
        foreach inst $waiting {
            set target [target_of $inst]
            if {$target ne ""} {
                lappend ready $inst
                lappend targets $target
            }
        }
        if {![llength $ready]} { error "bypass eco: [lmap inst $waiting { $inst getName }] connect to no placed cell" }
        foreach inst $ready target $targets {
            lappend ordered $inst $target
        }
        set waiting [lmap inst $waiting { if {$inst in $ready} continue; set inst }]
        foreach inst $ready { $inst setPlacementStatus PLACED }
    }
    foreach {inst target} $ordered { $inst setPlacementStatus NONE }
    foreach {inst target} $ordered {
        lassign [target_of $inst] x y
        set width [[$inst getMaster] getWidth]
        set best ""
        dict for {row list} $fillers {
            if {abs($row - $y) > 20000} continue
            foreach run [filler_runs $list] {
                lassign $run low high items
                if {$high - $low < $width} continue
                set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
                set left [expr {$low + (($left - $low) / $site_width) * $site_width}]
                set distance [expr {abs($left + $width / 2 - $x) + abs($row - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $left $items] }
            }
        }
        if {$best eq ""} { error "bypass eco: no free sites near [$inst getName]" }
        lassign $best distance row left items
        set orient [[lindex $items 0 2] getOrient]
        set kept {}
        foreach item [dict get $fillers $row] {
            lassign $item low high filler
            if {$high > $left && $low < $left + $width} {
                odb::dbInst_destroy $filler
                incr removed
            } else {
                lappend kept $item
            }
        }
        dict set fillers $row $kept
        $inst setOrient $orient
        $inst setLocation $left $row
        $inst setPlacementStatus PLACED
        puts [format "bypass eco: %-40s %-22s at (%.3f, %.3f), %.1f um from its target" [$inst getName] [[$inst getMaster] getName] [expr {$left / 1000.0}] [expr {$row / 1000.0}] [expr {$distance / 1000.0}]]
    }
    puts "bypass eco: [llength $cells] cells placed, $removed fillers taken out"
    check_placement -verbose
}

place_into_fillers $new_cells

# Supplies, routes of the changed nets, fill
global_connect
destroy_changed_wires $before
set markers [route bypass]
filler_placement -prefix BYPASS_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Timing on the extracted wires, hold of the new paths repaired if short
annotate bypass_routed
lassign [report_stage bypass_routed] setup hold
set hold_margin 4
if {$hold < $hold_margin} {
    set before [snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    place_into_fillers [lmap name [dict keys [changed_cells $before]] { $block findInst $name }]
    global_connect
    destroy_changed_wires $before
    set markers [route bypass_hold]
    filler_placement -prefix BYPASS_FILLER_HOLD_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    annotate bypass_hold
    report_stage bypass_hold
}
check_antennas -report_file $reports/bypass_antennas.rpt

# Final layout
write_db $eco/bypass_eco.odb
write_def $eco/bypass_eco.def
write_verilog $eco/bypass_eco.v
extract_parasitics -ext_model_file $rules
write_spef $eco/bypass_eco.spef
report_design_area > $reports/bypass_area.rpt
report_cell_usage > $reports/bypass_cells.rpt

# The last route must leave no marker
set stream [open $reports/kit_eco_routes.rpt]
set last [lindex [split [string trim [read $stream]] \n] end]
close $stream
if {![regexp {markers (\d+) on signal nets, (\d+) in all} $last -> signal_markers all_markers]} { error "bypass eco: no marker count in '$last'" }
puts "bypass eco: last route leaves $all_markers markers"
if {$all_markers > 0} { error "bypass eco: the last route leaves $all_markers markers, see $reports" }
