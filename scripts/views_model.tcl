# Liberty timing model of a final layout, one corner and one mode a session
# VIEW_DB=... VIEW_SPEF=... VIEW_CORNER=SS|TT|FF VIEW_MODE=func|shift VIEWS=... run in the layout tool

set db $env(VIEW_DB)
set spef $env(VIEW_SPEF)
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set views $env(VIEWS)
if {$corner ni {SS TT FF}} { error "views: corner $corner is not SS, TT or FF" }
if {$mode ni {func shift}} { error "views: mode $mode is neither func nor shift" }
foreach file [list $db $spef constraints/$mode.sdc] {
    if {![file exists $file]} { error "views: no file $file" }
}

# Views of this corner only
# With several corners loaded, every model would get the slow corner's clock-to-output.
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty build/icg_models/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x256.lib

read_db $db
read_spef $spef

# Constraints without the port drivers
# The model writer counts a driving cell on the clock port into every arc (about 25 ps on
# this kit), so set_driving_cell is dropped. The parent's own drivers then time the ports.
file mkdir $views/work
# One copy for each mode and corner, since the corners' sessions run side by side
set model_sdc $views/work/${mode}_${corner}_model.sdc
set input [open constraints/$mode.sdc]
set output [open $model_sdc w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    if {[string match *set_driving_cell* $line]} { error "views: set_driving_cell in a form the filter can't take: $line" }
    puts $output $line
}
close $input
close $output
puts "views: $dropped set_driving_cell lines left out of $model_sdc"

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set library remosaic_${mode}_$corner
write_timing_model -library_name $library -cell_name remosaic $views/$library.lib

# Clock figures for the parent
# The model holds the earliest and latest sink, without derates. The mean arrival at the
# rising-edge registers, midway between early and late, is what the port budgets count from.
set clock [dict get {func core_clk shift scan_clk} $mode]
set stream [open $views/$library.lib]
set text [read $stream]
close $stream
set insertion {}
foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $side]
    if {![regexp $pattern $text -> value]} { error "views: no $side clock tree path in $library" }
    lappend insertion $value
}
set mean [mean_clock_arrival $clock]
set stream [open $views/work/clock_${mode}_$corner.csv w]
puts $stream [format "%s,%s,%s,%.1f,%.1f,%.1f" $mode $corner $clock {*}$insertion $mean]
close $stream
puts [format "views: %s written from %s; %s sinks %.1f to %.1f ps, mean rising register %.1f ps" $library $db $clock {*}$insertion $mean]
