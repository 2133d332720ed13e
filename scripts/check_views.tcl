# Read-back of the hand-off views against the layout's DEF; exits 1 on any miss
# CHECK_VIEWS=build/views CHECK_DEF=... [CHECK_REPORT=...] openroad -exit -no_init scripts/check_views.tcl

set views $env(CHECK_VIEWS)
set def $env(CHECK_DEF)
set report_file [expr {[info exists env(CHECK_REPORT)] ? $env(CHECK_REPORT) : ""}]

set modes {func shift}
set corners {SS TT FF}
set libraries {}
set model_insertion {}
foreach mode $modes {
    foreach corner $corners { lappend libraries remosaic_${mode}_$corner }
}

set lines {}
set misses 0
proc note {text} {
    puts $text
    lappend ::lines $text
}
proc miss {text} {
    incr ::misses
    note "MISS $text"
}
proc finish {} {
    set verdict [expr {$::misses ? "FAIL views: $::misses misses" : "PASS views"}]
    note $verdict
    if {$::report_file ne ""} {
        set stream [open $::report_file w]
        puts $stream [join $::lines \n]
        close $stream
    }
    exit [expr {$::misses ? 1 : 0}]
}

set files [list $def remosaic.lef remosaic_pins.csv remosaic_clock.csv remosaic.v remosaic.spef remosaic.gds]
foreach corner $corners { lappend files remosaic_$corner.spef }
foreach library $libraries { lappend files $library.lib $library.sdc }
foreach file $files {
    set path [expr {$file eq $def ? $def : "$views/$file"}]
    if {![file isfile $path] || [file size $path] == 0} { miss "no file $path, or an empty one" }
}
if {$misses} finish

# Ports of the layout
# The DEF is read as text, so that the views are held to the layout by a reader of its own.
set stream [open $def]
set section ""
set pins {}
set declared -1
set unit 0
while {[gets $stream line] >= 0} {
    if {$section eq ""} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> unit]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} continue
        if {[regexp {^PINS (\d+)} $line -> declared]} { set section pins }
        continue
    }
    if {[string match "END PINS*" $line]} break
    if {[regexp {^\s*- (\S+) \+ NET \S+(.*)} $line -> name rest]} {
        set pin $name
        regexp {\+ DIRECTION (\S+)} $rest -> direction
        set use SIGNAL
        regexp {\+ USE (\S+)} $rest -> use
        dict set pins $pin [dict create direction [string tolower $direction] use $use shapes {}]
        set port_shapes {}
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend port_shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        foreach shape $port_shapes {
            lassign $shape layer x0 y0 x1 y1
            switch $orient {
                N { set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
                S { set box [list [expr {$x - $x1}] [expr {$y - $y1}] [expr {$x - $x0}] [expr {$y - $y0}]] }
                W { set box [list [expr {$x - $y1}] [expr {$y + $x0}] [expr {$x - $y0}] [expr {$y + $x1}]] }
                E { set box [list [expr {$x + $y0}] [expr {$y - $x1}] [expr {$x + $y1}] [expr {$y - $x0}]] }
                default { error "check views: pin $pin has orientation $orient, which this check does not take" }
            }
            dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end [list $layer {*}$box]]
        }
        set port_shapes {}
    }
}
close $stream
if {!$unit || ![info exists die_x1] || $declared < 0} { error "check views: $def has no units, die area or pins section" }
if {[dict size $pins] != $declared} { error "check views: $def declares $declared pins and [dict size $pins] were read" }

# Signal ports with their edge and position along it, in microns from the die's lower left corner
set ports {}
set supplies {}
dict for {name pin} $pins {
    set shapes [dict get $pin shapes]
    if {![llength $shapes]} { error "check views: pin $name of $def is not placed" }
    if {[dict get $pin use] in {POWER GROUND}} {
        dict set supplies $name $pin
        continue
    }
    if {[llength $shapes] != 1} { error "check views: pin $name of $def has [llength $shapes] shapes" }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set edges {}
    if {$x0 <= $die_x0} { lappend edges west }
    if {$x1 >= $die_x1} { lappend edges east }
    if {$y0 <= $die_y0} { lappend edges south }
    if {$y1 >= $die_y1} { lappend edges north }
    if {[llength $edges] != 1} { error "check views: pin $name of $def touches the edges {$edges}" }
    set edge [lindex $edges 0]
    set position [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 - $die_y0 : ($x0 + $x1) / 2.0 - $die_x0}]
    set centre [list [expr {($x0 + $x1) / 2.0 - $die_x0}] [expr {($y0 + $y1) / 2.0 - $die_y0}]]
    dict set ports $name [dict create direction [dict get $pin direction] edge $edge layer $layer \
        position [expr {$position / $unit}] centre $centre]
}
note "layout [file tail $def]: [dict size $ports] signal ports, supplies [dict keys $supplies]"

# Pin order table
set stream [open $views/remosaic_pins.csv]
set header [gets $stream]
set table {}
set previous {}
set row_count 0
if {$header ne "pin,direction,edge,layer,position_um"} { miss "pin order: header '$header'" }
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    incr row_count
    set fields [split $line ,]
    if {[llength $fields] != 5} {
        miss "pin order: row '$line' has [llength $fields] fields"
        continue
    }
    lassign $fields name direction edge layer position
    if {[dict exists $table $name]} { miss "pin order: $name is listed twice" }
    dict set table $name [dict create direction $direction edge $edge layer $layer position $position]
    if {[llength $previous] && [lindex $previous 0] eq $edge && $position < [lindex $previous 1]} {
        miss "pin order: $name at $position um comes after [lindex $previous 1] um on the $edge edge"
    }
    set previous [list $edge $position]
}
close $stream
set table_misses $misses
dict for {name port} $ports {
    if {![dict exists $table $name]} {
        miss "pin order: $name is missing"
        continue
    }
    set row [dict get $table $name]
    foreach key {direction edge layer} {
        if {[dict get $row $key] ne [dict get $port $key]} {
            miss "pin order: $name has $key [dict get $row $key], the layout [dict get $port $key]"
        }
    }
    if {![string is double -strict [dict get $row position]] || abs([dict get $row position] - [dict get $port position]) > 0.0015} {
        miss "pin order: $name at [dict get $row position] um, the layout at [format %.3f [dict get $port position]] um"
    }
}
foreach name [dict keys $table] {
    if {![dict exists $ports $name]} { miss "pin order: $name is no signal port of the layout" }
}
if {$misses == $table_misses} { note "PASS pin order: $row_count rows, each port's direction, edge, layer and position as in the layout" }

# Abstract
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/remosaic.lef
set db [ord::get_db]
set lef_unit [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set master [$db findMaster remosaic]
set lef_misses $misses
if {$master eq "NULL"} {
    miss "abstract: no macro remosaic in remosaic.lef"
} else {
    set width [expr {[$master getWidth] / $lef_unit}]
    set height [expr {[$master getHeight] / $lef_unit}]
    set die_width [expr {($die_x1 - $die_x0) / double($unit)}]
    set die_height [expr {($die_y1 - $die_y0) / double($unit)}]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        miss "abstract: size $width x $height um, the die $die_width x $die_height um"
    }
    set terms {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend boxes [list [$layer getName] [expr {[$box xMin] / $lef_unit}] [expr {[$box yMin] / $lef_unit}] \
                    [expr {[$box xMax] / $lef_unit}] [expr {[$box yMax] / $lef_unit}]]
            }
        }
        dict set terms [$mterm getName] [dict create direction [string tolower [$mterm getIoType]] use [$mterm getSigType] boxes $boxes]
    }
    dict for {name port} $ports {
        if {![dict exists $terms $name]} {
            miss "abstract: no pin $name"
            continue
        }
        set term [dict get $terms $name]
        if {[dict get $term direction] ne [dict get $port direction]} {
            miss "abstract: $name is [dict get $term direction], the layout has [dict get $port direction]"
        }
        lassign [dict get $port centre] x y
        set x [expr {$x / double($unit)}]
        set y [expr {$y / double($unit)}]
        set found 0
        foreach box [dict get $term boxes] {
            lassign $box layer x0 y0 x1 y1
            if {$layer eq [dict get $port layer] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1 }
        }
        if {!$found} { miss "abstract: $name has no shape on [dict get $port layer] at ($x, $y) um" }
    }
    dict for {name pin} $supplies {
        if {![dict exists $terms $name]} {
            miss "abstract: no supply pin $name"
            continue
        }
        set term [dict get $terms $name]
        if {[dict get $term use] ne [dict get $pin use]} { miss "abstract: $name is [dict get $term use], the layout has [dict get $pin use]" }
        set layout_layers [lsort -unique [lmap shape [dict get $pin shapes] { lindex $shape 0 }]]
        set lef_layers [lsort -unique [lmap box [dict get $term boxes] { lindex $box 0 }]]
        if {$lef_layers ne $layout_layers} { miss "abstract: $name on {$lef_layers}, the layout on {$layout_layers}" }
        if {[llength [dict get $term boxes]] != [llength [dict get $pin shapes]]} {
            miss "abstract: $name has [llength [dict get $term boxes]] shapes, the layout [llength [dict get $pin shapes]]"
        }
    }
    foreach name [dict keys $terms] {
        if {![dict exists $ports $name] && ![dict exists $supplies $name]} { miss "abstract: pin $name is no port of the layout" }
    }
    if {$misses == $lef_misses} {
        note [format "PASS abstract: %.3f x %.3f um, %d signal pins and the supplies as in the layout" $width $height [dict size $ports]]
    }
}

# Timing models
# The timing each port must show in each mode, by port name without its bit index: a clock,
# setup and hold against a clock, clock to output, or none.
set expected {
    func {
        core_clk clock
        s_axis_tdata {core_clk setup hold}
        s_axis_tuser {core_clk setup hold}
        s_axis_tlast {core_clk setup hold}
        s_axis_tvalid {core_clk setup hold}
        m_axis_tready {core_clk setup hold}
        core_rst_n {core_clk setup}
        s_axis_tready {core_clk output}
        m_axis_tdata {core_clk output}
        m_axis_tuser {core_clk output}
        m_axis_tlast {core_clk output}
        m_axis_tvalid {core_clk output}
        scan_clk none
        scan_en none
        scan_mode none
        scan_in none
        scan_out none
    }
    shift {
        scan_clk clock
        s_axis_tdata {scan_clk setup hold}
        s_axis_tuser {scan_clk setup hold}
        s_axis_tlast {scan_clk setup hold}
        s_axis_tvalid {scan_clk setup hold}
        m_axis_tready {scan_clk setup hold}
        scan_in {scan_clk setup hold}
        core_rst_n {scan_clk setup}
        s_axis_tready {scan_clk output}
        m_axis_tdata {scan_clk output}
        m_axis_tuser {scan_clk output}
        m_axis_tlast {scan_clk output}
        m_axis_tvalid {scan_clk output}
        scan_out {scan_clk output}
        core_clk none
        scan_en none
        scan_mode none
    }
}
set role_words {setup setup hold hold {Reg Clk to Q} output}

foreach library $libraries {
    set mode [lindex [split $library _] 1]
    set library_misses $misses
    if {[catch {read_liberty $views/$library.lib} message]} {
        miss "$library: the timer can't read it: $message"
        continue
    }
    set cell [lindex [get_lib_cells -quiet $library/remosaic] 0]
    if {$cell eq ""} {
        miss "$library: no cell remosaic"
        continue
    }

    set model_ports {}
    foreach port [get_lib_pins -quiet $library/remosaic/*] {
        if {[$port is_bus] || [$port is_pwr_gnd]} continue
        dict set model_ports [get_name $port] [dict create direction [get_property $port direction] timing {}]
    }
    dict for {name port} $ports {
        if {![dict exists $model_ports $name]} {
            miss "$library: no port $name"
        } elseif {[dict get $model_ports $name direction] ne [dict get $port direction]} {
            miss "$library: $name is [dict get $model_ports $name direction], the layout has [dict get $port direction]"
        }
    }
    foreach name [dict keys $model_ports] {
        if {![dict exists $ports $name]} { miss "$library: port $name is no port of the layout" }
    }

    # Arcs by the port they end on: the clock they start from and their kind
    set clocks {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        set role [$arc_set role]
        if {$to eq "NULL"} continue
        set to_name [$to bus_name]
        if {[string match "* clock tree path" $role]} {
            dict lappend clocks $to_name $role
            continue
        }
        if {$role in {width period}} continue
        if {![dict exists $role_words $role]} {
            miss "$library: arc of kind '$role' into $to_name"
            continue
        }
        set word "[$from bus_name] [dict get $role_words $role]"
        if {[dict exists $model_ports $to_name] && $word ni [dict get $model_ports $to_name timing]} {
            dict set model_ports $to_name timing [linsert [dict get $model_ports $to_name timing] end $word]
        }
    }

    dict for {name port} $model_ports {
        regsub {\[\d+\]$} $name "" base
        if {![dict exists $expected $mode $base]} {
            miss "$library: no expected timing for port $name in mode $mode"
            continue
        }
        set want [dict get $expected $mode $base]
        set have [lsort [dict get $port timing]]
        if {$want eq "clock"} {
            if {![dict exists $clocks $name] || [lsort -unique [dict get $clocks $name]] ne {{max clock tree path} {min clock tree path}}} {
                miss "$library: clock $name has no clock tree paths"
            }
            set want_words {}
        } elseif {$want eq "none"} {
            set want_words {}
        } else {
            set want_words [lsort [lmap kind [lrange $want 1 end] { string cat [lindex $want 0] " " $kind }]]
        }
        if {$have ne $want_words} { miss "$library: $name has timing {[join $have ", "]}, expected {[join $want_words ", "]}" }
    }

    # Clock insertion that the model hands the parent, at zero slew on the clock pin
    set stream [open $views/$library.lib]
    set text [read $stream]
    close $stream
    set clock [lindex [dict get $expected $mode] [expr {[lsearch -exact [dict get $expected $mode] clock] - 1}]]
    set insertion {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $side]
        if {![regexp $pattern $text -> value]} {
            miss "$library: no $side clock tree path of $clock to read"
            continue
        }
        lappend insertion $value
    }
    dict set model_insertion $library $insertion
    if {$misses == $library_misses} {
        note [format "PASS %s: %d ports with the layout's directions and the timing of mode %s; %s insertion %.1f to %.1f ps" \
            $library [dict size $model_ports] $mode $clock {*}$insertion]
    }
}

# Clock table against the models
set stream [open $views/remosaic_clock.csv]
set header [gets $stream]
set clock_misses $misses
set clock_rows 0
if {$header ne "mode,corner,clock,earliest_ps,latest_ps,mean_rising_ps"} { miss "clock table: header '$header'" }
set listed {}
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    incr clock_rows
    lassign [split $line ,] mode corner clock earliest latest mean
    set library remosaic_${mode}_$corner
    lappend listed $library
    if {![dict exists $model_insertion $library]} {
        miss "clock table: row '$line' has no model that was read"
        continue
    }
    lassign [dict get $model_insertion $library] model_earliest model_latest
    if {$clock ne [lindex [dict get $expected $mode] [expr {[lsearch -exact [dict get $expected $mode] clock] - 1}]]} {
        miss "clock table: $library lists clock $clock"
    }
    if {![string is double -strict $earliest] || ![string is double -strict $latest] || ![string is double -strict $mean]} {
        miss "clock table: row '$line' has a figure that is no number"
        continue
    }
    if {abs($earliest - $model_earliest) > 0.06 || abs($latest - $model_latest) > 0.06} {
        miss "clock table: $library lists $earliest to $latest ps, the model $model_earliest to $model_latest ps"
    }
    if {$mean < $earliest || $mean > $latest} { miss "clock table: $library has its mean $mean ps outside $earliest to $latest ps" }
}
close $stream
foreach library $libraries {
    if {$library ni $listed} { miss "clock table: no row for $library" }
}
if {$misses == $clock_misses} { note "PASS clock table: $clock_rows rows, each with its model's earliest and latest sink" }

# Netlist ports
set stream [open $views/remosaic.v]
set netlist_ports {}
set in_module 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+remosaic\s*\(} $line]} {
        set in_module 1
        continue
    }
    if {!$in_module} continue
    if {[regexp {^\s*(wire|reg|assign)\M} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z_0-9]*)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set netlist_ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set netlist_ports "$name\[$bit\]" $direction
            }
        }
    }
}
close $stream
set netlist_misses $misses
if {!$in_module} { miss "netlist: no module remosaic" }
dict for {name port} $ports {
    if {![dict exists $netlist_ports $name]} {
        miss "netlist: no port $name"
    } elseif {[dict get $netlist_ports $name] ne [dict get $port direction]} {
        miss "netlist: $name is [dict get $netlist_ports $name], the layout has [dict get $port direction]"
    }
}
foreach name [dict keys $netlist_ports] {
    if {![dict exists $ports $name]} { miss "netlist: port $name is no port of the layout" }
}
if {$misses == $netlist_misses} { note "PASS netlist: module remosaic with the layout's [dict size $netlist_ports] ports" }

# Parasitics
set stream [open $views/remosaic.spef]
set design ""
set spef_ports {}
set in_ports 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\*DESIGN "([^"]*)"} $line -> design]} continue
    if {[string match "\*PORTS*" $line]} {
        set in_ports 1
        continue
    }
    if {$in_ports} {
        if {[string match {\**} $line]} break
        if {[regexp {^(\S+)\s+([IOB])} $line -> name direction]} {
            dict set spef_ports $name [dict get {I input O output B inout} $direction]
        }
    }
}
close $stream
set spef_misses $misses
if {$design ne "remosaic"} { miss "parasitics: design '$design', not remosaic" }
dict for {name port} $ports {
    if {![dict exists $spef_ports $name]} {
        miss "parasitics: no port $name"
    } elseif {[dict get $spef_ports $name] ne [dict get $port direction]} {
        miss "parasitics: $name is [dict get $spef_ports $name], the layout has [dict get $port direction]"
    }
}
foreach corner $corners {
    if {[file normalize $views/remosaic_$corner.spef] ne [file normalize $views/remosaic.spef]
        && [file size $views/remosaic_$corner.spef] != [file size $views/remosaic.spef]} {
        miss "parasitics: remosaic_$corner.spef is not the one extraction"
    }
}
if {$misses == $spef_misses} { note "PASS parasitics: design remosaic with the layout's [dict size $spef_ports] ports, one file for SS, TT and FF" }

# Constraints by mode and corner
# Each hand-off SDC stands alone: no source line, no path of this machine, nothing of the sign-off
# command's script. A plain timer session on the views' netlist and parasitics (views_sdc_slack.tcl)
# gets each mode's worst port slack at each corner within 1 ps of the block's own constraints on the
# layout (views_sdc.tcl), and the figures compared must come from the SDC in this folder.
set sdc_limit_ps 1.0
proc slack_file {file} {
    if {![file isfile $file]} { return {} }
    set stream [open $file]
    set figures {}
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 2} { close $stream; return [list unread $line] }
        dict set figures {*}$line
    }
    close $stream
    return $figures
}
foreach mode $modes {
    set constraint_misses $misses
    set gaps {}
    foreach corner $corners {
        set name remosaic_${mode}_$corner.sdc
        set sdc $views/$name
        set stream [open $sdc]
        set text [read $stream]
        close $stream
        set number 0
        foreach line [split $text \n] {
            incr number
            set code [string trim [lindex [split $line #] 0]]
            if {$code eq ""} continue
            if {[regexp {^source\M} $code]} { miss "constraints: $name sources a file at line $number" }
            if {[regexp {(^|[\s\{\"])/[A-Za-z]} $code]} { miss "constraints: $name names a path of this machine at line $number" }
            if {[regexp {\m(at_mean_arrival|mean_clock_arrival|clock_tree_built|clock_arrival)\M} $code]} {
                miss "constraints: $name needs the sign-off script at line $number"
            }
        }
        if {![regexp -- {-reference_pin} $text]} { miss "constraints: $name names no reference pin for its port budgets" }
        set own [slack_file $views/work/slack_own_${mode}_$corner.txt]
        set handoff [slack_file $views/work/slack_handoff_${mode}_$corner.txt]
        if {![dict size $own] || [dict exists $own unread]} {
            miss "constraints: no readable slack of the block's own constraints, $mode at $corner"
            continue
        }
        if {![dict size $handoff] || [dict exists $handoff unread]} {
            miss "constraints: no readable slack of $name"
            continue
        }
        if {![dict exists $handoff sdc] || [dict get $handoff sdc] ne [lindex [exec sha256sum $sdc] 0]} {
            miss "constraints: the slack of $name was read from another SDC"
        }
        foreach figure {setup_from_inputs hold_from_inputs setup_to_outputs hold_to_outputs} {
            if {![dict exists $own $figure] || ![dict exists $handoff $figure]
                || ![string is double -strict [dict get $own $figure]] || ![string is double -strict [dict get $handoff $figure]]} {
                miss "constraints: $mode at $corner has no figure $figure"
                continue
            }
            set gap [expr {[dict get $handoff $figure] - [dict get $own $figure]}]
            if {abs($gap) > $sdc_limit_ps} {
                miss [format "constraints: %s: %s %.3f ps, the block's constraints %.3f ps" \
                    $name $figure [dict get $handoff $figure] [dict get $own $figure]]
            } else {
                lappend gaps [expr {abs($gap)}]
            }
        }
    }
    if {$misses == $constraint_misses} {
        note [format "PASS constraints: remosaic_%s_SS/TT/FF.sdc stand alone, and their worst port slacks lie within %.3f ps of the block's constraints" \
            $mode [tcl::mathfunc::max {*}$gaps]]
    }
}

finish
