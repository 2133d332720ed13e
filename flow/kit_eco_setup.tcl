# Kit update ECO, common part: updated wire model, cell bans, and the procedures of its stages
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set kit [expr {[info exists env(KIT_UPDATE)] ? $env(KIT_UPDATE) : "build/kit_update"}]
set frozen [expr {[info exists env(FROZEN)] ? $env(FROZEN) : $out}]
set eco [expr {[info exists env(ECO)] ? $env(ECO) : "build/eco"}]
set reports $eco/reports
file mkdir $reports
foreach file [list $kit/layer_rc_update.tcl $kit/dont_use.tcl $kit/kit_cells.tcl $kit/rcx_patterns_update.rules] {
    if {![file exists $file]} { error "kit eco: no file $file" }
}

# Updated wire model and cell bans
source $kit/layer_rc_update.tcl
set_wire_rc -clock -layer M5
source $kit/dont_use.tcl
source $kit/kit_cells.tcl
set rules $kit/rcx_patterns_update.rules

proc load_eco {odb {sdc ""}} {
    global flow_sdc signal_layers db block
    if {![file exists $odb]} { error "kit eco: no file $odb" }
    read_db $odb
    read_sdc [expr {$sdc eq "" ? $flow_sdc : $sdc}]
    set_routing_layers -signal $signal_layers -clock M6-M7
    set db [ord::get_db]
    set block [ord::get_db_block]
}

# The timer takes the extracted wires once they are read back from SPEF, and the port budgets
# once the SDC is read on them
proc annotate {name} {
    global eco rules flow_sdc
    extract_parasitics -ext_model_file $rules
    write_spef $eco/$name.spef
    read_spef $eco/$name.spef
    read_sdc $flow_sdc
}

proc slack_of {command} {
    with_output_to_variable text { {*}$command }
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} { error "kit eco: no figure in '$text'" }
    return $value
}

proc report_stage {name} {
    global reports
    set setup [slack_of {report_worst_slack -max -digits 1}]
    set hold [slack_of {report_worst_slack -min -digits 1}]
    set setup_tns [slack_of {report_tns -max -digits 1}]
    set hold_tns [slack_of {report_tns -min -digits 1}]
    set stream [open $reports/kit_eco_$name.rpt w]
    puts $stream "worst slack max $setup"
    puts $stream "tns max $setup_tns"
    puts $stream "worst slack min $hold"
    puts $stream "tns min $hold_tns"
    close $stream
    report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout capacitance slew} > $reports/kit_eco_${name}_setup_paths.rpt
    report_checks -path_delay min -scenes FF -group_path_count 10 > $reports/kit_eco_${name}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/kit_eco_${name}_limits.rpt
    puts [format "kit eco: %-10s setup %7.1f ps (TNS %.1f)  hold %7.1f ps (TNS %.1f)" $name $setup $setup_tns $hold $hold_tns]
    list $setup $hold
}

# Cells, places and net connections before an edit, to find what it changed
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    list $cells $nets
}

proc changed_cells {before} {
    global block
    set cells [lindex $before 0]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Pin shapes of a master's terminal, to tell whether a swapped cell's wires still reach it
proc terminal_shapes {master terminal} {
    set boxes {}
    foreach mpin [[$master findMTerm $terminal] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $boxes
}

proc moved_terminals {old new} {
    global db shape_cache
    if {![dict exists $shape_cache $old $new]} {
        set old_master [$db findMaster $old]
        set new_master [$db findMaster $new]
        set moved {}
        foreach mterm [$new_master getMTerms] {
            set terminal [$mterm getName]
            if {[$old_master findMTerm $terminal] eq "NULL" || [terminal_shapes $old_master $terminal] ne [terminal_shapes $new_master $terminal]} {
                lappend moved $terminal
            }
        }
        dict set shape_cache $old $new $moved
    }
    dict get $shape_cache $old $new
}
set shape_cache [dict create]

# Wires of every net whose pins changed or moved are taken off, and the router wires them anew
proc destroy_changed_wires {before} {
    global block
    lassign $before cells nets
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set terminals all
        if {[dict exists $cells $name]} {
            lassign [dict get $cells $name] old_master location orient
            if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
                if {$old_master eq $master} continue
                set terminals [moved_terminals $old_master $master]
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {$terminals eq "all" || [[$iterm getMTerm] getName] in $terminals} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name $net }
    }
    set destroyed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "kit eco: wires of $destroyed nets taken off, [dict size $touched] nets touched"
    return $destroyed
}

# Only new and resized cells are legalised; the others are locked where they stand
proc legalise {changed} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Router markers that involve a signal net, and those nets; markers between supply straps alone
# are the grid's
proc marker_nets {file} {
    set stream [open $file]
    set count 0
    set signal_nets {}
    foreach line [split [read $stream] \n] {
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { string map {\\ ""} $name }]
        set nets [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]
        if {[llength $nets]} {
            incr count
            lappend signal_nets {*}$nets
        }
    }
    close $stream
    list $count [lsort -unique $signal_nets]
}

proc signal_markers {file} {
    lindex [marker_nets $file] 0
}

# Cells that stand against an instance named by a router marker are moved a site off it. A swap
# to a wider drive can put a cell against a flop whose pin access then breaks an end-of-line rule
# on M2, which no further routing call mends.
proc separate_from_markers {file} {
    global block
    set stream [open $file]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {inst:(\S+)} [read $stream]] { string map {\\ ""} $name }]]
    close $stream
    set sides {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lappend sides [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] $name]
    }
    set neighbours [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        foreach side $sides {
            lassign $side low high row name
            if {[$box yMin] == $row && ([$box xMax] == $low || [$box xMin] == $high) && [$inst getName] ne $name} {
                dict set neighbours [$inst getName] $inst
            }
        }
    }
    if {![dict size $neighbours]} { return {} }
    set_placement_padding -instances [lmap name [dict keys $neighbours] { sta::find_instance $name }] -left 1 -right 1
    legalise $neighbours
    set_placement_padding -instances [lmap name [dict keys $neighbours] { sta::find_instance $name }] -left 0 -right 0
    puts "kit eco: [dict size $neighbours] cells moved off [llength $sides] instances named by markers"
    dict values $neighbours
}

proc route {name} {
    global reports block
    global_route -end_incremental
    set calls 6
    for {set call 1} {$call <= $calls} {incr call} {
        set drc $reports/kit_eco_${name}_drc.rpt
        detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        lassign [marker_nets $drc] markers nets
        set stream [open $drc]
        set all [regexp -all -line {srcs:} [read $stream]]
        close $stream
        puts "kit eco: $name route call $call leaves $markers markers on signal nets, $all in all"
        set stream [open $reports/kit_eco_routes.rpt a]
        puts $stream "$name call $call markers $markers on signal nets, $all in all"
        close $stream
        if {$markers == 0 || $call == $calls} break

        # A further call keeps the wires it has, and the same markers would stay, so the nets
        # that they name, and those of the cells moved off them, are wired anew. Clock nets
        # keep their wires, so that the frozen tree's insertion stays; their neighbours move.
        global_route -start_incremental
        foreach inst [separate_from_markers $drc] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
            }
        }
        foreach net_name [lsort -unique $nets] {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
    }
    return $markers
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    error "kit eco: [$inst getName] has no output"
}

proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "kit eco: no master $name" }
    return $master
}

