# Picture of a layout for the README: cells, macros and the upper routing, with the clock nets shown
# LAYOUT_DEF=... openroad -exit scripts/layout_picture.tcl
set platform $env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x256} {
    read_lef $platform/lef/$lef.lef
}
read_def $env(LAYOUT_DEF)

# Supply straps hide the rest, so they are left out
set hidden {}
foreach control {Nets/Power Nets/Ground} { lappend hidden -display_option [list $control false] }
save_image -resolution 0.35 {*}$hidden doc/layout.png
