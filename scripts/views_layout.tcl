# Hand-off views of a final layout: abstract and pin order
# VIEW_DB=... VIEWS=... run in the layout tool

set db $env(VIEW_DB)
set views $env(VIEWS)
foreach file [list $db] {
    if {![file exists $file]} { error "views: no file $file" }
}
file mkdir $views

read_db $db
set block [ord::get_db_block]
if {[$block getName] ne "remosaic"} { error "views: $db holds [$block getName], not remosaic" }

# Abstract
# Every layer the block uses is blocked over the whole outline. Signals use M1 to M7 and the
# supply mesh M8 and M9 everywhere, so the parent can route over no part of it.
write_abstract_lef -bloat_occupied_layers $views/remosaic.lef

# Pin order
set die [$block getDieArea]
set unit [expr {double([$block getDefUnits])}]
set edge_rank {west 0 south 1 east 2 north 3}
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} { error "views: $name has [llength $boxes] pin shapes, not one" }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        error "views: $name lies on no edge of the die"
    }
    if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    }
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list [dict get $edge_rank $edge] $name $direction $edge [[$box getTechLayer] getName] $position]
}
if {![llength $rows]} { error "views: no signal pins in $db" }

set rows [lsort -integer -index 0 [lsort -real -index 5 $rows]]

set stream [open $views/remosaic_pins.csv w]
puts $stream "pin,direction,edge,layer,position_um"
foreach row $rows {
    lassign $row rank name direction edge layer position
    puts $stream [format "%s,%s,%s,%s,%.3f" $name $direction $edge $layer $position]
}
close $stream
puts "views: [llength $rows] signal pins and abstract of $db written to $views"
