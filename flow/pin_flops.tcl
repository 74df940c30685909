# Flops at their pins

# The flops behind a port and the cells between (its port buffer, the reset
# AND in front of an input flop, the inverter behind a QN output), through
# at most four cells.
proc port_chain {bterm} {
    return [net_chain [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]]
}

# The same from a net, towards its drivers (going_out, as behind an output)
# or its loads. The search stops at macros.
proc net_chain {net going_out} {
    if {$net eq "NULL"} {
        return {{} {}}
    }
    set flops {}
    set parent [dict create]
    set frontier [list [list $net {}]]
    for {set depth 0} {$depth < 4 && [llength $frontier] && ![llength $flops]} {incr depth} {
        set next {}
        foreach step $frontier {
            lassign $step net from
            foreach iterm [$net getITerms] {
                if {$going_out != [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $parent $inst] || [[$inst getMaster] isBlock]} continue
                dict set parent $inst $from
                if {[[$inst getMaster] isSequential]} {
                    lappend flops $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
                    if {$going_out ? [$other isInputSignal] : [$other isOutputSignal]} {
                        lappend next [list [$other getNet] $inst]
                    }
                }
            }
        }
        set frontier $next
    }
    set cells {}
    foreach flop $flops {
        set inst [dict get $parent $flop]
        while {$inst ne ""} {
            if {$inst ni $cells} { lappend cells $inst }
            set inst [dict get $parent $inst]
        }
    }
    return [list $flops $cells]
}

# Put each flop 1.5 um inside the core from its pin and the cells between
# 0.5 um inside, on the nearest free sites, and hold them there. A cell
# behind two pins (a corner site's state, the claim parity) goes between
# them. Returns the cells placed.
proc place_pin_flops {patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set targets [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lassign [port_chain $bterm] flops cells
        if {![llength $flops]} {
            puts "== no flop found behind $name"
            continue
        }
        foreach {group depth} [list $flops 1.5 $cells 0.5] {
            set inset [expr {round($depth * $dbu)}]
            set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
            set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
            foreach inst $group {
                dict lappend targets $inst [list $x $y]
            }
        }
    }

    place_targets $targets
    return [dict keys $targets]
}

# Place every cell of a dict {inst {{x y} ...}} at the mean of its points,
# flops first, so that the smaller cells fill in around them
proc place_targets {targets} {
    set order [lsort -command {apply {{a b} {
        expr {[[$b getMaster] isSequential] - [[$a getMaster] isSequential]}
    }}} [dict keys $targets]]
    set flop_count 0
    foreach inst $order {
        set points [dict get $targets $inst]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        place_near $inst $x $y
        if {[[$inst getMaster] isSequential]} { incr flop_count }
    }
    puts "== $flop_count flops and [expr {[dict size $targets] - $flop_count}] cells between placed"
}
