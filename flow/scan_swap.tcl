# Scan flops: every flop becomes its scan twin, DFFHQN as SDFH and DFFLQN as SDFL
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no net scan_en" }

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend refused [$inst getName] }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan swap: no scan twin of $master_name" }

    # odb swaps only between masters of the same pins, so the twin is a new instance under the old name
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
if {[llength $refused]} { error "scan swap: [llength $refused] flops or latches have no scan twin: [lrange $refused 0 9]" }
global_connect
puts "scan swap: $swapped flops swapped"

save_stage 4_scan
