# Command lines of the synthesis and layout tools

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads 8
export LAYOUT_OPTIONS = tools/layout_options.tcl
# Runs beside a flow run, such as the kit-update trial
LAYOUT_SIDE = laypnr -exit -no_splash -threads 4
# Hand-off views of a final layout, small sessions beside other runs
LAYOUT_VIEWS = laypnr -exit -no_splash -threads 2
