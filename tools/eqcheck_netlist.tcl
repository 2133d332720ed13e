# Flat netlist of a layout database for the equivalence check, without the tap cells
read_db $::env(EQ_DB)

set taps {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        lappend taps $master
    }
}

write_verilog -remove_cells [lsort -unique $taps] $::env(EQ_NETLIST)
