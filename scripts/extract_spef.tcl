# Parasitics of a final layout, for the clock report and the hand-off views
# SPEF_DEF=... SPEF_RULES=... SPEF_OUT=... openroad -exit -no_init scripts/extract_spef.tcl

set def $env(SPEF_DEF)
set rules $env(SPEF_RULES)
set out $env(SPEF_OUT)
foreach file [list $def $rules] {
    if {![file exists $file]} { error "extraction: no file $file" }
}
file mkdir [file dirname $out]

# Layout from its DEF
# The extraction runs in the same open tool as sign-off's. The layout tool's own extractor gave the
# clock nets 13% more capacitance, and the clock came out about 6 ps early.
set platform $env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram7_256x256.lef} {
    read_lef $platform/lef/$lef
}
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne "remosaic"} { error "extraction: $def holds [$block getName], not remosaic" }

# Via resistance
# The technology LEF has none. The platform's values (in kOhm, as the flow sets them) go on the cut
# layers directly, since this session loads no Liberty and so has no command units.
set stream [open $platform/setRC.tcl]
set values [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)$} [read $stream]]
close $stream
foreach {line via kilohms} $values {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
foreach via {V1 V2 V3 V4 V5 V6 V7} {
    if {[[[ord::get_db_tech] findLayer $via] getResistance] <= 0} { error "extraction: via $via has no resistance" }
}

# Parasitics
# ASAP7 has one set of extraction rules and no corner variants, so the one SPEF serves SS, TT
# and FF alike. The kit update's rules come in through SPEF_RULES.
extract_parasitics -ext_model_file $rules

write_spef $out
puts "extraction: parasitics of $def with $rules written to $out"
