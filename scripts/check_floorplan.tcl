# Holds the placed remosaic level to its floorplan and scan targets; exits 1 on any miss
# openroad -exit scripts/check_floorplan.tcl  (FLOW_OUT, FLOORPLAN_DEF and PLACED_DEF may point elsewhere)

source flow/settings.tcl
set out [expr {[info exists env(FLOW_OUT)] ? $env(FLOW_OUT) : "build/flow"}]
set floorplan_def [expr {[info exists env(FLOORPLAN_DEF)] ? $env(FLOORPLAN_DEF) : "$out/2_floorplan.def"}]
set placed_def [expr {[info exists env(PLACED_DEF)] ? $env(PLACED_DEF) : "$out/8_place.def"}]

set misses {}
proc miss {text} { global misses; lappend misses $text; puts "MISS $text" }
proc note {text} { puts "  $text" }

proc load {def} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    foreach file [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x128.lef $lef/fakeram7_256x256.lef] {
        if {[[ord::get_db] findLib [file rootname [file tail $file]]] eq "NULL"} { read_lef $file }
    }
    read_def $def
    return [ord::get_db_block]
}

proc um {value} { expr {[ord::dbu_to_microns $value]} }
proc rect_of {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc box_of {object} { rect_of [$object getBBox] }
proc area_of {inst} { lassign [box_of $inst] x1 y1 x2 y2; expr {($x2 - $x1) * ($y2 - $y1)} }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}
}

proc run_checks {} {
    global floorplan_def placed_def
    foreach file [list $floorplan_def $placed_def] {
        if {![file exists $file]} { miss "no file $file"; return }
    }

    set block [load $placed_def]
    lassign [rect_of [$block getDieArea]] die_lx die_ly die_ux die_uy

    # Starting utilization, from the synthesized cells in the floorplan's DEF
    set core_area [expr {($die_ux - $die_lx - 2 * $::core_margin) * ($die_uy - $die_ly - 2 * $::core_margin)}]
    set stream [open $floorplan_def]
    set text [read $stream]
    close $stream
    set start [string first "\nCOMPONENTS" $text]
    set components [string range $text $start [string first "\nEND COMPONENTS" $text $start]]
    set used 0.0
    foreach {-> master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { miss "the floorplan holds an unknown cell $master_name"; continue }
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start [expr {$used / $core_area}]
    note [format "starting utilization %.2f%% (target %.0f%%)" [expr {100 * $start}] [expr {100 * $::core_utilization}]]
    if {abs($start - $::core_utilization) > 0.005} { miss [format "starting utilization %.2f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $::core_utilization}]] }

    set die_width [expr {$die_ux - $die_lx}]
    set die_height [expr {$die_uy - $die_ly}]
    set core [list [expr {$die_lx + $::core_margin}] [expr {$die_ly + $::core_margin}] [expr {$die_ux - $::core_margin}] [expr {$die_uy - $::core_margin}]]
    lassign $core core_lx core_ly core_ux core_uy
    note [format "die %.2f x %.2f um" $die_width $die_height]
    if {abs($die_width / $die_height - $::die_aspect) > 0.005 * $::die_aspect} { miss [format "die aspect %.4f, not %.4f" [expr {$die_width / $die_height}] $::die_aspect] }

    set used 0.0
    foreach inst [$block getInsts] { set used [expr {$used + [area_of $inst]}] }
    note [format "placed utilization %.2f%%" [expr {100 * $used / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

    check_macros $block $core
    check_pins $block $die_lx $die_ly $die_ux $die_uy
    check_layers $block
    check_chains $block
}

# Macros: no rotation, feature rows north and south with their clock pins toward the band,
# raw groups at the ends of the band, facing pairs around pin channels that hold no cells
proc pins_east {orient} { expr {$orient in {MY R180}} }
proc check_macros {block core} {
    lassign $core core_lx core_ly core_ux core_uy
    set macros {}
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
    if {[llength $macros] != 42} { miss "[llength $macros] macros, not 42" }
    set centre [expr {($core_lx + $core_ux) / 2.0}]
    set band_ly $core_ly
    set band_uy $core_uy
    foreach inst $macros {
        set name [$inst getName]
        set orient [$inst getOrient]
        lassign [box_of $inst] x1 y1 x2 y2
        if {$orient ni {R0 MX MY R180}} { miss "$name is turned ($orient)"; continue }
        if {$x1 < $core_lx - 1e-3 || $x2 > $core_ux + 1e-3 || $y1 < $core_ly - 1e-3 || $y2 > $core_uy + 1e-3} { miss "$name lies outside the core" }
        if {![regexp {slot_(\d+)} $name -> slot]} { miss "$name has no slot in its name"; continue }
        switch [[$inst getMaster] getName] {
            fakeram7_256x256 {
                if {$slot <= 2} {
                    if {$core_uy - $y2 > 1.0} { miss "$name (slot $slot) is not in the north row" }
                    if {$orient ni {MX R180}} { miss "$name in the north row has its clock pin away from the band ($orient)" }
                    set band_uy [expr {min($band_uy, $y1)}]
                } else {
                    if {$y1 - $core_ly > 1.0} { miss "$name (slot $slot) is not in the south row" }
                    if {$orient ni {R0 MY}} { miss "$name in the south row has its clock pin away from the band ($orient)" }
                    set band_ly [expr {max($band_ly, $y2)}]
                }
            }
            fakeram_256x128 {
                if {($slot <= 2) != ($x2 < $centre)} { miss "$name (slot $slot) is not in the [expr {$slot <= 2 ? {west} : {east}}] group" }
            }
            default { miss "$name is an unknown macro" }
        }
    }
    set ::band [list $band_ly $band_uy]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        lassign [box_of $inst] x1 y1 x2 y2
        if {$y1 < $band_ly - 1e-3 || $y2 > $band_uy + 1e-3} { miss "[$inst getName] is not in the band" }
    }

    # In front of each pin edge: another macro's pin edge across a channel, or open band
    set channels {}
    foreach inst $macros {
        set name [$inst getName]
        lassign [box_of $inst] x1 y1 x2 y2
        set east [pins_east [$inst getOrient]]
        set edge [expr {$east ? $x2 : $x1}]
        set nearest ""
        set gap 1e9
        foreach other $macros {
            if {$other eq $inst} continue
            lassign [box_of $other] ox1 oy1 ox2 oy2
            if {$oy1 >= $y2 - 1e-3 || $oy2 <= $y1 + 1e-3} continue
            set distance [expr {$east ? $ox1 - $x2 : $x1 - $ox2}]
            if {$distance > -1e-3 && $distance < $gap} { set gap $distance; set nearest $other }
        }
        if {$nearest eq "" || $gap > $::channel_max + 1e-3} continue
        if {[pins_east [$nearest getOrient]] == $east} { miss "[format %.2f $gap] um in front of the pins of $name stands the back of [$nearest getName]"; continue }
        set limit [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $::raw_channel : $::channel_min}]
        if {$gap < $limit - 1e-3} { miss "$name and [$nearest getName] face across [format %.2f $gap] um, under $limit" }
        lassign [box_of $nearest] ox1 oy1 ox2 oy2
        lappend channels [list [expr {min($edge, $east ? $ox1 : $ox2)}] [expr {max($y1, $oy1)}] [expr {max($edge, $east ? $ox1 : $ox2)}] [expr {min($y2, $oy2)}]]
    }
    note "[expr {[llength $channels] / 2}] pin channels"
    set crowded 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [box_of $inst]
        foreach channel $channels {
            if {[overlap $cell $channel]} {
                if {[incr crowded] <= 5} { miss "[$inst getName] lies in a pin channel" }
                break
            }
        }
    }
    if {$crowded > 5} { miss "[expr {$crowded - 5}] more cells lie in pin channels" }
}

# Pins: stream in and out at the band's mid height on the west and east edges, clock, reset
# and test at the middle of the south edge, each on the layers of its edge
proc check_pins {block die_lx die_ly die_ux die_uy} {
    lassign $::band band_ly band_uy
    set band_mid [expr {($band_ly + $band_uy) / 2.0}]
    set die_mid [expr {($die_lx + $die_ux) / 2.0}]
    set sides {}
    foreach {edge patterns} [list west $::west_ports east $::east_ports south $::south_ports] {
        foreach pattern $patterns { dict set sides $pattern $edge }
    }
    set placed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set edge ""
        dict for {pattern side} $sides { if {[string match $pattern $name]} { set edge $side } }
        if {$edge eq ""} { miss "port $name belongs to no edge"; continue }
        set pins [$bterm getBPins]
        if {![llength $pins]} { miss "port $name has no pin"; continue }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                switch $edge {
                    west  { set ok [expr {[um [$box xMin]] - $die_lx < 0.1 && abs($y - $band_mid) < 30.0 && $layer in $::side_layers}] }
                    east  { set ok [expr {$die_ux - [um [$box xMax]] < 0.1 && abs($y - $band_mid) < 30.0 && $layer in $::side_layers}] }
                    south { set ok [expr {[um [$box yMin]] - $die_ly < 0.1 && abs($x - $die_mid) < 40.0 && $layer in $::south_layers}] }
                }
                if {!$ok} { miss [format "pin %s on %s at (%.2f, %.2f) is off its place on the %s edge" $name $layer $x $y $edge] }
            }
        }
        incr placed
    }
    note "$placed signal pins"
}

# Routing: signals on M1 to the top signal layer, supply pins on M9
proc check_layers {block} {
    foreach setting [list $::signal_layers $::clock_layers] {
        if {[lindex [split $setting -] end] ne "M7"} { miss "routing layers $setting do not end at M7" }
    }
    set top [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            set layers {}
            foreach bterm [$net getBTerms] { foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] } } }
            if {"M9" ni $layers} { miss "supply [$net getName] has no pin on M9" }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top} { miss "net [$net getName] is routed above M7"; break }
        }
    }
}

# Scan: chains from scan_in to scan_out through every flop once, falling-edge flops first,
# lengths balanced, none ending on the reset synchronizer's first stage
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }
proc reach {net {through_gate 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
            lappend found [list $pin $inst]
        } elseif {[is_repeater $inst] || $through_gate} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reach [$output getNet] [expr {[is_repeater $inst] ? $through_gate : 0}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] } }
    return $found
}

proc check_chains {block} {
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} { incr flops }
        if {[regexp {^(DFF|DHL|DLL)} $master]} { miss "[$inst getName] ($master) is not a scan flop" }
    }
    set first_stages {}
    set reset_net [$block findNet core_rst_n]
    if {$reset_net eq "NULL"} { miss "no net core_rst_n" } else {
        foreach hit [reach $reset_net] { if {[lindex $hit 0] eq "D"} { lappend first_stages [lindex $hit 1] } }
    }
    set seen [dict create]
    set lengths {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set net [$block findNet "scan_in\[$index\]"]
        if {$net eq "NULL"} { miss "no net scan_in\[$index\]"; continue }
        set chain {}
        set falling_done 0
        set end ""
        while {1} {
            set hits [reach $net]
            set next [lmap hit $hits { if {[lindex $hit 0] ne "SI"} continue; lindex $hit 1 }]
            if {[llength $next] > 1} { miss "chain $index forks after [llength $chain] flops"; break }
            if {![llength $next]} {
                set ports [lmap hit [reach $net 1] { if {[lindex $hit 0] ne "port"} continue; lindex $hit 1 }]
                set end [expr {"scan_out\[$index\]" in $ports ? "scan_out\[$index\]" : [join $ports ,]}]
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $seen $inst]} { miss "[$inst getName] sits in chains [dict get $seen $inst] and $index"; break }
            dict set seen $inst $index
            set edge [string index [[$inst getMaster] getName] 3]
            if {$edge eq "L" && $falling_done} { miss "chain $index has falling-edge [$inst getName] behind a rising-edge flop" }
            if {$edge eq "H"} { set falling_done 1 }
            lappend chain $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { miss "chain $index stops at [$inst getName], whose output is open"; break }
        }
        if {$end ne "scan_out\[$index\]"} { miss "chain $index ends at '$end', not scan_out\[$index\]" }
        if {[llength $chain] && [lindex $chain end] in $first_stages} { miss "chain $index ends on the reset synchronizer's first stage" }
        lappend lengths [llength $chain]
    }
    if {[dict size $seen] != $flops} { miss "the chains hold [dict size $seen] of $flops flops" }
    if {[llength $lengths]} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        note "[llength $lengths] chains of $shortest to $longest flops, $flops flops in all"
        if {$longest - $shortest > 2} { miss "chain lengths run from $shortest to $longest" }
    }
}

if {[catch run_checks failure]} {
    puts "MISS the check could not run: $failure"
    exit 1
}
if {[llength $misses]} {
    puts "check_floorplan: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
