# Kit update ECO, first stage: the banned cells of the frozen final layout swapped or remapped, and routed
source [file join [file dirname [info script]] kit_eco_setup.tcl]
load_eco $frozen/14_final.odb
file delete $reports/kit_eco_routes.rpt

# Frozen layout on the updated wires
annotate kit_eco_before
report_stage before

# Banned cells with a legal drive of their function take the next one
set before [snapshot]
remove_fillers
global_route -start_incremental
set swaps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kit_swaps $master]} continue
    if {![$inst swapMaster [find_master [dict get $kit_swaps $master]]]} { error "kit eco: [$inst getName] not swapped from $master" }
    incr swaps
}

# Remap plans, chosen on the updated wires with the swaps in place. An input that goes through
# the plan's inner cell is taken as this much later. Where the banned cell's output has little
# slack, the plan with the best worst input wins; elsewhere the smallest plan serves.
set remap_critical 60.0
set inner_delay 20.0
set remap_plans [dict create]
set timed_plans 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kit_remaps $master]} continue
    set plans [dict get $kit_remaps $master]
    set slacks [dict create]
    set output_slack ""
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[get_property $pin direction] eq "output"} {
            set output_slack $slack
        } else {
            dict set slacks [get_property $pin lib_pin_name] $slack
        }
    }
    set plan [lindex $plans 0]
    if {$output_slack ne "" && $output_slack < $remap_critical} {
        set best ""
        foreach option $plans {
            set worst [tcl::mathfunc::min {*}[lmap {pin slack} $slacks {
                expr {$pin in [dict get $option direct] ? $slack : $slack - $inner_delay}
            }]]
            if {$best eq "" || $worst > $best} {
                set best $worst
                set plan $option
            }
        }
    }
    if {$plan ne [lindex $plans 0]} { incr timed_plans }
    dict set remap_plans [$inst getName] $plan
}
puts "kit eco: [dict size $remap_plans] remap plans, $timed_plans of them other than the smallest for timing"

# Cells without a legal drive of their function are remapped. The outer cell keeps the banned
# cell's name, place and orientation; the inner one is placed beside it.
set remaps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kit_remaps $master]} continue
    set name [$inst getName]
    set plan [dict get $remap_plans $name]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    lassign [dict get $plan outer] outer_master outer_pins
    set outer [odb::dbInst_create $block [find_master $outer_master] $name]
    $outer setOrient $orient
    $outer setLocation {*}$location
    $outer setPlacementStatus PLACED
    [output_iterm $outer] connect [dict get $nets [dict get $plan output]]
    if {[dict exists $plan inner]} {
        lassign [dict get $plan inner] inner_master inner_pins
        set inner_net [odb::dbNet_create $block ${name}_kit_net]
        set inner [odb::dbInst_create $block [find_master $inner_master] ${name}_kit_inner]
        $inner setOrient $orient
        $inner setLocation [expr {[lindex $location 0] + [[$outer getMaster] getWidth]}] [lindex $location 1]
        $inner setPlacementStatus PLACED
        [output_iterm $inner] connect $inner_net
        foreach {pin source} $inner_pins { [$inner findITerm $pin] connect [dict get $nets $source] }
    }
    foreach {pin source} $outer_pins {
        [$outer findITerm $pin] connect [expr {$source eq "inner" ? $inner_net : [dict get $nets $source]}]
    }
    incr remaps
}
puts "kit eco: $swaps cells swapped to the next drive, $remaps remapped"
legalise [changed_cells $before]
global_connect
destroy_changed_wires $before
route banned
check_antennas -report_file $reports/kit_eco_banned_antennas.rpt
write_db $eco/kit_eco_banned.odb
annotate kit_eco_banned
report_stage banned
