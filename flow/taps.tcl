# Taps wherever a piece of row lies beyond the reach of the taps in it
set tap_cell [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_cell getWidth]
set reach [ord::microns_to_dbu $tap_reach]

set taps_in_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps_in_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [$box xMin]
    set ux [$box xMax]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set centres [lsort -integer [expr {[dict exists $taps_in_row $y] ? [dict get $taps_in_row $y] : {}}]]
    set wanted {}
    set covered $lx
    foreach centre [concat $centres [list [expr {$ux + 2 * $reach}]]] {
        while {$centre - $reach > $covered} {
            # next tap as far on as still reaches back to the covered end
            set x [expr {min($covered + $reach, $ux) - $tap_width / 2}]
            set x [expr {max($lx, min($ux - $tap_width, $lx + (($x - $lx) / $site) * $site))}]
            lappend wanted $x
            set covered [expr {$x + $tap_width / 2 + $reach}]
            if {$covered >= $ux} break
        }
        set covered [expr {max($covered, $centre + $reach)}]
        if {$covered >= $ux} break
    }
    foreach x $wanted {
        set tap [odb::dbInst_create $block $tap_cell "TAP_ROW_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
    }
}
puts "taps: $added added where rows were out of reach"
