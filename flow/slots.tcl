# Legal sites for pre-placed cells

# Rows are kept by height. Each level holds its row segments (macros cut
# the top's rows) and the occupied site ranges, from the fixed cells (taps,
# endcaps) and from every cell placed through place_near. Sites count from
# the leftmost row origin.
proc slots_init {} {
    global slot_levels slot_used slot_site_width slot_row_height slot_x0
    set block [ord::get_db_block]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set slot_site_width [$site getWidth]
    set slot_row_height [$site getHeight]
    set slot_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 0}]]
    set levels [dict create]
    foreach row $rows {
        lassign [$row getOrigin] x y
        set first [expr {($x - $slot_x0) / $slot_site_width}]
        dict lappend levels $y [list $first [expr {$first + [$row getSiteCount]}] [$row getOrient]]
    }
    set slot_levels {}
    foreach y [lsort -integer [dict keys $levels]] {
        lappend slot_levels [list $y [dict get $levels $y]]
    }
    array unset slot_used
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        slots_mark $inst
    }
}

proc slots_level {y} {
    global slot_levels slot_row_height
    set first [lindex $slot_levels 0 0]
    return [expr {int(floor(($y - $first) / double($slot_row_height)))}]
}

proc slots_mark {inst {pad 0}} {
    global slot_levels slot_used slot_site_width slot_x0
    set box [$inst getBBox]
    set level [slots_level [$box yMin]]
    if {$level < 0 || $level >= [llength $slot_levels]} return
    set first [expr {int(floor(([$box xMin] - $slot_x0) / double($slot_site_width)))}]
    set last [expr {int(ceil(([$box xMax] - $slot_x0) / double($slot_site_width)))}]
    lappend slot_used($level) [list [expr {$first - $pad}] [expr {$last + $pad}]]
}

# The orientation of the segment that holds sites first to last, or ""
proc slots_free {level first last} {
    global slot_used slot_levels
    set orient ""
    foreach segment [lindex $slot_levels $level 1] {
        lassign $segment low high segment_orient
        if {$first >= $low && $last <= $high} {
            set orient $segment_orient
        }
    }
    if {$orient eq "" || ![info exists slot_used($level)]} {
        return $orient
    }
    foreach range $slot_used($level) {
        if {$first < [lindex $range 1] && $last > [lindex $range 0]} {
            return ""
        }
    }
    return $orient
}

# Put inst on the free legal site nearest to (x, y), in DBU, searching
# boxes that grow by one row and five sites (both about 0.27 um) a step.
# The cell keeps the status given (FIRM by default, so that global
# placement works around it), and two free sites on each side, which the
# placement padding of one site a side needs between held cells.
proc place_near {inst x y {status FIRM}} {
    global slot_levels slot_site_width slot_row_height slot_x0
    set width [expr {int(ceil([[$inst getMaster] getWidth] / double($slot_site_width)))}]
    set level_count [llength $slot_levels]
    set home [expr {max(0, min($level_count - 1, [slots_level $y]))}]
    set want [expr {int(round(($x - $slot_x0) / double($slot_site_width) - $width / 2.0))}]
    for {set reach 0} {$reach < 80} {incr reach} {
        set best {}
        for {set level [expr {$home - $reach}]} {$level <= $home + $reach} {incr level} {
            if {$level < 0 || $level >= $level_count} continue
            for {set first [expr {$want - 5 * $reach}]} {$first <= $want + 5 * $reach} {incr first} {
                set orient [slots_free $level $first [expr {$first + $width}]]
                if {$orient eq ""} continue
                set distance [expr {hypot(($first - $want) * $slot_site_width, ($level - $home) * $slot_row_height)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $level $first $orient]
                }
            }
        }
        if {$best ne ""} {
            lassign $best distance level first orient
            $inst setOrient $orient
            $inst setLocation [expr {$slot_x0 + $first * $slot_site_width}] [lindex $slot_levels $level 0]
            $inst setPlacementStatus $status
            slots_mark $inst 2
            return
        }
    }
    error "no free site near ($x, $y) for [$inst getName]"
}
