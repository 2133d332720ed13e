# Detailed route on the global routes, with the router's check and the antenna check
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 11_groute

set reports $out/reports
set_routing_layers -signal $signal_layers -clock M6-M7

# Markers of the last route that involve a signal net; those between supply straps alone are
# the grid's, which the router leaves as they are
proc signal_markers {file} {
    set stream [open $file]
    set count 0
    foreach line [split [read $stream] \n] {
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
        if {[llength [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]]} { incr count }
    }
    close $stream
    return $count
}

# The channel mouths at the raw groups' inner edges are crowded, and there the router can stop
# with markers left. Each further call goes on from the wires it has, so it runs again while
# signal markers remain, at most three calls in all.
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set markers [signal_markers $reports/route_drc.rpt]
    puts "route: call $call leaves $markers markers on signal nets"
    if {$markers == 0} break
}

check_antennas -report_file $reports/route_antennas.rpt

save_stage 12_route
