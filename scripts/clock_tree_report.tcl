# Insertion delay and skew of core_clk at every flop and macro clock pin, one corner a run; exits 1 above the limits
# CLOCK_DEF=... CLOCK_CORNER=SS|FF [CLOCK_SPEF=...] [CLOCK_REPORT=...] openroad -exit scripts/clock_tree_report.tcl

set insertion_limit 380.0
set skew_limit 60.0

set def $env(CLOCK_DEF)
set corner $env(CLOCK_CORNER)
set spef [expr {[info exists env(CLOCK_SPEF)] ? $env(CLOCK_SPEF) : ""}]
set report_file [expr {[info exists env(CLOCK_REPORT)] ? $env(CLOCK_REPORT) : ""}]
if {$corner ni {SS FF}} { error "clock report: corner $corner is neither SS nor FF" }
foreach file [concat [list $def] $spef] {
    if {![file exists $file]} { error "clock report: no file $file" }
}

# Views of the corner
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x256.lib
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x256} {
    read_lef $platform/lef/$lef.lef
}
read_def $def

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Sinks: register clock pins, with the edge they take, and the macros' clock pins
set period [get_property [get_clocks core_clk] period]
set sinks {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} continue
    set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
    lappend sinks [list $pin $edge [expr {$edge eq "fall" ? "falling flop" : "rising flop"}]]
}
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    lappend sinks [list [get_pins -of_objects $inst -filter "name == clk"] rise macro]
}
if {[llength $sinks] < 1000} { error "clock report: only [llength $sinks] sinks found" }

# Arrival of an edge at a pin, early and late, less the edge's ideal time
proc arrivals {pin edge} {
    global period
    set vertex [lindex [$pin vertices] 0]
    set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL" || $path eq ""} { return {} }
        lappend times [expr {[sta::time_sta_ui [$path arrival]] - $offset}]
    }
    return $times
}

# Insertion counts from the core_clk pin: the arrival at the pin itself is the parent's driver,
# which the constraints model with a cell, and is taken off. It is reported alongside.
set at_pin {}
foreach edge {rise fall} {
    set times [arrivals [sta::get_port_pin [get_ports core_clk]] $edge]
    if {![llength $times]} { error "clock report: no $edge edge at the core_clk pin" }
    dict set at_pin $edge $times
}

# Insertion of each sink is the middle of its early and late arrival of the active edge
set rows {}
set unclocked {}
foreach sink $sinks {
    lassign $sink pin edge kind
    set times [arrivals $pin $edge]
    if {![llength $times]} { lappend unclocked [get_full_name $pin]; continue }
    lassign $times early late
    lassign [dict get $at_pin $edge] pin_early pin_late
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [$vertex slew $edge max]]
    lappend rows [list [expr {($early - $pin_early + $late - $pin_late) / 2.0}] $late $slew $kind [get_full_name $pin]]
}
if {[llength $unclocked]} {
    error "clock report: [llength $unclocked] sinks see no core_clk edge, such as [lrange $unclocked 0 4]"
}

proc summary {rows} {
    set values [lmap row $rows { lindex $row 0 }]
    set slews [lmap row $rows { lindex $row 2 }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%6d sinks  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps, largest slew %5.1f ps" \
        [llength $rows] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}] \
        [tcl::mathfunc::max {*}$slews]
}

set lines [list "core_clk at $corner from [file tail $def] ([expr {$spef eq "" ? "placement estimate" : "extracted [file tail $spef]"}])"]
lappend lines [format "arrival at the pin %.1f ps (rise, middle of early and late), latest arrival at a sink %.1f ps from the clock's edge" \
    [expr {[tcl::mathop::+ {*}[dict get $at_pin rise]] / 2.0}] [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]]]
lappend lines "all            [summary $rows]"
foreach kind {"rising flop" "falling flop" macro} {
    set part [lsearch -all -inline -index 3 $rows $kind]
    if {[llength $part]} { lappend lines [format "%-14s %s" $kind [summary $part]] }
}
set sorted [lsort -real -index 0 $rows]
lappend lines "earliest sinks"
foreach row [lrange $sorted 0 4] { lappend lines [format "  %6.1f ps  %s" [lindex $row 0] [lindex $row 4]] }
lappend lines "latest sinks"
foreach row [lrange $sorted end-4 end] { lappend lines [format "  %6.1f ps  %s" [lindex $row 0] [lindex $row 4]] }
lappend lines "slowest edges"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 4] { lappend lines [format "  %6.1f ps  %s" [lindex $row 2] [lindex $row 4]] }

# Latency by stage along the path to the latest sink of each kind: the cells from the pin down,
# each with its own delay and the wire delay in front of it
proc stage_of {name master} {
    if {[string match ICG* $master]} { return "clock gate" }
    if {[string match u_clock_mux* $name]} { return "root mux" }
    if {[regexp {^clock_(trunk|band)} $name]} { return trunk }
    if {[string match clock_macro* $name]} { return "macro driver" }
    return "tree buffer"
}
proc clock_path {pin} {
    set chain {}
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set input [get_pins -of_objects $cell -filter "direction == input && name != SE && name != ENA && name != S"]
        if {[string match AO22* $master]} { set input [get_pins -of_objects $cell -filter "name == A1"] }
        set chain [linsert $chain 0 [list $pin $driver [lindex $input 0] [get_full_name $cell] $master]]
        set pin [lindex $input 0]
    }
    return $chain
}
foreach kind {"rising flop" "falling flop" macro} {
    set part [lsort -real -index 0 [lsearch -all -inline -index 3 $rows $kind]]
    if {![llength $part]} continue
    set sink [get_pins [lindex $part end 4]]
    set edge [expr {$kind eq "falling flop" ? "fall" : "rise"}]
    set totals [dict create "pin wire" 0.0 "root mux" 0.0 trunk 0.0 "tree buffer" 0.0 "clock gate" 0.0 "macro driver" 0.0 wires 0.0]
    set previous [lindex [dict get $at_pin $edge] 1]
    set first 1
    foreach link [clock_path $sink] {
        lassign $link load driver input name master
        set at_input [lindex [arrivals $input $edge] 1]
        set at_output [lindex [arrivals $driver $edge] 1]
        if {$at_input eq "" || $at_output eq ""} { error "clock report: no arrival along the path to [get_full_name $sink]" }
        set wire [expr {$first ? "pin wire" : "wires"}]
        dict set totals $wire [expr {[dict get $totals $wire] + $at_input - $previous}]
        set stage [stage_of $name $master]
        dict set totals $stage [expr {[dict get $totals $stage] + $at_output - $at_input}]
        set previous $at_output
        set first 0
    }
    set at_sink [lindex [arrivals $sink $edge] 1]
    dict set totals wires [expr {[dict get $totals wires] + $at_sink - $previous}]
    set parts {}
    dict for {stage value} $totals { lappend parts [format "%s %.1f" $stage $value] }
    lappend lines [format "latest %s by stage (late, ps): %s" $kind [join $parts ", "]]
}

set insertion [lindex $sorted end 0]
set skew [expr {$insertion - [lindex $sorted 0 0]}]
set misses {}
if {$insertion > $insertion_limit} { lappend misses [format "insertion %.1f ps over %.0f ps" $insertion $insertion_limit] }
if {$skew > $skew_limit} { lappend misses [format "skew %.1f ps over %.0f ps" $skew $skew_limit] }
lappend lines [format "%s %s insertion_ps %.1f skew_ps %.1f" [expr {[llength $misses] ? "FAIL" : "PASS"}] $corner $insertion $skew]
foreach miss $misses { lappend lines "MISS $miss" }

puts [join $lines \n]
if {$report_file ne ""} {
    set stream [open $report_file w]
    puts $stream [join $lines \n]
    close $stream
}
if {[llength $misses]} { exit 1 }
