# Outline, macros, pins and taps
source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design remosaic
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { global dbu; expr {double($value) / $dbu} }

# Outline, fixed at the RTL freeze. It was sized then for a 4:3 die whose core held 63% of
# the synthesized cells and the macros, and a later synthesis never resizes it, since the die
# area is a locked goal. The floorplan check holds the share that this synthesis gives.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width 0.054
set row_height 0.27
set m $core_margin
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.2f%%, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]

# Macros by master, ordered by slot and index
proc macros_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [$inst getName]
        if {![regexp {slot_(\d+)\D+sram_(\d+)} $name -> slot index]} {
            error "floorplan: $name has no slot and SRAM index in its name"
        }
        lappend found [list $slot $index $inst]
    }
    lsort -integer -index 0 [lsort -integer -index 1 $found]
}

set feature_macros [macros_of fakeram7_256x256]
set raw_macros [macros_of fakeram_256x128]
if {[llength $feature_macros] != 24 || [llength $raw_macros] != 18} {
    error "floorplan: found [llength $feature_macros] feature and [llength $raw_macros] raw macros, not 24 and 18"
}
set macro_height 84.0
set feature_width 33.25
set raw_width 16.72

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Feature rows: six facing pairs a row, each pair around its pin channel
set channel [expr {min($channel_max, ($core_width - 12 * $feature_width) / 6.0)}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $channel_min} {
    error "floorplan: a core of $core_width um leaves [format %.2f $channel] um pin channels, under $channel_min"
}
set row_width [expr {12 * $feature_width + 6 * $channel}]
set row_start [expr {$core_lx + floor(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]
set north_y [expr {$core_ly + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set south_y $core_ly
set channels {}
foreach {row y slots left right} [list north $north_y {0 1 2} R180 MX south $south_y {3 4 5} MY R0] {
    set members [lsearch -all -inline -index 0 -regexp $feature_macros "^\[[join $slots {}]\]$"]
    for {set pair 0} {$pair < 6} {incr pair} {
        set x [expr {$row_start + $pair * (2 * $feature_width + $channel)}]
        place [lindex $members [expr {2 * $pair}] 2] $x $y $left
        place [lindex $members [expr {2 * $pair + 1}] 2] [expr {$x + $feature_width + $channel}] $y $right
        lappend channels [list [expr {$x + $feature_width}] $y [expr {$x + $feature_width + $channel}] [expr {$y + $macro_height}]]
    }
}
set band_ly [expr {$south_y + $macro_height}]
set band_uy $north_y

# Raw groups at the ends of the band: two facing pairs of columns, then one macro facing the
# logic. The columns stand against both macro rows and are cut by an alley at mid height,
# which the channels open into and which holds the launch registers. Both clock pins of a
# column face the alley.
set lower_y [expr {$core_ly + ceil(($band_ly + $macro_halo_y - $core_ly) / $row_height) * $row_height}]
set upper_y [expr {$core_ly + floor(($band_uy - $macro_halo_y - $macro_height - $core_ly) / $row_height) * $row_height}]
set alley_ly [expr {$lower_y + $macro_height}]
set alley_uy $upper_y
if {$alley_uy - $alley_ly < $raw_alley_min} {
    error "floorplan: a band of [format %.2f [expr {$band_uy - $band_ly}]] um leaves a [format %.2f [expr {$alley_uy - $alley_ly}]] um alley in the raw groups"
}
foreach {group slots x0 step} [list west {0 1 2} $core_lx 1 east {3 4 5} $core_ux -1] {
    set members [lsearch -all -inline -index 0 -regexp $raw_macros "^\[[join $slots {}]\]$"]
    set x $x0
    for {set column 0} {$column < 5} {incr column} {
        set pins_east [expr {($column % 2 == 0) == ($step == 1)}]
        set left_x [expr {$step == 1 ? $x : $x - $raw_width}]
        if {$pins_east} { set orients {R180 MY} } else { set orients {MX R0} }
        place [lindex $members [expr {2 * $column}] 2] $left_x $alley_uy [lindex $orients 0]
        if {$column < 4} {
            place [lindex $members [expr {2 * $column + 1}] 2] $left_x $lower_y [lindex $orients 1]
        }
        set x [expr {$x + $step * $raw_width}]
        if {$column == 0 || $column == 2} {
            set next [expr {$x + $step * $raw_channel}]
            lappend channels [list [expr {min($x, $next)}] $lower_y [expr {max($x, $next)}] $alley_ly]
            lappend channels [list [expr {min($x, $next)}] $alley_uy [expr {max($x, $next)}] [expr {$alley_uy + $macro_height}]]
            set x $next
        }
    }
}

# Pin channels hold no cells; ends of the macro rows that are too narrow for taps neither
proc blockage {x1 y1 x2 y2} {
    global block
    odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}
foreach box $channels { blockage {*}$box }
set row_end [expr {$row_start + $row_width}]
foreach y [list $south_y $north_y] {
    if {$row_start - $core_lx < $narrow_row} { blockage $core_lx $y $row_start [expr {$y + $macro_height}] }
    if {$core_ux - $row_end < $narrow_row} { blockage $row_end $y $core_ux [expr {$y + $macro_height}] }
}

# Pins: stream in on the west edge and stream out on the east edge at the band's mid
# height, clock, reset and test at the middle of the south edge
proc spread {patterns} {
    set ports {}
    foreach pattern $patterns {
        set names {}
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
        lappend ports {*}[lsort -dictionary $names]
    }
    return $ports
}
proc pin_row {ports layers edge centre} {
    global pin_pitch die_width die_height
    set count [llength $ports]
    set index 0
    foreach port $ports {
        set offset [expr {($index - ($count - 1) / 2.0) * $pin_pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 [expr {$centre + $offset}]] }
            east  { set location [list $die_width [expr {$centre + $offset}]] }
            south { set location [list [expr {$centre + $offset}] 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
set band_centre [expr {($band_ly + $band_uy) / 2.0}]
pin_row [spread $west_ports] $side_layers west $band_centre
pin_row [spread $east_ports] $side_layers east $band_centre
pin_row [spread $south_ports] $south_layers south [expr {$die_width / 2.0}]

# Taps, then more beside macros wherever a piece of row is left beyond their reach
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $narrow_row
source [file join [file dirname [info script]] taps.tcl]

save_stage 2_floorplan
