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

# Macro inputs near their setup limit whose wire the router took round a detour. The outer
# feature macros' write data crosses a raw column from the band, and a wire of over twice its
# span there took 100 ps from driver to pin once the kit update's capacitance was on it. Such a
# net is wired anew on the upper layers within 1.2 times its span (the layout options' own
# bound; without them the net keeps its wire).
set detour_slack 20.0
set detour_ratio 1.4
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set length 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
    ord::dbu_to_microns $length
}
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc shorten_detours {} {
    global block detour_slack detour_ratio
    if {[info procs route_short] eq ""} {
        puts "kit eco: no bound on route length in this layout tool, detours stay"
        return 0
    }
    set shortened 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set slack [get_property [get_pins [$iterm getName]] slack_max]
            if {$slack eq "" || $slack >= $detour_slack} continue
            set span [net_span $net]
            set length [wire_length $net]
            if {$length <= $detour_ratio * $span} continue
            puts [format "kit eco: %s slack %.1f ps, wire %.1f um over a span of %.1f um, wired anew" \
                [$iterm getName] $slack $length $span]
            route_short [$net getName] [expr {1.2 * $span + 5.0}]
            odb::dbWire_destroy [$net getWire]
            incr shortened
        }
    }
    return $shortened
}

# Repair rounds on the extracted wires: slew and load, setup, then hold. The clock tree and the
# logic stay: no cell moves, no rebuilt cones.
for {set round 1} {$round <= $repair_rounds && ($setup < $setup_aim || $hold < 0 || $markers > 0)} {incr round} {
    set before [snapshot]
    global_route -start_incremental
    if {$round == 1} { puts "kit eco: [shorten_detours] detoured macro inputs wired anew" }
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
