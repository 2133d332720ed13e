# Flat netlist of a layout database for the equivalence check, without tap, filler and decap cells
read_db $::env(EQ_DB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        lappend physical $master
    }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(EQ_NETLIST)
