# Trial of the late kit update on a routed database: wire model, cell bans and the timing they cost
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set trial_db [expr {[info exists env(KIT_TRIAL_DB)] ? $env(KIT_TRIAL_DB) : "$out/14_final.odb"}]
set trial_out [expr {[info exists env(KIT_TRIAL_OUT)] ? $env(KIT_TRIAL_OUT) : "build/kit_trial"}]
set wire_model [expr {[info exists env(KIT_WIRE_MODEL)] ? $env(KIT_WIRE_MODEL) : "update"}]
if {$wire_model ni {frozen update}} { error "kit trial: wire model $wire_model is neither frozen nor update" }
file mkdir $trial_out
set summary $trial_out/${wire_model}_summary.rpt
set summary_stream [open $summary w]

proc note {text} {
    puts $text
    puts $::summary_stream $text
    flush $::summary_stream
}

proc worst_slack_in {file} {
    set stream [open $file]
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $stream]]
    close $stream
    if {![llength $slacks]} { error "kit trial: no slack in $file" }
    tcl::mathfunc::min {*}[lmap {-> slack} $slacks { set slack }]
}

# Only a few unloaded outputs lack parasitics, so a count above the limit means a lost SPEF
proc report_timing_figures {label {unrouted_limit 1000}} {
    global trial_out wire_model
    set prefix $trial_out/${wire_model}_$label
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "kit trial: no parasitic annotation count in '$text'" }
    if {$unannotated > $unrouted_limit} { error "kit trial: $unannotated drivers have no parasitics" }
    report_checks -path_delay max -scenes SS -group_path_count 20 -fields {fanout capacitance slew} > ${prefix}_setup.rpt
    report_checks -path_delay min -scenes FF -group_path_count 20 > ${prefix}_hold.rpt
    report_checks -path_delay max -scenes SS -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end > ${prefix}_setup_ends.rpt
    set stream [open ${prefix}_setup_ends.rpt]
    set failing [regexp -all {\(VIOLATED\)} [read $stream]]
    close $stream
    with_output_to_variable text {report_tns -max -digits 1}
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns]} { error "kit trial: no TNS in '$text'" }
    note [format "%-10s setup WNS at SS %7.1f ps  TNS %9.1f ps  %4d ends failing  hold WNS at FF %7.1f ps  (%d drivers without parasitics)" \
        $label [worst_slack_in ${prefix}_setup.rpt] $tns $failing [worst_slack_in ${prefix}_hold.rpt] $unannotated]
}

# Kit update wire model: 12% more coupling and fringe capacitance on M1 to M7, resistance kept.
# The copy is made from the installed rules at run time, since no kit file is committed.
set kit_rules $platform/rcx_patterns.rules
set rules $kit_rules
if {$wire_model eq "update"} {
    set cap_scale 1.12
    set rules $trial_out/rcx_patterns_update.rules
    set input [open $kit_rules]
    set output [open $rules w]
    set scale 0
    set table 0
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Metal (\d+) (\S+)} $line -> level kind]} {
            set scale [expr {$level <= 7 && $kind ne "RESOVER"}]
        } elseif {[string match "DIST count*" $line]} {
            set table 1
        } elseif {[string match "END DIST*" $line]} {
            set table 0
        } elseif {$table && $scale && [llength $line] == 4} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $cap_scale}] [expr {$fringe * $cap_scale}] $resistance]
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    if {$scaled < 1000} { error "kit trial: only $scaled capacitance rows scaled in $kit_rules" }
    note "update rules: $scaled rows of M1 to M7 capacitance scaled by $cap_scale into $rules"
}

# Database and parasitics; the constraints come after them, because the port budgets take
# the mean clock arrival when they are read
read_db $trial_db
note "database $trial_db, rules $rules"
extract_parasitics -ext_model_file $rules
set spef $trial_out/$wire_model.spef
write_spef $spef
read_spef $spef
read_sdc $flow_sdc
report_timing_figures routed

# Banned cells: xp33 drives by master, SLVT sequential cells
set block [ord::get_db_block]
set xp33 [dict create]
set slvt_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *xp33* $master]} { dict lappend xp33 $master $inst }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL).*_SL$} $master]} { incr slvt_flops }
}
set xp33_count [tcl::mathop::+ 0 {*}[lmap {master insts} $xp33 { llength $insts }]]
note "xp33 instances $xp33_count in [dict size $xp33] masters, SLVT flops $slvt_flops"

if {$wire_model eq "frozen"} {
    close $summary_stream
    exit 0
}

# Same-function cells from the slow Liberty: inputs and output functions of every cell
set functions [dict create]
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120] {
        set stream [open "|zcat $nldm/asap7sc7p5t_$group.lib.gz"]
        set cell ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} {
                dict set functions $cell {inputs {} outputs {}}
            } elseif {[regexp {^\s*pin \((\S+)\)} $line -> pin]} {
                set direction ""
            } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
                if {$direction eq "input"} { dict with functions $cell { lappend inputs $pin } }
            } elseif {[regexp {^\s*function : "(.*)";} $line -> function] && $direction eq "output"} {
                dict with functions $cell { lappend outputs "$pin=$function" }
            }
        }
        close $stream
    }
}
proc signature {cell} {
    global functions
    set vt [lindex [split $cell _] end]
    list $vt [lsort [dict get $functions $cell inputs]] [lsort [dict get $functions $cell outputs]]
}
proc drive {cell} {
    if {![regexp {x(p)?(\d+)(?:p(\d+))?[A-Za-z]*_ASAP7} $cell -> point whole fraction]} { return 0.0 }
    if {$point ne ""} { return "0.$whole" }
    expr {$fraction eq "" ? double($whole) : "$whole.$fraction"}
}

# Each xp33 master takes the weakest drive above it with the same Vt, pins and functions
set timed [dict create]
foreach cell [get_cells -filter "ref_name =~ *xp33*" *] { dict lappend timed [get_property $cell ref_name] $cell }
set timed_count [tcl::mathop::+ 0 {*}[lmap {master cells} $timed { llength $cells }]]
if {$timed_count != $xp33_count} { error "kit trial: the timer sees $timed_count xp33 instances, the database $xp33_count" }
set swaps 0
set remap {}
foreach master [lsort [dict keys $timed]] {
    if {![dict exists $functions $master]} { error "kit trial: $master is in no slow Liberty" }
    set key [signature $master]
    set best ""
    dict for {cell -> } $functions {
        if {[string match *xp33* $cell] || [signature $cell] ne $key} continue
        if {$best eq "" || [drive $cell] < [drive $best]} { set best $cell }
    }
    set cells [dict get $timed $master]
    if {$best eq ""} {
        lappend remap [list $master [llength $cells]]
        continue
    }
    foreach cell $cells {
        if {![replace_cell $cell $best]} { error "kit trial: [get_full_name $cell] was not swapped to $best" }
        incr swaps
    }
    note [format "swap  %6d  %-26s to %s" [llength $cells] $master $best]
}
set left 0
foreach row $remap {
    lassign $row master number
    note [format "remap %6d  %-26s no other drive" $number $master]
    incr left $number
}
note "swapped $swaps instances of [expr {[dict size $timed] - [llength $remap]}] masters, $left instances of [llength $remap] masters need a remap"

# Swapped cells keep their routes, so the extracted wires stand and only cell delays and pin loads change
read_spef $spef
report_timing_figures swapped
write_def $trial_out/update_swapped.def

# Repair on the trial database, with the banned drives kept out. Its new and resized cells are
# neither legalised nor routed, so their wires are the repair's own estimate.
set_dont_use {*xp33_ASAP7_75t_*}
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
note "repair added [expr {[llength [$block getInsts]] - $before}] instances"
report_timing_figures repaired 100000
report_cell_usage > $trial_out/update_repaired_cells.rpt
write_def $trial_out/update_repaired.def
close $summary_stream
