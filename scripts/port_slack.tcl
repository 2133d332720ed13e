# Worst port slack of the loaded design, for the hand-off SDC and its read-back
# port_slacks gives setup and hold from the inputs and to the outputs, in ps; write_slacks puts
# them in a file with the digest of the SDC that the session read.

# The worst slack of the timed paths from the inputs or to the outputs. Ports are taken in the
# order of their pin's slack (slack_max or slack_min), and each one's worst path is then found
# alone, until no port left can be worse. Ports held by case analysis, whose pin slack means
# nothing, and ports with no timed path (false paths) are passed over; a side on which no port has
# one fails.
proc worst_port_slack {ports direction side} {
    set property [dict get {max slack_max min slack_min} $side]
    set ranked {}
    foreach port $ports {
        # A port held by case analysis has no timed path, and a search from it never ends
        if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
        set value [get_property $port $property]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend ranked [list $value $port] }
    }
    set worst ""
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry pin_slack port
        if {$worst ne "" && $pin_slack > $worst + 1.0} break
        foreach end [find_timing_paths $direction $port -path_delay $side] {
            set value [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $value < $worst} { set worst $value }
        }
    }
    if {$worst eq ""} { error "port slack: no timed $side path $direction a port" }
    return [format %.3f $worst]
}

proc port_slacks {} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    list \
        setup_from_inputs [worst_port_slack $inputs -from max] \
        hold_from_inputs [worst_port_slack $inputs -from min] \
        setup_to_outputs [worst_port_slack $outputs -to max] \
        hold_to_outputs [worst_port_slack $outputs -to min]
}

proc write_slacks {file sdc figures} {
    set digest [lindex [exec sha256sum $sdc] 0]
    set stream [open $file w]
    puts $stream "sdc $digest"
    foreach {name value} $figures { puts $stream "$name $value" }
    close $stream
}
