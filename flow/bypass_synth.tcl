# Synthesized netlist of the released RTL with the bypass patch, which sign-off's equivalence
# takes for the bypass block
source [file join [file dirname [info script]] setup.tcl]

set patched [expr {[info exists env(BYPASS_SYNTH)] ? $env(BYPASS_SYNTH) : "build/bypass/synth/remosaic.v"}]
read_verilog $netlist
link_design remosaic
set block [ord::get_db_block]

# The flop cell of the patch in this netlist
set bypass_taps(flop) DFFHQNx1_ASAP7_75t_L
source [file join [file dirname [info script]] bypass_logic.tcl]

write_verilog $patched
puts "bypass synth: [llength $new_cells] cells added to $netlist, written to $patched"
