# Clock tree: root mux above the clock pins, trunk to the band centre, tree down to gates and leaves
source [file join [file dirname [info script]] setup.tcl]
load_stage 8_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Band between the macro rows, from the feature macros
set die [$block getDieArea]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set band_ly [$die yMin]
set band_uy [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_centre_y} {
        set band_ly [expr {max($band_ly, [$box yMax])}]
    } else {
        set band_uy [expr {min($band_uy, [$box yMin])}]
    }
}
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
proc on_row {y} {
    global core row_height
    expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}
}
proc on_site {x} {
    global core site_width
    expr {[$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width}
}

# Root mux at the band's south edge, right above the clock pins
set pin_x {}
foreach port {core_clk scan_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set root_x [on_site [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]]
set root_y [on_row [expr {$band_ly + [ord::microns_to_dbu $macro_halo_y]}]]
# Every buffer of the tree, the root mux among them, is SLVT. LVT stages took 40 to 60 ps each at
# SS, and with nine levels the insertion sat at 357 ps against the 380 ps cap, which the kit update
# eats into. The tree has some 600 buffers, under 1% of the instances.
set clock_vt SL
set mux [$block findInst u_clock_mux.u_mux]
set mux_master [[$mux getMaster] getName]
$mux swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $mux_master _$clock_vt]]
set select [$block findInst u_clock_mux.u_select_inv]
$mux setLocation $root_x $root_y
$select setLocation [expr {$root_x + [[$mux getMaster] getWidth]}] $root_y
set root_net [[$mux findITerm Y] getNet]

# Each clock gate goes to the centre of the registers it drives, so that it heads its own leaf cluster
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} { error "clock tree: gate [$inst getName] drives nothing" }
    $inst setLocation [on_site [expr {$sum_x / $count}]] [on_row [expr {$sum_y / $count}]]
    lappend gates $gated
}

# Trunk: a driver beside the mux and one at the centre of the band, on the upper layers
set centre_x [on_site [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [on_row [expr {($band_ly + $band_uy) / 2}]]
set trunk_cell BUFx16f_ASAP7_75t_$clock_vt
set trunk {}
proc trunk_buffer {net name x y} {
    global block trunk_cell trunk
    set inst [$block findInst [get_full_name [insert_buffer -net [$net getName] -buffer_cell $trunk_cell \
        -buffer_name $name -net_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]]
    lappend trunk $inst
    [$inst findITerm Y] getNet
}
set trunk_net [trunk_buffer $root_net clock_trunk $root_x [expr {$root_y + $row_height}]]
trunk_buffer $trunk_net clock_band $centre_x $centre_y

# Each macro clock pin takes 25 fF, as much as a whole leaf cluster, so every macro gets a driver
# of its own beside the pin, and the tree sees that driver as one more sink among the registers.
set macro_driver BUFx6f_ASAP7_75t_$clock_vt
set band_margin [ord::microns_to_dbu $macro_halo_y]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [$inst getBBox]
    # nearest free row: above a macro whose pin is at its top, below one whose pin is at its bottom
    if {$y > ([$macro yMin] + [$macro yMax]) / 2} {
        set y [on_row [expr {[$macro yMax] + $band_margin}]]
    } else {
        set y [expr {[on_row [expr {[$macro yMin] - $band_margin}]] - 2 * $row_height}]
    }
    set x [on_site [expr {max([$core xMin], min([$core xMax] - [ord::microns_to_dbu 2.0], $x))}]]
    insert_buffer -load_pins [list "[$inst getName]/clk"] -buffer_cell $macro_driver -buffer_name clock_macro \
        -net_name clock_macro -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Legal places first, then the root and trunk stay where they are
detailed_placement
foreach inst [list $mux $select {*}$trunk] {
    $inst setPlacementStatus FIRM
}

# Upper clock nets (those that reach no register or macro) keep to M6 and M7
set_routing_layers -signal $signal_layers -clock M6-M7

# Tree from the band centre down to the leaf clusters; the tool's own bounds on skew and slew
# and its gate copies come from the options file
set clock_buffers {}
foreach size {4 6f 8 12 12f 16f 24} { lappend clock_buffers BUFx${size}_ASAP7_75t_$clock_vt }
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$clock_vt -apply_ndr none {*}$clock_tree_options
report_cts -out_file $out/reports/cts.rpt

# The tree builder puts a repeater at the end of each long pin wire, right before the mux. The mux
# takes the pin's slew as well, and the repeater only adds a stage to every branch, so it goes.
foreach pin {A1 B1} {
    set net [[$mux findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            remove_buffers [$driver getName]
        }
    }
}

# The outer feature pairs' channels open onto a raw column, so their clock drivers and launch
# registers stand at the raw group's corner, some 60 um from the pins. The write data of those
# macros then arrives late in its half cycle, while their reads have slack to spare, so their
# clock is taken two buffer stages later. They are found by the driver that legalizing moved away.
set delay_cell BUFx2_ASAP7_75t_$clock_vt
set delayed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [$inst findITerm clk]
    while {![string match clock_macro* [[$driver getInst] getName]]} {
        set net [$driver getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] findITerm A] }
        }
        if {$driver eq ""} { error "clock tree: no macro driver above [$inst getName]" }
    }
    set source [[$driver getInst] getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set distance [expr {abs([$source xMin] - [$pin xMin]) + abs([$source yMin] - [$pin yMin])}]
    if {$distance < [ord::microns_to_dbu 20.0]} continue
    set location [list [ord::dbu_to_microns [$source xMin]] [ord::dbu_to_microns [$source yMin]]]
    set load "[[$driver getInst] getName]/A"
    foreach stage {1 2} {
        set buffer [get_full_name [insert_buffer -load_pins [list $load] -buffer_cell $delay_cell \
            -buffer_name clock_macro_delay -net_name clock_macro_delay -location $location]]
        set load "$buffer/A"
    }
    incr delayed
}
puts "clock tree: $delayed macros clocked two stages later"

# Double width and spacing on the pin wires, the trunk, every level above the leaves, and the
# macro clock pins, whose wires reach from the band into the pin channels
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[tree_nets [$output getNet]] }
        }
    }
    return $found
}
set root_net [[$mux findITerm Y] getNet]
set wide [list core_clk scan_clk]
foreach net [tree_nets $root_net] {
    set registers 0
    set macros 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { incr macros }
        if {[regexp {^(SDF|DFF|ICG)} [$master getName]] && ![$iterm isOutputSignal]} { incr registers }
    }
    if {$macros || !$registers} { lappend wide [$net getName] }
}
# Double width is no legal width on M4 to M7 of this kit (even multiples of the minimum
# break the M*.W.3 rules, and the LEF's width tables allow 5x and up), so the rule doubles the spacing alone.
create_ndr -name clock_wide -spacing *2
foreach net [lsort -unique $wide] { assign_ndr -ndr clock_wide -net $net }
puts "clock tree: [llength $wide] nets with double spacing"

# The corner macros of each feature row face a raw column, so their clock wire runs some 60 um
# over it from the band. Around the raw groups' corners the routes are crowded, and a detour
# there doubled that wire and gave 114 ps of slew at the pin, so these wires may not detour.
if {[info procs route_short] ne ""} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm clk] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$span > 20.0} { route_short [$net getName] [expr {1.2 * $span + 5.0}] }
    }
}

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_latency -digits 1 > $out/reports/cts_latency.rpt
report_clock_skew -digits 1 >> $out/reports/cts_latency.rpt
report_worst_slack -max -digits 1 > $out/reports/cts_slack.rpt
report_tns -max -digits 1 >> $out/reports/cts_slack.rpt
report_worst_slack -min -digits 1 >> $out/reports/cts_slack.rpt
report_tns -min -digits 1 >> $out/reports/cts_slack.rpt

save_stage 9_cts
