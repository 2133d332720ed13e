# Kit update ECO: setup at SS and hold at SS and FF in one mode, on the updated extracted wires; exits 1 on a miss
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set eco [expr {[info exists env(ECO)] ? $env(ECO) : "build/eco"}]
set mode [expr {[info exists env(KIT_ECO_MODE)] ? $env(KIT_ECO_MODE) : "func"}]
set state [expr {[info exists env(KIT_ECO_STATE)] ? $env(KIT_ECO_STATE) : "after"}]
if {$mode ni {func shift flow}} { error "kit eco timing: mode $mode is not func, shift or flow" }
set odb [expr {[info exists env(KIT_ECO_DB)] ? $env(KIT_ECO_DB) : "$eco/kit_eco.odb"}]
set spef [expr {[info exists env(KIT_ECO_SPEF)] ? $env(KIT_ECO_SPEF) : "$eco/kit_eco.spef"}]
foreach file [list $odb $spef constraints/$mode.sdc] {
    if {![file exists $file]} { error "kit eco timing: no file $file" }
}
set prefix $eco/reports/kit_eco_timing_${mode}_$state
file mkdir $eco/reports

# The port budgets take the mean clock arrival when the SDC is read, so it comes after the SPEF
read_db $odb
read_spef $spef
read_sdc constraints/$mode.sdc

# Only a few unloaded outputs lack parasitics, so a count above the limit means a lost SPEF
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "kit eco timing: no annotation count in '$text'" }
if {$unannotated > 1000} { error "kit eco timing: $unannotated drivers have no parasitics" }

proc worst_slack {file} {
    set stream [open $file]
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $stream]]
    close $stream
    if {![llength $slacks]} { error "kit eco timing: no slack in $file" }
    tcl::mathfunc::min {*}[lmap {-> slack} $slacks { set slack }]
}

set lines [list "mode $mode, [file tail $odb] with [file tail $spef], $unannotated drivers without parasitics"]
set misses {}
foreach {check corner} {max SS min SS min FF} {
    set file ${prefix}_${check}_$corner.rpt
    report_checks -path_delay $check -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} > $file
    set slack [worst_slack $file]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-5s at %s  %7.1f ps" $name $corner $slack]
    if {$slack < 0} { lappend misses "$name at $corner $slack ps" }
}
# Slew, load and fanout limits; the report lists violators only
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
set stream [open ${prefix}_limits.rpt]
set limit_lines [llength [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]]
close $stream
lappend lines [format "limits      %7d lines of violators" $limit_lines]
if {$limit_lines > 0} { lappend misses "slew, load or fanout limits, see ${prefix}_limits.rpt" }

lappend lines "[expr {[llength $misses] ? "FAIL" : "PASS"}] $mode $state"
foreach miss $misses { lappend lines "MISS $miss" }

set stream [open $prefix.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $misses]} { exit 1 }
