# Floorplan and scan check

# make check-floorplan runs this for both levels. CHECK_LEVEL names the
# level, CHECK_BUILD (build by default) holds its databases and CHECK_FLOW
# (flow by default) the flow settings that are held to the targets.

set level $::env(CHECK_LEVEL)
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
set flow [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow"}]
set failures 0
set passes 0

proc fail {what} {
    global failures
    puts "FAIL $what"
    incr failures
}

proc pass {what} {
    global passes
    puts "PASS $what"
    incr passes
}

proc verdict {} {
    global failures passes
    puts "$passes passed, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

proc must_exist {path} {
    if {![file exists $path]} {
        fail "missing input $path"
        verdict
    }
}

# A setting's value from a flow file, by the line that sets it
proc setting {file name} {
    must_exist $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values [regexp -all -inline -line "^\\s*set $name (\\S+)\\s*$" $text]
    if {[llength $values] != 2} {
        fail "no single line 'set $name VALUE' parsed in $file"
        verdict
    }
    return [lindex $values 1]
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

puts "== checking $level in $build/$level against $flow"
if {$level ni {npd_tile npd_top}} {
    fail "unknown level $level"
    verdict
}

# Flow settings
# The tile keeps to M6 and the top to M7, and the tile starts at 58%.
set expected_layer [dict get {npd_tile M6 npd_top M7} $level]
must_exist $flow/common.tcl
set handle [open $flow/common.tcl]
set common [read $handle]
close $handle
if {![regexp {if \{\$level eq "npd_tile"\} \{\s*set max_layer (\S+)\s*\} else \{\s*set max_layer (\S+)\s*\}} $common -> tile_layer top_layer]} {
    fail "the per-level max_layer settings in $flow/common.tcl were not parsed"
    verdict
}
set layer [expr {$level eq "npd_tile" ? $tile_layer : $top_layer}]
if {$layer eq $expected_layer} {
    pass "routing layers end at $layer"
} else {
    fail "routing layers end at $layer, not $expected_layer"
}
if {$level eq "npd_tile"} {
    set target [setting $flow/floorplan_tile.tcl utilization]
    if {![string is double -strict $target]} {
        fail "utilization setting '$target' is not a number"
    } elseif {abs($target - 0.58) > 1e-6} {
        fail "floorplan utilization setting is $target, not 0.58"
    } else {
        pass "floorplan utilization setting is 0.58"
    }
}

# Starting utilization of the tile, from the scan netlist before placement
if {$level eq "npd_tile"} {
    must_exist $build/$level/4_scan.odb
    set scan_db [odb::dbDatabase_create]
    odb::read_db $scan_db $build/$level/4_scan.odb
    set block [[$scan_db getChip] getBlock]
    set dbu [$block getDefUnits]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set start [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
    if {abs($start - 0.58) <= 0.02} {
        pass [format "starting utilization %.1f%%" [expr {100 * $start}]]
    } else {
        fail [format "starting utilization %.1f%%, not 58%% +/- 2" [expr {100 * $start}]]
    }
    odb::dbDatabase_destroy $scan_db
}

# Placed design
must_exist $build/$level/5_place.odb
read_db $build/$level/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Every cell placed inside the core, none over a macro or in a keep-out
set outside 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
if {$unplaced} { fail "$unplaced cells unplaced" } else { pass "every cell placed" }
if {$outside} {
    fail "$outside cells outside the core (channels, keep-outs)"
} else {
    pass "no cell outside the core: channels and keep-outs are empty"
}
set overlaps 0
foreach macro $macros {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            incr overlaps
        }
    }
}
if {$overlaps} { fail "$overlaps cells over macros" } else { pass "no cell over a macro" }

# Pin sides
proc side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc expected_side {name} {
    global level
    if {$level eq "npd_tile"} {
        if {[regexp {^(north|south|east|west)_} $name -> edge]} { return $edge }
        return south
    }
    if {[string match syn_* $name]} { return west }
    if {[string match res_* $name]} { return east }
    return south
}

set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {[lindex [$bterm getBPins] 0] eq ""} {
        lappend wrong "$name (no pin)"
        continue
    }
    if {[side $bterm] ne [expected_side $name]} {
        lappend wrong "$name on [side $bterm]"
    }
}
if {[llength $wrong]} {
    fail "pins on the wrong side: [lrange $wrong 0 9]"
} else {
    pass "$signal_pins pins on their sides"
}

# Tile pin partners and reserved M6 bands
if {$level eq "npd_tile"} {
    proc pin_center {name} {
        global block
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { return {} }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set pairs {}
    foreach {out in} {east_event_out west_event_in west_event_out east_event_in
                      east_claim_out west_claim_in west_state_out east_state_in} {
        foreach bterm [$block getBTerms] {
            if {[regexp "^${out}(\\\[\\d+\\\])?$" [$bterm getName] -> index]} {
                lappend pairs [list [$bterm getName] $in$index 1]
            }
        }
    }
    foreach {out in} {north_event_out south_event_in south_event_out north_event_in
                      north_state_out south_state_in south_claim_out north_claim_in} {
        foreach bterm [$block getBTerms] {
            if {[regexp "^${out}(\\\[\\d+\\\])?$" [$bterm getName] -> index]} {
                lappend pairs [list [$bterm getName] $in$index 0]
            }
        }
    }
    lappend pairs {east_claim_parity_out west_claim_parity_in 1} {south_claim_parity_out north_claim_parity_in 0}
    set misaligned {}
    foreach pair $pairs {
        lassign $pair one other axis
        set a [pin_center $one]
        set b [pin_center $other]
        if {$a eq "" || $b eq ""} {
            lappend misaligned "$one/$other (missing)"
        } elseif {[lindex $a $axis] != [lindex $b $axis]} {
            lappend misaligned "$one/$other"
        }
    }
    if {[llength $misaligned]} {
        fail "partner pins not aligned: [lrange $misaligned 0 9]"
    } else {
        pass "[llength $pairs] neighbor pin pairs aligned across their channels"
    }

    set m6 [[ord::get_db_tech] findLayer M6]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set band_height [tcl::mathop::+ {*}[lmap band $bands {expr {[lindex $band 1] - [lindex $band 0]}}] 0]
    set share [expr {$band_height / double([$die dy])}]
    if {[llength $bands] == 3 && abs($share - 1.0 / 3) < 0.01} {
        pass [format "three reserved M6 bands, %.1f%% of the height" [expr {100 * $share}]]
    } else {
        fail [format "%d reserved M6 bands covering %.1f%% of the height" [llength $bands] [expr {100 * $share}]]
    }
    set intruders 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6} continue
                foreach band $bands {
                    if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} { incr intruders }
                }
            }
        }
    }
    if {$intruders} { fail "$intruders M6 supply shapes in the reserved bands" } else { pass "no M6 supply shape in the reserved bands" }

    # Neighbor flops within 5 um of their pins
    source flow/pin_flops.tcl
    set far {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(north|south|east|west)_} [$bterm getName]]} continue
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        foreach flop [lindex [port_chain $bterm] 0] {
            set box [$flop getBBox]
            set dx [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
            set dy [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
            if {[um [expr {hypot($dx, $dy)}]] > 5.0} {
                lappend far "[$bterm getName] [format %.1f [um [expr {hypot($dx, $dy)}]]]"
            }
        }
    }
    if {[llength $far]} { fail "neighbor flops over 5 um from their pins: [lrange $far 0 9]" } else { pass "neighbor flops within 5 um of their pins" }
}

# Top macro orientations
if {$level eq "npd_top"} {
    set wrong {}
    set found 0
    foreach inst $macros {
        set name [string map {\\ ""} [$inst getName]]
        set want ""
        if {[string match u_synbuf_ram* $name]} { set want MY }
        if {[string match u_resq_ram* $name] || [string match u_tile_* $name]} { set want R0 }
        if {$want eq ""} continue
        incr found
        if {[$inst getOrient] ne $want} { lappend wrong "$name [$inst getOrient]" }
    }
    if {$found != 22} {
        fail "found $found of the 22 macros"
    } elseif {[llength $wrong]} {
        fail "macro orientations: $wrong"
    } else {
        pass "22 macros in their orientations (syndrome SRAMs MY, queue SRAMs and tiles R0)"
    }

    # Channels between neighboring tiles
    set tiles {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "npd_tile"} {
            set box [$inst getBBox]
            lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set gaps {}
    foreach one $tiles {
        lassign $one x0 y0 x1 y1
        set east ""
        set north ""
        foreach other $tiles {
            lassign $other u0 v0 u1 v1
            if {$v0 == $y0 && $u0 >= $x1 && ($east eq "" || $u0 < $east)} { set east $u0 }
            if {$u0 == $x0 && $v0 >= $y1 && ($north eq "" || $v0 < $north)} { set north $v0 }
        }
        if {$east ne ""} { lappend gaps [list [um [expr {$east - $x1}]] "east of [um $x0],[um $y0]"] }
        if {$north ne ""} { lappend gaps [list [um [expr {$north - $y1}]] "north of [um $x0],[um $y0]"] }
    }
    set wide [lmap gap $gaps {expr {[lindex $gap 0] > 10.0 + 1e-6 ? $gap : [continue]}}]
    set widest [lindex [lsort -real -decreasing -index 0 $gaps] 0 0]
    if {[llength $tiles] != 16 || [llength $gaps] != 24} {
        fail "found [llength $tiles] tiles and [llength $gaps] channels between them, not 16 and 24"
    } elseif {[llength $wide]} {
        fail [format "%d of 24 channels between tiles over 10 um, widest %.3f um (%s)" \
            [llength $wide] $widest [lindex $wide 0 1]]
    } else {
        pass [format "24 channels between tiles, widest %.3f um, at most 10 um" $widest]
    }
}

# Scan chains
# A chain runs from a scan_in port through SI and QN to a scan_out port.
# Until the chains are stitched, the flops are checked against the chain
# count they will be split over.
set limit [dict get {npd_tile 900 npd_top 1000} $level]
set flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    incr flops
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} { incr stitched }
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$level eq "npd_top"} {
    set chains 4
}
if {!$stitched} {
    set longest [expr {int(ceil($flops / double($chains)))}]
    if {$longest <= $limit} {
        pass "chains not stitched yet: $flops flops over $chains chains, $longest at most, limit $limit"
    } else {
        fail "$flops flops over $chains chains need $longest a chain, over the limit of $limit"
    }
} else {
    # Walk each chain through port, repair and hold buffers. A chain that
    # enters a tile is the tile's own and is checked at its level.
    set longest 0
    set walked 0
    set chains_found 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set length 0
        set in_tile 0
        set net [$bterm getNet]
        set steps 0
        while {$net ne "NULL" && $length <= $limit + 1 && $steps < 100000} {
            incr steps
            # Search through buffers for the next scan input
            set next "NULL"
            set queue [list $net]
            set seen {}
            while {[llength $queue] && $next eq "NULL"} {
                set queue [lassign $queue current]
                if {[dict exists $seen $current]} continue
                dict set seen $current 1
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    if {[[$inst getMaster] isBlock]} {
                        if {[[$inst getMaster] getName] eq "npd_tile"} { set in_tile 1 }
                        continue
                    }
                    if {$pin eq "SI"} {
                        incr length
                        set next [[$inst findITerm QN] getNet]
                        break
                    }
                    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        set out [[$inst findITerm Y] getNet]
                        if {$out ne "NULL"} { lappend queue $out }
                    }
                }
            }
            set net $next
        }
        if {$in_tile && $length == 0} continue
        incr chains_found
        if {$length == 0} {
            fail "[$bterm getName] reaches no scan flop"
        }
        set walked [expr {$walked + $length}]
        set longest [expr {max($longest, $length)}]
    }
    if {$stitched != $flops} {
        fail "[expr {$flops - $stitched}] of $flops flops have no scan input"
    }
    if {$walked != $stitched} {
        fail "the chains hold $walked flops, but $stitched have their SI connected"
    } else {
        pass "$chains_found chains hold all $stitched stitched flops"
    }
    if {$longest <= $limit} { pass "longest chain $longest flops, limit $limit" } else { fail "a chain of $longest flops, over the limit of $limit" }
}

verdict
