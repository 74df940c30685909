# Scan chain stitching

# Chains are stitched by location after global placement, one clock domain
# a chain. Each region is walked out along one half and back along the
# other in serpentine bins, so that every chain starts and ends near the
# scan pins on the south edge. SDFH has only QN, so every link inverts.

proc scan_net_driver_output {net} {
    # Follow an input port's buffer, if it has one, to the net it drives
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            set out [[$iterm getInst] findITerm Y]
            if {[$out getNet] ne "NULL" && [llength [$net getITerms]] == 1} {
                return [$out getNet]
            }
        }
    }
    return $net
}

proc scan_new_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "scan: cannot create net $name"
    }
    return $net
}

# Insert a port cell, placed at (x, y)
proc scan_port_buffer {name x y {kind BUFx2_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $kind]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Order flops along a serpentine U through their bounding box
proc scan_order {flops} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
    set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Out along the low half, back along the high half
    if {$height >= $width} {
        set split 0
        set along 1
    } else {
        set split 1
        set along 0
    }
    set keyed [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] $split]}]]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 0}]
    set high [lmap pair [lrange $keyed $half end] {lindex $pair 0}]

    set bin [expr {round(2.16 * [[ord::get_db_block] getDefUnits])}]
    set order {}
    foreach part [list $low $high] direction {1 -1} {
        set binned {}
        foreach inst $part {
            set location [$inst getLocation]
            set key [expr {$direction * ([lindex $location $along] / $bin)}]
            set across [lindex $location $split]
            if {(abs($key) % 2) == 1} {
                set across [expr {-$across}]
            }
            lappend binned [list $inst $key $across]
        }
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $binned]] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# Cut a list into n parts of equal length, in order
proc scan_split {items count} {
    set parts {}
    set total [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {($i * $total) / $count}]
        set last [expr {(($i + 1) * $total) / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# Stitch the level's chains
# chains is a list of {clock count first_port}: count chains of the
# clock's flops on scan_in/scan_out ports first_port onwards.
# With gate_outputs set, each scan_out is the AND of the chain's end and the
# scan enable, so that the port holds 0 in func mode and the wire above the
# array stops toggling.
proc scan_stitch {chains report {gate_outputs 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Scan flops by clock domain
    set domain [dict create]
    foreach entry $chains {
        set clock [lindex $entry 0]
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
            if {[dict exists $domain $inst]} {
                error "scan: [$inst getName] is clocked by [dict get $domain $inst] and $clock"
            }
            dict set domain $inst $clock
        }
    }
    set scan_flops [lmap inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }]
    foreach inst $scan_flops {
        if {![dict exists $domain $inst]} {
            error "scan: [$inst getName] has no clock domain"
        }
    }

    # Shift enable, after the port buffer
    set enable [scan_net_driver_output [[$block findBTerm scan_en] getNet]]

    set file [open $report w]
    set linked 0
    foreach entry $chains {
        lassign $entry clock count first_port
        set flops [lmap inst $scan_flops {
            if {[dict get $domain $inst] ne $clock} continue
            set inst
        }]

        # Regions west to east, one a chain
        set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
        set regions [scan_split [lmap pair $by_x {lindex $pair 0}] $count]
        for {set chain 0} {$chain < $count} {incr chain} {
            set order [scan_order [lindex $regions $chain]]

            # Keep a synchronizer's first stage off the chain's end
            set last [expr {[llength $order] - 1}]
            set swap $last
            while {$swap >= 0 && [string match *first_stage* [[lindex $order $swap] getName]]} {
                incr swap -1
            }
            if {$swap < 0} {
                error "scan: chain [expr {$first_port + $chain}] holds only synchronizer first stages"
            }
            if {$swap != $last} {
                set moved [lindex $order $swap]
                lset order $swap [lindex $order $last]
                lset order $last $moved
            }

            # Scan input through a port buffer
            set port [expr {$first_port + $chain}]
            set in_term [$block findBTerm "scan_in\[$port\]"]
            set out_term [$block findBTerm "scan_out\[$port\]"]
            if {$in_term eq "NULL" || $out_term eq "NULL"} {
                error "scan: no scan_in/scan_out port $port"
            }
            set in_net [$in_term getNet]
            if {$in_net eq "NULL"} {
                set in_net [scan_new_net "scan_in\[$port\]"]
                $in_term connect $in_net
            }
            if {[llength [$in_net getITerms]]} {
                error "scan: scan_in\[$port\] already has loads"
            }
            set box [$in_term getBBox]
            set buffer [scan_port_buffer scan_in_buffer_$port [$box xMin] [$box yMin]]
            [$buffer findITerm A] connect $in_net
            set previous [scan_new_net scan_in_buffered_$port]
            [$buffer findITerm Y] connect $previous

            # Links
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                [$inst findITerm SE] connect $enable
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [scan_new_net "[$inst getName]_scan_q"]
                    [$inst findITerm QN] connect $previous
                }
                incr linked
            }

            # Scan output through a port buffer, replacing the tie
            # The tie may sit behind buffers, which go with it.
            set old [$out_term getNet]
            if {$old ne "NULL"} {
                $out_term disconnect
            }
            set first 1
            while {$old ne "NULL"} {
                set loads [$old getITerms]
                if {[llength [$old getBTerms]] || [llength $loads] != 1} {
                    # A tie shared with other outputs stays
                    if {!$first} break
                    error "scan: the old net [$old getName] of scan_out\[$port\] has other loads"
                }
                set first 0
                set driver [[lindex $loads 0] getInst]
                set kind [[$driver getMaster] getName]
                set next NULL
                if {[string match BUF* $kind]} {
                    set next [[$driver findITerm A] getNet]
                    [$driver findITerm A] disconnect
                } elseif {![string match TIE* $kind]} {
                    error "scan: scan_out\[$port\] was driven by [$driver getName] ($kind)"
                }
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
                set old $next
            }
            set box [$out_term getBBox]
            # A gated output keeps a buffer at its port, as every port that
            # switches must have
            if {$gate_outputs} {
                set gate [scan_port_buffer scan_out_gate_$port [$box xMin] [$box yMin] AND2x2_ASAP7_75t_L]
                [$gate findITerm A] connect $previous
                [$gate findITerm B] connect $enable
                set previous [scan_new_net scan_out_gated_$port]
                [$gate findITerm Y] connect $previous
            }
            set buffer [scan_port_buffer scan_out_buffer_$port [$box xMin] [$box yMin]]
            [$buffer findITerm A] connect $previous
            set out_net [odb::dbNet_create $block "scan_out\[$port\]"]
            if {$out_net eq "NULL"} {
                set out_net [scan_new_net scan_out_port_$port]
            }
            $out_term connect $out_net
            [$buffer findITerm Y] connect $out_net

            puts $file [format "chain %d clock %s flops %d first %s last %s" $port $clock [llength $order] \
                [[lindex $order 0] getName] [[lindex $order end] getName]]
            puts [format "== scan chain %d on %s: %d flops" $port $clock [llength $order]]
        }
    }
    close $file
    if {$linked != [llength $scan_flops]} {
        error "scan: $linked of [llength $scan_flops] flops stitched"
    }
    puts "== $linked flops on [llength [lmap e $chains {lindex $e 1}]] domains' chains"
}
