# Scan chains stitched by location: falling-edge flops first, then rising-edge flops
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_global

set block [ord::get_db_block]

proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# The net behind buffers and inverters that drive this one
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ![is_repeater [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Loads of a net, seen through buffers and inverters
proc loads_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[loads_behind [$output getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Flops, by clock edge
set falling {}
set rising {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master_name -> edge]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} { error "scan stitch: [$inst getName] ($master_name) was not swapped" }
        continue
    }
    set box [$inst getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {$edge eq "L"} { lappend falling $entry } else { lappend rising $entry }
}

# The reset synchronizer's first stage: the flop whose data comes from core_rst_n
set first_stages {}
foreach iterm [loads_behind [$block findNet core_rst_n]] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} { lappend first_stages [$iterm getInst] }
}
if {![llength $first_stages]} { error "scan stitch: no flop takes core_rst_n" }

# Regions of equal count: columns by x, then rows by y in each column
set flops [concat $falling $rising]
set total [llength $flops]
set columns 4
set rows [expr {$scan_chains / $columns}]
set regions {}
set by_x [lsort -integer -index 0 $flops]
for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
    set by_y [lsort -integer -index 1 $part]
    set count [llength $by_y]
    for {set row 0} {$row < $rows} {incr row} {
        lappend regions [lrange $by_y [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
    }
}

# Serpentine order in bands of 5 um
set band [ord::microns_to_dbu 5.0]
proc serpentine {entries} {
    global band
    set keyed {}
    foreach entry $entries {
        set level [expr {[lindex $entry 1] / $band}]
        set x [lindex $entry 0]
        lappend keyed [list $level [expr {$level % 2 ? -$x : $x}] [lindex $entry 2]]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Chains go to the scan ports in the order of their regions from west to east
foreach entry $falling { set is_falling([lindex $entry 2]) 1 }
set chains {}
foreach region $regions {
    set region_falling {}
    set region_rising {}
    foreach entry $region {
        if {[info exists is_falling([lindex $entry 2])]} { lappend region_falling $entry } else { lappend region_rising $entry }
    }
    set order [concat [serpentine $region_falling] [serpentine $region_rising]]
    # never end on the synchronizer's first stage
    if {[lindex $order end] in $first_stages} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap entry $region { lindex $entry 0 }]] / max(1, [llength $region])}]
    lappend chains [list $x $order]
}
set chains [lmap chain [lsort -integer -index 0 $chains] { lindex $chain 1 }]

set scan_mode_net [$block findNet scan_mode]
set report [open $out/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set net [$block findNet "scan_in\[$index\]"]
    if {$net eq "NULL"} { error "scan stitch: no net scan_in\[$index\]" }
    set link 0
    foreach inst $chain {
        set test_input [$inst findITerm SI]
        if {[$test_input getNet] ne "NULL"} { $test_input disconnect }
        $test_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${index}_[incr link]"]
            $output connect $net
        }
    }

    # Every flop passes QN on, so a chain of odd length gets an inverter after its last flop
    # and every chain shifts scan_in to scan_out uninverted
    if {[llength $chain] % 2} {
        set last_box [[lindex $chain end] getBBox]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] "scan_out_inverter_$index"]
        $inverter setLocation [$last_box xMax] [$last_box yMin]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_link_$index"]
        [$inverter findITerm Y] connect $net
    }

    # The gate that passes the chain to scan_out while scan_mode is high: its input that
    # does not come from scan_mode now takes the last flop of the chain
    set port_net [$block findNet "scan_out\[$index\]"]
    set gate ""
    foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set gate [$iterm getInst] } }
    while {$gate ne "" && [is_repeater $gate]} {
        set gate_net [[$gate findITerm A] getNet]
        set gate ""
        foreach iterm [$gate_net getITerms] { if {[$iterm isOutputSignal]} { set gate [$iterm getInst] } }
    }
    if {$gate eq ""} { error "scan stitch: no gate drives scan_out\[$index\]" }
    set free {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [source_net [$iterm getNet]] ne $scan_mode_net} { lappend free $iterm }
    }
    if {[llength $free] != 1} { error "scan stitch: [$gate getName] before scan_out\[$index\] has [llength $free] inputs apart from scan_mode" }
    [lindex $free 0] disconnect
    [lindex $free 0] connect $net

    set falling_count [llength [lmap inst $chain { if {![info exists is_falling($inst)]} continue; set inst }]]
    puts [format "scan chain %2d: %5d flops, %5d falling first, ends at %s" $index [llength $chain] $falling_count [[lindex $chain end] getName]]
    puts $report "chain $index scan_in\[$index\] [llength $chain] $falling_count"
    foreach inst $chain { puts $report "  [$inst getName]" }
    incr index
}
close $report

save_stage 6_stitch
