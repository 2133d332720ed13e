# Global-route overflow of the saved routes at the router's cut capacity and at the real track capacity
# [OVERFLOW_DB=build/flow/11_groute.odb] [OVERFLOW_OUT=build/overflow] under the layout tool ($(LAYOUT_SIDE) scripts/route_overflow.tcl)

set database [expr {[info exists env(OVERFLOW_DB)] ? $env(OVERFLOW_DB) : "build/flow/11_groute.odb"}]
set out [expr {[info exists env(OVERFLOW_OUT)] ? $env(OVERFLOW_OUT) : "build/overflow"}]

# Tracks each net's wire guides cross, one per net and gcell edge, keyed layer,x,y
proc guide_usage {usage_name} {
    global block columns rows tile
    upvar $usage_name usage
    array unset usage
    set guides 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set edges [dict create]
        foreach guide [$net getGuides] {
            incr guides
            set layer [$guide getLayer]
            if {[$guide getViaLayer] ne $layer} continue
            set name [$layer getName]
            set box [$guide getBox]
            set x0 [expr {[$box xMin] / $tile}]
            set y0 [expr {[$box yMin] / $tile}]
            set x1 [expr {min(([$box xMax] - 1) / $tile, $columns - 1)}]
            set y1 [expr {min(([$box yMax] - 1) / $tile, $rows - 1)}]
            if {$x0 != $x1 && $y0 != $y1} { error "guide of [$net getName] on $name spans gcells both ways" }
            if {$x0 != $x1} {
                if {[$layer getDirection] ne "HORIZONTAL"} { error "guide of [$net getName] runs across $name" }
                for {set x $x0} {$x < $x1} {incr x} { dict set edges $name,$x,$y0 1 }
            } elseif {$y0 != $y1} {
                if {[$layer getDirection] ne "VERTICAL"} { error "guide of [$net getName] runs across $name" }
                for {set y $y0} {$y < $y1} {incr y} { dict set edges $name,$x0,$y 1 }
            }
        }
        foreach key [dict keys $edges] { incr usage($key) }
    }
    set fingerprint $guides
    foreach name $::layers {
        set sum 0
        foreach key [array names usage $name,*] { incr sum $usage($key) }
        lappend fingerprint $sum
    }
    return $fingerprint
}

# Capacity and usage of every gcell edge as the router holds them, one flat list a layer
proc read_grid {state} {
    global block tech layers columns rows capacity usage
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "no gcell grid after the $state count" }
    if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
        error "the gcell grid changed size in the $state count"
    }
    foreach name $layers {
        set layer [$tech findLayer $name]
        set caps {}
        set uses {}
        for {set y 0} {$y < $rows} {incr y} {
            for {set x 0} {$x < $columns} {incr x} {
                lappend caps [expr {int([$grid getCapacity $layer $x $y])}]
                lappend uses [expr {int([$grid getUsage $layer $x $y])}]
            }
        }
        set capacity($state,$name) $caps
        set usage($state,$name) $uses
    }
}

# Recount of the global route in memory, so that the grid holds the capacity of the adjustments now set
proc recount {} {
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
}

proc count {} {
    global database out block tech layers columns rows tile capacity usage wire

    file mkdir $out
    file delete $out/route_overflow.rpt $out/congestion_grid.txt
    if {![file exists $database]} { error "no file $database" }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$database holds no design" }
    set tech [ord::get_db_tech]

    # Layers and the router's cut
    set lowest [$block getMinRoutingLayer]
    set highest [$block getMaxRoutingLayer]
    if {$lowest < 1 || $highest < $lowest} { error "$database names no routing layers" }
    set layers {}
    set cuts {}
    for {set level $lowest} {$level <= $highest} {incr level} {
        set layer [$tech findRoutingLayer $level]
        lappend layers [$layer getName]
        set cut [$layer getLayerAdjustment]
        if {$cut > 0} { lappend cuts "[$layer getName] [format %.0f [expr {100 * $cut}]]%" }
    }

    # Grid and routes as saved
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "$database holds no gcell grid, so no global route" }
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    if {$columns < 2 || $rows < 2} { error "gcell grid of $columns x $rows" }
    set tile [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    if {[lindex [$grid getGridX] 0] != 0 || [lindex [$grid getGridY] 0] != 0 || [lindex [$grid getGridY] 1] != $tile} {
        error "gcell grid does not start at the origin with square gcells"
    }
    read_grid saved
    set routes [guide_usage wire]
    if {[lindex $routes 0] == 0} { error "$database holds no route guides" }
    if {[tcl::mathop::+ {*}[lrange $routes 1 end]] == 0} { error "the guides of $database cross no gcell edge" }
    foreach name $layers {
        if {[tcl::mathop::+ {*}$capacity(saved,$name)] == 0} { error "no capacity on $name" }
    }

    # The recount at the saved cut must give back the saved grid, or the routes in memory are not those saved
    recount
    read_grid recount
    foreach name $layers {
        if {$capacity(recount,$name) ne $capacity(saved,$name) || $usage(recount,$name) ne $usage(saved,$name)} {
            error "the recount at the saved cut differs from the saved grid on $name"
        }
    }
    if {[guide_usage check] ne $routes} { error "the recount changed the routes" }

    # Real capacity: no cut on any layer
    foreach name $layers {
        set_global_routing_layer_adjustment $name 0
        if {[[$tech findLayer $name] getLayerAdjustment] != 0} { error "the cut on $name stays" }
    }
    recount
    read_grid real
    if {[guide_usage check] ne $routes} { error "the recount at real capacity changed the routes" }

    # Edges over each capacity
    set lines {}
    lappend lines "Global route of $database: $columns x $rows gcells of [expr {$tile / double([$block getDefUnits])}] um, [lindex $routes 0] guides"
    lappend lines "Cut of the router's capacity: [expr {[llength $cuts] ? [join $cuts {, }] : {none}}]"
    lappend lines ""
    lappend lines [format "%-6s %10s %10s %10s %10s %10s %10s" Layer Wired "Over cut" Tracks "Over real" Tracks "Full real"]
    array set total {wired 0 cut 0 cut_tracks 0 real 0 real_tracks 0 full 0}
    set widened 0
    foreach name $layers {
        array set sum {wired 0 cut 0 cut_tracks 0 real 0 real_tracks 0 full 0}
        set index 0
        foreach cut_cap $capacity(saved,$name) cut_use $usage(saved,$name) real_cap $capacity(real,$name) real_use $usage(real,$name) {
            set x [expr {$index % $columns}]
            set y [expr {$index / $columns}]
            incr index
            set cut_free [expr {$cut_cap - $cut_use}]
            set real_free [expr {$real_cap - $real_use}]
            if {$real_free < $cut_free} { error "$name edge ($x, $y) has fewer free tracks without the cut" }
            if {$real_free > $cut_free} { incr widened }
            if {$cut_free < 0} { incr sum(cut); incr sum(cut_tracks) [expr {-$cut_free}] }
            if {$real_free < 0} { incr sum(real); incr sum(real_tracks) [expr {-$real_free}] }
            if {![info exists wire($name,$x,$y)]} continue
            incr sum(wired)
            if {$real_free == 0} { incr sum(full) }
            set cell [expr {$y * $columns + $x}]
            foreach state {cut real} free [list $cut_free $real_free] {
                if {![info exists fewest($state,$cell)] || $free < $fewest($state,$cell)} { set fewest($state,$cell) $free }
            }
        }
        lappend lines [format "%-6s %10d %10d %10d %10d %10d %10d" $name $sum(wired) $sum(cut) $sum(cut_tracks) $sum(real) $sum(real_tracks) $sum(full)]
        foreach key [array names total] { incr total($key) $sum($key) }
    }
    lappend lines [format "%-6s %10d %10d %10d %10d %10d %10d" Total $total(wired) $total(cut) $total(cut_tracks) $total(real) $total(real_tracks) $total(full)]
    lappend lines ""

    # Where the full gcells gather, by 50 um square
    set square [expr {50 * [$block getDefUnits]}]
    set full_cells 0
    foreach key [array names fewest real,*] {
        if {$fewest($key) > 0} continue
        incr full_cells
        set cell [lindex [split $key ,] 1]
        incr gather([expr {$cell % $columns * $tile / $square}],[expr {$cell / $columns * $tile / $square}])
    }
    lappend lines "Gcells with a wired edge full or over at real capacity: $full_cells"
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [array get gather]]
    foreach {key cells} [lrange $ranked 0 9] {
        lassign [split $key ,] x y
        lappend lines [format "  %4d in the 50 um square at x %3d, y %3d um" $cells [expr {50 * $x}] [expr {50 * $y}]]
    }
    lappend lines ""
    lappend lines "Wired: gcell edges that carry a wire. Over: edges whose usage exceeds the capacity, and by how many tracks."
    lappend lines "Full real: wired edges with no free track at real capacity. Usage counts the tracks that obstructions take as used."
    if {[llength $cuts] && !$widened} { error "no gcell edge gained a track without the cut" }
    set report [open $out/route_overflow.rpt w]
    puts $report [join $lines \n]
    close $report

    # Fewest free tracks of each gcell's wired edges, for the congestion map
    set map [open $out/congestion_grid.txt w]
    puts $map "gcells $columns $rows"
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $map "macro [expr {[$box xMin] / double($tile)}] [expr {[$box yMin] / double($tile)}] [expr {[$box xMax] / double($tile)}] [expr {[$box yMax] / double($tile)}]"
    }
    foreach state {cut real} {
        for {set y 0} {$y < $rows} {incr y} {
            set line "$state $y"
            for {set x 0} {$x < $columns} {incr x} {
                set cell [expr {$y * $columns + $x}]
                append line " " [expr {[info exists fewest($state,$cell)] ? $fewest($state,$cell) : "."}]
            }
            puts $map $line
        }
    }
    close $map
    return [list $total(real) $total(real_tracks) $total(cut) $total(cut_tracks)]
}

if {[catch count result]} {
    puts "route_overflow: FAIL, the count could not run: $result"
    exit 1
}
set report [open $out/route_overflow.rpt]
puts [read $report]
close $report
lassign $result real real_tracks cut cut_tracks
puts "route_overflow: $real gcell edges over the real capacity by $real_tracks tracks; $cut over the cut capacity by $cut_tracks tracks"
exit 0
