# Routed layout's connections: every signal net with two or more pins has wire, every supply pin is on VDD or VSS
# [CONNECTIONS_DEF=...] openroad -exit -no_splash scripts/check_connections.tcl

set def [expr {[info exists env(CONNECTIONS_DEF)] ? $env(CONNECTIONS_DEF) : "build/flow/14_final.def"}]

proc check {} {
    global def
    if {![file exists $def]} { error "no file $def" }
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x256} {
        read_lef $platform/lef/$lef.lef
    }
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$def holds no design" }

    # Signal nets
    set nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} continue
        incr nets
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }

    # Supply pins of every instance
    set supply_pins 0
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }

    puts "$nets signal nets with two or more pins, [llength $unrouted] without wire"
    foreach name [lrange $unrouted 0 9] { puts "  unrouted $name" }
    puts "$supply_pins supply pins, [llength $loose] not on their supply net"
    foreach name [lrange $loose 0 9] { puts "  loose $name" }
    if {!$nets || !$supply_pins} { error "nothing to check in $def" }
    expr {[llength $unrouted] + [llength $loose]}
}

if {[catch check misses]} {
    puts "check_connections: FAIL, the check could not run: $misses"
    exit 1
}
if {$misses} {
    puts "check_connections: FAIL, $misses misses"
    exit 1
}
puts "check_connections: PASS"
exit 0
