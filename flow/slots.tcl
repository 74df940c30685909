# Legal sites for pre-placed cells

# Occupied site ranges of each row, from the fixed cells (taps, endcaps)
# and from every cell placed through place_near.
proc slots_init {} {
    global slot_rows slot_used slot_site_width slot_row_height
    set block [ord::get_db_block]
    set slot_rows {}
    foreach row [$block getRows] {
        set origin [$row getOrigin]
        lappend slot_rows [list [lindex $origin 0] [lindex $origin 1] [$row getSiteCount] [$row getOrient]]
    }
    set slot_rows [lsort -integer -index 1 $slot_rows]
    set site [[lindex [$block getRows] 0] getSite]
    set slot_site_width [$site getWidth]
    set slot_row_height [$site getHeight]
    array unset slot_used
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        slots_mark $inst
    }
}

proc slots_row_index {y} {
    global slot_rows slot_row_height
    set first [lindex $slot_rows 0 1]
    return [expr {int(floor(($y - $first) / double($slot_row_height)))}]
}

proc slots_mark {inst} {
    global slot_rows slot_used slot_site_width
    set box [$inst getBBox]
    set row [slots_row_index [$box yMin]]
    if {$row < 0 || $row >= [llength $slot_rows]} return
    set x0 [lindex $slot_rows $row 0]
    set first [expr {int(floor(([$box xMin] - $x0) / double($slot_site_width)))}]
    set last [expr {int(ceil(([$box xMax] - $x0) / double($slot_site_width)))}]
    lappend slot_used($row) [list $first $last]
}

proc slots_free {row first last} {
    global slot_used slot_rows
    if {$first < 0 || $last > [lindex $slot_rows $row 2]} {
        return 0
    }
    if {![info exists slot_used($row)]} {
        return 1
    }
    foreach range $slot_used($row) {
        if {$first < [lindex $range 1] && $last > [lindex $range 0]} {
            return 0
        }
    }
    return 1
}

# Put inst on the free legal site nearest to (x, y), in DBU, searching
# boxes that grow by one row and five sites (both about 0.27 um) a step.
# The cell keeps the status given (FIRM by default, so that global
# placement works around it).
proc place_near {inst x y {status FIRM}} {
    global slot_rows slot_site_width slot_row_height
    set width [expr {int(ceil([[$inst getMaster] getWidth] / double($slot_site_width)))}]
    set row_count [llength $slot_rows]
    set home [expr {max(0, min($row_count - 1, [slots_row_index $y]))}]
    for {set reach 0} {$reach < 80} {incr reach} {
        set best {}
        for {set row [expr {$home - $reach}]} {$row <= $home + $reach} {incr row} {
            if {$row < 0 || $row >= $row_count} continue
            lassign [lindex $slot_rows $row] x0 y0 sites orient
            set want [expr {int(round(($x - $x0) / double($slot_site_width) - $width / 2.0))}]
            for {set first [expr {$want - 5 * $reach}]} {$first <= $want + 5 * $reach} {incr first} {
                if {![slots_free $row $first [expr {$first + $width}]]} continue
                set dx [expr {($first - $want) * $slot_site_width}]
                set dy [expr {($row - $home) * $slot_row_height}]
                set distance [expr {hypot($dx, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $first]
                }
            }
        }
        if {$best ne ""} {
            lassign $best distance row first
            lassign [lindex $slot_rows $row] x0 y0 sites orient
            $inst setOrient $orient
            $inst setLocation [expr {$x0 + $first * $slot_site_width}] $y0
            $inst setPlacementStatus $status
            slots_mark $inst
            return
        }
    }
    error "no free site near ($x, $y) for [$inst getName]"
}
