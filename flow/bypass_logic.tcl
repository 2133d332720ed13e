# Bypass mode logic of release 1.1, added to a netlist in the database: the MODE register, the
# fallback select and the status bit. Sourced by the layout ECO and by the patched synthesis.

# Lookup by the names that the netlist prints, with the database's escapes
proc find_instance {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "bypass eco: no instance $name"
}

proc pin_net {inst_name pin} {
    set iterm [[find_instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "bypass eco: $inst_name/$pin has no net" }
    $iterm getNet
}

proc flop_output {register} {
    pin_net "$register\$_DFF_P_" QN
}

set new_cells {}
proc add_cell {name master connections} {
    global block new_cells
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} { error "bypass eco: no master $master" }
    set inst [odb::dbInst_create $block $library_cell $name]
    if {$inst eq "NULL"} { error "bypass eco: cannot create $name" }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "bypass eco: $master has no pin $pin" }
        $iterm connect $net
    }
    lappend new_cells $inst
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "bypass eco: cannot create net $name" }
    return $net
}

# An existing pin moves onto a new net; its old net comes back for the new cell to read
proc take_pin {inst_name pin net} {
    set iterm [[find_instance $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# Buffers and inverters, by master name
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "bypass eco: [$inst getName] drives no net"
}

# The net and its copies through buffers
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [net_loads [lindex $copies $index]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} { lappend copies [output_net $inst] }
        }
    }
    return $copies
}

# The first inverter, by name, that reads the net or one of its buffered copies, and its output
proc inverted_net {net what} {
    set inverters {}
    foreach copy [buffered_copies $net] {
        foreach iterm [net_loads $copy] {
            set inst [$iterm getInst]
            if {[is_inverter $inst]} { lappend inverters [list [$inst getName] $inst] }
        }
    }
    if {![llength $inverters]} { error "bypass eco: no inverter of $what" }
    output_net [lindex [lsort -index 0 $inverters] 0 1]
}

# The driving net of an output port, behind the port's buffers, so that the port keeps a
# buffer of its own; in a netlist without port buffers the port's own net
proc port_source {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "bypass eco: no port $port" }
    set net [$bterm getNet]
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
        if {![llength [$net getBTerms]]} { return $net }
        set driver [net_driver $net]
    }
    return $net
}

# Nets the patch reads, found by function since their drivers' names differ between the
# synthesized netlist and the layout and from one synthesis to the next: the configuration
# unit's reset (the inverse of its reset stage's QN), m_axis_tready inverted and m_axis_tvalid.
# The caller names the flop cell.
set reset [inverted_net [flop_output {reset_stage_two[2]}] "the configuration unit's reset"]
set write_n [flop_output u_config.stage_write]
set data_n [flop_output {u_config.stage_data[0]}]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set address_n($bit) [flop_output "u_config.stage_address\[$bit\]"]
}
set ready_n [inverted_net [[$block findBTerm m_axis_tready] getNet] m_axis_tready]
set valid [port_source m_axis_tvalid]
set sending_n [flop_output u_axis_out.status_sending]
set pending_n [flop_output u_axis_out.status_pending]
foreach bit {0 1 2 3} {
    set beat_n($bit) [flop_output "u_axis_out.status_beat\[$bit\]"]
}
set mode_clock [pin_net {u_config.stage_write$_DFF_P_} CLK]
set snap_clock [pin_net {u_axis_out.snap_code[0]$_DFF_P_} CLK]

# Mode register at 0x004, loaded when a write stage hits it
set decode_low [new_net bypass_net_decode_low]
set decode_mid [new_net bypass_net_decode_mid]
set decode_high [new_net bypass_net_decode_high]
set decode_hit [new_net bypass_net_decode_hit]
set mode_write [new_net bypass_net_mode_write]
set mode_keep [new_net bypass_net_mode_keep]
set mode_next_n [new_net bypass_net_mode_next_n]
set mode_next [new_net bypass_net_mode_next]
set mode_n [new_net bypass_net_mode_n]
set mode [new_net bypass_net_mode]
add_cell bypass_decode_low AND4x1_ASAP7_75t_L [list A $address_n(0) B $address_n(1) C $address_n(3) D $address_n(4) Y $decode_low]
add_cell bypass_decode_mid AND4x1_ASAP7_75t_L [list A $address_n(5) B $address_n(6) C $address_n(7) D $address_n(8) Y $decode_mid]
add_cell bypass_decode_high AND3x1_ASAP7_75t_L [list A $address_n(9) B $address_n(10) C $address_n(11) Y $decode_high]
add_cell bypass_decode_hit NOR2xp67_ASAP7_75t_L [list A $write_n B $address_n(2) Y $decode_hit]
add_cell bypass_mode_write AND4x1_ASAP7_75t_L [list A $decode_low B $decode_mid C $decode_high D $decode_hit Y $mode_write]
add_cell bypass_mode_keep INVx1_ASAP7_75t_L [list A $mode_write Y $mode_keep]
add_cell bypass_mode_select AO22x1_ASAP7_75t_L [list A1 $mode_write A2 $data_n B1 $mode_keep B2 $mode_n Y $mode_next_n]
add_cell bypass_mode_reset NOR2xp67_ASAP7_75t_L [list A $mode_next_n B $reset Y $mode_next]
set mode_flop [add_cell {u_config.cfg_bypass$_DFF_P_} $bypass_taps(flop) [list CLK $mode_clock D $mode_next QN $mode_n]]
add_cell bypass_mode INVx2_ASAP7_75t_L [list A $mode_n Y $mode]

# Fallback select of the aggregation's first stage
set fallback [new_net bypass_net_fallback]
set fallback_in [take_pin {u_aggregate.carry[0].fallback$_DFF_P_} D $fallback]
add_cell bypass_fallback OR2x2_ASAP7_75t_L [list A $fallback_in B $mode Y $fallback]

# Status snapshot, and bit 11 of beat 0 whenever the output register takes a new beat
set snap_n [new_net bypass_net_snap_n]
set snap [new_net bypass_net_snap]
set take [new_net bypass_net_take]
set beat_zero [new_net bypass_net_beat_zero]
set beat_first [new_net bypass_net_beat_first]
set status_selected [new_net bypass_net_status_selected]
set status_bit [new_net bypass_net_status_bit]
set data_bit [new_net bypass_net_data_bit]
set snap_flop [add_cell {u_axis_out.snap_bypass$_DFF_P_} $bypass_taps(flop) [list CLK $snap_clock D $mode QN $snap_n]]
add_cell bypass_snap INVx1_ASAP7_75t_L [list A $snap_n Y $snap]
add_cell bypass_take NAND2x1p5_ASAP7_75t_L [list A $ready_n B $valid Y $take]
add_cell bypass_beat_zero AND4x1_ASAP7_75t_L [list A $beat_n(0) B $beat_n(1) C $beat_n(2) D $beat_n(3) Y $beat_zero]
add_cell bypass_beat_first OR2x2_ASAP7_75t_L [list A $sending_n B $beat_zero Y $beat_first]
add_cell bypass_status_selected NAND2xp5_ASAP7_75t_L [list A $pending_n B $sending_n Y $status_selected]
add_cell bypass_status_bit AND4x1_ASAP7_75t_L [list A $take B $beat_first C $status_selected D $snap Y $status_bit]
set data_in [take_pin {u_axis_out.m_axis_tdata[11]$_DFF_P_} D $data_bit]
add_cell bypass_data_bit OR2x2_ASAP7_75t_L [list A $data_in B $status_bit Y $data_bit]
