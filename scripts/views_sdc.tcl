# Hand-off constraints of a final layout, one mode and one corner a session
# VIEW_DEF=... VIEW_SPEF=... VIEW_MODE=func|shift VIEW_CORNER=SS|TT|FF VIEWS=... openroad -exit scripts/views_sdc.tcl
#
# The block's constraints count each port budget from the mean clock arrival at its registers,
# through a script of the sign-off command that the parent's tools do not have. This session
# reads them as sign-off's timing does (the same timer, one corner, the tree built), takes the
# register clock pin that the script chose as the reference, and writes the constraints again
# with that pin named in each budget, the script's source line gone and the clock declared
# propagated. Every other line is copied as it stands. The worst port slacks of the block's own
# constraints go to work/slack_own_MODE_CORNER.txt, for the read-back of the hand-off SDC.
#
# One file a corner: the reference is the register nearest the mean arrival at that corner, and
# in mode shift no register lies within 1 ps of the mean at SS, TT and FF together.

set def $env(VIEW_DEF)
set spef $env(VIEW_SPEF)
set mode $env(VIEW_MODE)
set corner $env(VIEW_CORNER)
set views $env(VIEWS)
if {$mode ni {func shift}} { error "views: mode $mode is neither func nor shift" }
if {$corner ni {SS TT FF}} { error "views: corner $corner is not SS, TT or FF" }
set sdc constraints/$mode.sdc
foreach file [list $def $spef $sdc] {
    if {![file exists $file]} { error "views: no file $file" }
}
set clock [dict get {func core_clk shift scan_clk} $mode]
source [file dirname [info script]]/port_slack.tcl

# The corner's views, the layout and its parasitics, then the constraints, as sign-off reads them
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty build/icg_models/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x256.lib
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x256} {
    read_lef $platform/lef/$lef.lef
}
read_def $def
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The reference that the constraints chose, and its distance from the mean
if {![info exists outside] || [llength $outside] != 4 || [lindex $outside 2] ne "-reference_pin"} {
    error "views: $sdc left no reference pin in 'outside' (got '[expr {[info exists outside] ? $outside : {}}]')"
}
set reference [get_full_name [lindex $outside 3]]
set mean [mean_clock_arrival $clock]
set times [::clock_arrival::at_vertex [lindex [[get_pins $reference] vertices] 0] rise 1]
if {![dict exists $times $clock]} { error "views: no rising arrival of $clock at $reference" }
set arrival [sta::time_sta_ui [lindex [dict get $times $clock] 1]]
puts [format "views: %s %s at %s: mean register arrival %.3f ps, %s %.3f ps" $mode $clock $corner $mean $reference $arrival]

# The block's own worst port slacks
set own_figures [port_slacks]
file mkdir $views/work
write_slacks $views/work/slack_own_${mode}_$corner.txt $sdc $own_figures
puts "views: own $mode $corner: $own_figures"

# Names in an SDC string: a bracket in a flat name is escaped, as write_sdc does
set quoted [string map {\[ \\\[ \] \\\]} $reference]
set resolved "-clock $clock -reference_pin \[get_pins {$quoted}\]"

set input [open $sdc]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output_lines [list \
    "# Remosaic engine, hand-off constraints of mode $mode at corner $corner (times in ps, loads in fF)" \
    "# Written by scripts/views_sdc.tcl from the block's constraints of mode $mode for the layout" \
    "# [file rootname [file tail $def]]. Port budgets count from the clock's arrival at" \
    "# $reference, the register nearest the mean arrival of the" \
    [format "# block's rising-edge registers at %s (%.3f ps against a mean of %.3f ps). The clock is" $corner $arrival $mean] \
    "# propagated, since the tree is built." \
    ""]
# The constraints' own title gives way to the one above
if {[regexp {^# Remosaic engine, mode } [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
set sourced 0
set referenced 0
set set_outside 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        incr sourced
        continue
    }
    if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> named]} {
        if {$named ne $clock} { error "views: $sdc counts from $named, not $clock" }
        incr set_outside
        lappend output_lines "set_propagated_clock \[get_clocks $clock\]"
        continue
    }
    if {[string first {{*}$outside} $line] >= 0} {
        set line [string map [list {{*}$outside} $resolved] $line]
        incr referenced
    }
    if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_tree_built)\M|\$outside} $line]} {
        error "views: line '$line' of $sdc needs the sign-off script, and this writer can't resolve it"
    }
    lappend output_lines $line
}
if {$sourced != 1 || $set_outside != 1 || !$referenced} {
    error "views: $sdc has $sourced source lines, $set_outside references and $referenced budgets; expected 1, 1 and some"
}
set stream [open $views/remosaic_${mode}_$corner.sdc w]
puts $stream [join $output_lines \n]
close $stream
puts "views: remosaic_${mode}_$corner.sdc written, $referenced budgets against $reference"
