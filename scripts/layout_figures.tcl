# Cell counts, SLVT share, utilization, outline and kit-update counts of a layout; exits 1 above the SLVT limit
# [FIGURES_DEF=...] [FIGURES_REPORT=...] [FIGURES_SLVT_LIMIT=35] openroad -exit -no_splash scripts/layout_figures.tcl

source flow/settings.tcl
set def [expr {[info exists env(FIGURES_DEF)] ? $env(FIGURES_DEF) : "build/flow/14_final.def"}]
set report_file [expr {[info exists env(FIGURES_REPORT)] ? $env(FIGURES_REPORT) : "build/flow/reports/layout_figures.rpt"}]
set slvt_limit [expr {[info exists env(FIGURES_SLVT_LIMIT)] ? $env(FIGURES_SLVT_LIMIT) : 35.0}]

proc um {value} { expr {[ord::dbu_to_microns $value]} }
proc size_of {box {margin 0.0}} {
    set width [expr {[um [expr {[$box xMax] - [$box xMin]}]] - 2 * $margin}]
    set height [expr {[um [expr {[$box yMax] - [$box yMin]}]] - 2 * $margin}]
    list $width $height [expr {$width * $height}]
}

proc measure {} {
    global def slvt_limit
    if {![file exists $def]} { error "no file $def" }
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x256} {
        read_lef $platform/lef/$lef.lef
    }
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$def holds no design" }

    # Instances by kind
    set count [dict create logic 0 filler 0 decap 0 tap 0 macro 0]
    set area [dict create logic 0.0 decap 0.0 tap 0.0 macro 0.0]
    set slvt 0
    set xp33 [dict create]
    set slvt_flops [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        switch -glob -- [$master getType] {
            BLOCK* { set kind macro }
            CORE_WELLTAP { set kind tap }
            CORE_SPACER { set kind [expr {[string match DECAP* $name] ? "decap" : "filler"}] }
            default { set kind logic }
        }
        dict incr count $kind
        if {$kind ne "filler"} {
            dict set area $kind [expr {[dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        if {$kind ne "logic"} continue
        if {[string match *_SL $name]} {
            incr slvt
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} { dict incr slvt_flops $name }
        }
        if {[string match *xp33* $name]} { dict incr xp33 $name }
    }
    set logic [dict get $count logic]
    if {$logic == 0} { error "$def holds no standard cells" }

    # Outline and utilization; the rows stop at the macro rows, so the core is the die less its margin
    lassign [size_of [$block getDieArea]] die_width die_height die_area
    lassign [size_of [$block getDieArea] $::core_margin] core_width core_height core_area
    if {$core_area <= 0} { error "$def has no die area" }
    set used [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area decap] + [dict get $area macro]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set slvt_pct [expr {100.0 * $slvt / $logic}]

    set lines [list "remosaic layout figures from [file tail $def]"]
    lappend lines [format "die            %8.2f x %8.2f um  %10.1f um2" $die_width $die_height $die_area]
    lappend lines [format "core           %8.2f x %8.2f um  %10.1f um2" $core_width $core_height $core_area]
    set with_fill [expr {$logic + [dict get $count tap] + [dict get $count decap] + [dict get $count filler]}]
    lappend lines [format "standard cells %8d without fillers, taps and decaps" $logic]
    lappend lines [format "               %8d with %d taps, %d decaps and %d fillers" $with_fill [dict get $count tap] [dict get $count decap] [dict get $count filler]]
    lappend lines [format "macros         %8d" [dict get $count macro]]
    lappend lines [format "utilization    %8.2f %% of the core, %.1f um2 of standard cells, taps, decaps and macros (fillers left out)" $utilization $used]
    lappend lines [format "SLVT share     %8.2f %% (%d of the %d standard cells without fillers, taps and decaps; limit %s %%)" $slvt_pct $slvt $logic $slvt_limit]

    set xp33_total [tcl::mathop::+ 0 {*}[dict values $xp33]]
    lappend lines [format "xp33 drive     %8d instances of %d masters" $xp33_total [dict size $xp33]]
    foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $xp33] { lappend lines [format "  %8d  %s" $number $name] }
    set flop_total [tcl::mathop::+ 0 {*}[dict values $slvt_flops]]
    lappend lines [format "SLVT flops     %8d (DFF, SDF, ICG, DHL and DLL masters ending _SL)" $flop_total]
    foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $slvt_flops] { lappend lines [format "  %8d  %s" $number $name] }

    set verdict [expr {$slvt_pct > $slvt_limit ? "FAIL" : "PASS"}]
    lappend lines [format "%s slvt_pct %.2f utilization_pct %.2f cells %d xp33 %d slvt_flops %d" $verdict $slvt_pct $utilization $logic $xp33_total $flop_total]
    if {$verdict eq "FAIL"} { lappend lines [format "MISS SLVT share %.2f %% over %s %%" $slvt_pct $slvt_limit] }
    return $lines
}

if {[catch measure result]} {
    set result [list "MISS the figures could not be taken: $result"]
}
puts [join $result \n]
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $result \n]
close $stream
if {[llength [lsearch -all -glob $result "MISS *"]]} { exit 1 }
exit 0
