# Remosaic engine, constraints of the layout flow

source [file join [file dirname [info script]] func.sdc]

# Leave scan_en free, so that shift paths from flop to flop and through the clock gates'
# test enables are timed at core_clk and get hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en only switches between shift and capture, which no mode times at core_clk, so its
# setup paths to the test enables are dropped here. Its hold checks and the shift paths stay.
set_false_path -setup -from [get_ports scan_en]
