# Over-array net check

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/npd_top/final.odb"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/npd_top/final.spef"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/npd_top.func.sdc"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/over_array.txt"}]

# The far-end slew must keep 10% margin to the 320 ps limit at SS. The
# length ceiling is set from the floorplan below.
set slew_limit 288.0
set lateral_allowance 20.0
set run_layer M7

# Wire within 0.5 um of the net's own tile pin is the drop from M7 to the
# pin's layer, and may use any layer over the tile
set pin_reach 0.5

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

# Libraries of the SS corner
set ::env(NPD_LEVEL) npd_top
set ::env(NPD_CORNERS) ss
if {![info exists ::env(NPD_BUILD_ROOT)]} { set ::env(NPD_BUILD_ROOT) build }
if {![info exists ::env(NUM_CORES)]} { set ::env(NUM_CORES) 4 }
if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set"
}
foreach view {npd_tile_slow.lib npd_tile.lef} {
    if {![file exists $::env(NPD_BUILD_ROOT)/npd_tile/views/$view]} {
        stop "missing tile view $::env(NPD_BUILD_ROOT)/npd_tile/views/$view"
    }
}
puts "== over-array nets of $db_file at SS"
source flow/common.tcl

# Read the design
if {![file exists $db_file]} {
    stop "missing database $db_file"
}
if {[file extension $db_file] eq ".def"} {
    read_physical_views
    if {[catch {read_def $db_file} message]} {
        stop "cannot read $db_file: $message"
    }
} elseif {[catch {read_db $db_file} message]} {
    stop "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "npd_top"} {
    stop "$db_file holds no npd_top block"
}
set dbu [$block getDefUnits]
set failures {}

# Read constraints and parasitics
if {![file exists $sdc_file]} {
    stop "missing constraints $sdc_file"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    stop "cannot read $sdc_file: $message"
}
set have_spef [file exists $spef_file]
if {$have_spef} {
    puts "== reading $spef_file"
    if {[catch {read_spef $spef_file} message]} {
        stop "cannot read $spef_file: $message"
    }
} else {
    lappend failures "missing parasitics $spef_file, so no slew was measured"
}
set ps_per_unit [expr {1.0 / [sta::time_sta_ui 1e-12]}]

# Routed at all
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "== $routed signal nets have routed wires"
if {$routed == 0} {
    lappend failures "$db_file is not routed: no signal net has a wire"
}

# Tiles and their open M6 bands
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set tiles {}
set bands [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "npd_tile"} continue
    lappend tiles $inst
    set box [$inst getBBox]
    set blocked {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] eq $m6} {
            lappend blocked [list [expr {[$box yMin] + [$obstruction yMin]}] [expr {[$box yMin] + [$obstruction yMax]}]]
        }
    }
    set open {}
    set low [$box yMin]
    foreach range [lsort -integer -index 0 $blocked] {
        if {[lindex $range 0] > $low} { lappend open [list $low [lindex $range 0]] }
        set low [expr {max($low, [lindex $range 1])}]
    }
    if {$low < [$box yMax]} { lappend open [list $low [$box yMax]] }
    dict set bands $inst $open
}
puts "== [llength $tiles] tiles"

# Length ceiling
# The north row's south edge less the strip's north edge, and an allowance
# for the run along the tile's edge and the drop to the strip's flop
set core_top [[$block getCoreArea] yMax]
set reach 0
foreach tile $tiles {
    set reach [expr {max($reach, [[$tile getBBox] yMin] - $core_top)}]
}
if {$reach <= 0} {
    stop "no tile lies north of the core's rows, so no length ceiling"
}
set length_limit [expr {$reach / double($dbu) + $lateral_allowance}]
puts [format "== length ceiling %.1f um: %.1f um from the strip to the north row, %.0f um lateral" \
    $length_limit [expr {$reach / double($dbu)}] $lateral_allowance]
if {[llength $tiles] != 16} {
    lappend failures "found [llength $tiles] npd_tile instances, not 16"
}

# Collect the nets at the tiles' top-facing pins
# scan_en and test_mode are left out. They are top ports that fan out to
# every tile and to the strip through repair buffers.
set nets [dict create]
set unconnected {}
foreach tile $tiles {
    foreach iterm [$tile getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(dist_|wgt_|rmap_sel|rmap_bits|rst_n|scan_in|scan_out)} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unconnected "[$tile getName]/$pin"
            continue
        }
        dict lappend nets $net $iterm
    }
}
if {[llength $unconnected]} {
    lappend failures "[llength $unconnected] top-facing tile pins are not connected, for example [lindex $unconnected 0]"
}
puts "== [dict size $nets] over-array nets"
if {[dict size $nets] == 0} {
    stop "no net reaches a top-facing tile pin"
}

proc group_of {pin} {
    regexp {^(dist|wgt|rmap_sel|rmap_bits|rst_n|scan)} $pin -> group
    return $group
}

# Wire graph of a routed net
# Returns {segments adjacency terminals}: segments as {layer x1 y1 x2 y2},
# adjacency from node to {node length} pairs, and the node of each
# terminal the wire names. A path may start inside an earlier segment, so
# every segment is split at the nodes that lie on it. A path that starts
# with SHORT, and a pin the wire reaches twice, join their nodes at no
# length, since the connection runs through a shape or the pin.
proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set vias {}
    set nodes [dict create]
    set terminals [dict create]
    set junctions [dict create]
    set layer ""
    set node ""
    set branch ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT {
                set layer [[$decoder getLayer] getName]
                set node ""
                set branch ""
                if {$op != $::odb::dbWireDecoder_PATH && [dict exists $junctions [$decoder getJunctionValue]]} {
                    set branch [dict get $junctions [$decoder getJunctionValue]]
                }
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$op == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                } else {
                    lassign [$decoder getPoint_ext] x y
                }
                set next [list $x $y $layer]
                if {$node ne "" && $next ne $node} {
                    lassign $node x0 y0
                    lappend segments [list $layer $x0 $y0 $x $y]
                }
                if {$branch ne "" && $branch ne $next} {
                    lappend vias [list $branch $next]
                }
                set branch ""
                set node $next
                dict set nodes $node 1
                dict set junctions [$decoder getJunctionId] $node
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                lassign $node x y
                set next [list $x $y $layer]
                lappend vias [list $node $next]
                set node $next
                dict set nodes $node 1
                dict set junctions [$decoder getJunctionId] $node
            } \
            $::odb::dbWireDecoder_ITERM - \
            $::odb::dbWireDecoder_BTERM {
                if {$op == $::odb::dbWireDecoder_ITERM} {
                    set key [[$decoder getITerm] getId]
                } else {
                    set key b[[$decoder getBTerm] getId]
                }
                if {[dict exists $terminals $key]} {
                    lappend vias [list [dict get $terminals $key] $node]
                } else {
                    dict set terminals $key $node
                }
            }
    }

    # Link nodes along each segment, and across each via
    set by_layer [dict create]
    foreach node [dict keys $nodes] {
        dict lappend by_layer [lindex $node 2] $node
    }
    set adjacency [dict create]
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        set on {}
        foreach node [dict get $by_layer $layer] {
            lassign $node x y
            if {($x == $x1 && $x == $x2 && $y >= min($y1, $y2) && $y <= max($y1, $y2))
                || ($y == $y1 && $y == $y2 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
                lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
            }
        }
        set previous ""
        foreach pair [lsort -integer -index 0 $on] {
            lassign $pair position node
            if {$previous ne ""} {
                lassign $previous last_position last_node
                dict lappend adjacency $last_node [list $node [expr {$position - $last_position}]]
                dict lappend adjacency $node [list $last_node [expr {$position - $last_position}]]
            }
            set previous $pair
        }
    }
    foreach via $vias {
        lassign $via lower upper
        dict lappend adjacency $lower [list $upper 0]
        dict lappend adjacency $upper [list $lower 0]
    }
    return [list $segments $adjacency $terminals]
}

# The node of a pin on the wire
# A wire read from DEF names no terminals, so a pin then takes the nearest
# node within pin_reach of its shape.
proc terminal_node {iterm terminals adjacency} {
    global pin_reach dbu
    if {[dict exists $terminals [$iterm getId]]} {
        return [dict get $terminals [$iterm getId]]
    }
    set box [$iterm getBBox]
    set best ""
    set best_distance [expr {$pin_reach * $dbu}]
    foreach node [dict keys $adjacency] {
        lassign $node x y
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        if {$dx + $dy <= $best_distance} {
            set best $node
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Wire length from one node to every other
proc distances {adjacency start} {
    set done [dict create]
    set queue [list [list 0 $start]]
    while {[llength $queue]} {
        set queue [lsort -integer -index 0 $queue]
        lassign [lindex $queue 0] distance node
        set queue [lrange $queue 1 end]
        if {[dict exists $done $node]} continue
        dict set done $node $distance
        if {![dict exists $adjacency $node]} continue
        foreach edge [dict get $adjacency $node] {
            lassign $edge next length
            if {![dict exists $done $next]} {
                lappend queue [list [expr {$distance + $length}] $next]
            }
        }
    }
    return $done
}

# Double width on the run layer
set run_tech_layer [$tech findLayer $run_layer]
proc double_width {net} {
    global run_tech_layer
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return "none" }
    set layer_rule [$rule getLayerRule $run_tech_layer]
    if {$layer_rule eq "NULL"} { return "[$rule getName] without $::run_layer" }
    set ratio [expr {[$layer_rule getWidth] / double([$run_tech_layer getWidth])}]
    return [format "%s %.1fx" [$rule getName] $ratio]
}

# Judge every net
set rows {}
set misses [dict create]
foreach net [dict keys $nets] {
    set name [string map {\\ ""} [$net getName]]
    set tile_iterms [dict get $nets $net]
    set pin [[[lindex $tile_iterms 0] getMTerm] getName]
    set group [group_of $pin]
    set problems {}

    # Ends
    set columns {}
    foreach iterm $tile_iterms {
        regexp {_(\d+)$} [[$iterm getInst] getName] -> column
        if {$column ni $columns} { lappend columns $column }
    }
    if {[llength $columns] != 1} {
        lappend problems columns "reaches tile columns [join $columns ,]"
    }
    set strip 0
    set driver ""
    set driver_iterm ""
    set loads {}
    set load_iterms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set label "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[$master getName] ne "npd_tile"} {
            incr strip
            append label " ([$master getName])"
            if {$group ne "scan" && ![$master isSequential]} {
                lappend problems flop "[$master getName] at the strip end, not a flop"
            }
        }
        if {[$iterm isOutputSignal]} {
            set driver $label
            set driver_iterm $iterm
        } else {
            lappend loads $label
            lappend load_iterms $iterm
        }
    }
    set ports [$net getBTerms]
    foreach bterm $ports {
        incr strip
        if {$group ne "scan"} {
            lappend problems flop "port [$bterm getName] at the strip end, not a flop"
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port [$bterm getName]"
        } else {
            lappend loads "port [$bterm getName]"
        }
    }
    if {$strip != 1} {
        lappend problems ends "$strip cells or ports at the strip end"
    }

    # Wire
    set path "-"
    set total "-"
    set layers "-"
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend problems routed "not routed"
    } else {
        lassign [decode_wire $wire] segments adjacency terminals
        set total_dbu 0
        set used {}
        set off_layer 0.0
        foreach segment $segments {
            lassign $segment layer x1 y1 x2 y2
            set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            incr total_dbu $length
            if {$layer ni $used} { lappend used $layer }
            if {$layer eq $run_layer} continue

            # Over a tile, off the run layer
            foreach tile $tiles {
                set box [$tile getBBox]
                if {max($x1, $x2) <= [$box xMin] || min($x1, $x2) >= [$box xMax]
                    || max($y1, $y2) <= [$box yMin] || min($y1, $y2) >= [$box yMax]} continue
                set allowed 0
                if {$layer eq "M6"} {
                    foreach band [dict get $bands $tile] {
                        if {min($y1, $y2) >= [lindex $band 0] && max($y1, $y2) <= [lindex $band 1]} { set allowed 1 }
                    }
                }
                set reach [expr {round($pin_reach * $dbu)}]
                foreach iterm $tile_iterms {
                    if {[$iterm getInst] ne $tile} continue
                    set pin_box [$iterm getBBox]
                    if {min($x1, $x2) >= [$pin_box xMin] - $reach && max($x1, $x2) <= [$pin_box xMax] + $reach
                        && min($y1, $y2) >= [$pin_box yMin] - $reach && max($y1, $y2) <= [$pin_box yMax] + $reach} {
                        set allowed 1
                    }
                }
                if {!$allowed} {
                    set off_layer [expr {$off_layer + $length / double($dbu)}]
                }
            }
        }
        set total [expr {$total_dbu / double($dbu)}]
        set layers [join [lsort $used] ,]
        if {$off_layer > 0} {
            lappend problems layer [format "%.1f um over tiles on layers other than %s" $off_layer $run_layer]
        }

        # Length from the driver to the farthest load
        set driver_node ""
        if {$driver_iterm ne ""} {
            set driver_node [terminal_node $driver_iterm $terminals $adjacency]
        } elseif {[llength $ports]} {
            set key b[[lindex $ports 0] getId]
            if {[dict exists $terminals $key]} { set driver_node [dict get $terminals $key] }
        }
        if {$driver_node eq ""} {
            lappend problems wire "driver not found on the wire"
        } else {
            set reached [distances $adjacency $driver_node]
            set longest 0
            foreach iterm $load_iterms {
                set node [terminal_node $iterm $terminals $adjacency]
                if {$node eq "" || ![dict exists $reached $node]} {
                    lappend problems wire "load [[$iterm getInst] getName] not reached by the wire"
                    continue
                }
                set longest [expr {max($longest, [dict get $reached $node])}]
            }
            set path [expr {$longest / double($dbu)}]
            if {$path > $length_limit} {
                lappend problems length [format "%.1f um routed, over %.0f um" $path $length_limit]
            }
        }
    }

    # Width rule, reported only
    # Far-end slew and path timing bind. A wide rule on every net did not
    # route.
    set width [double_width $net]

    # Far-end slew at SS
    set slew "-"
    if {$have_spef} {
        set slew 0.0
        set sta_net [get_nets -quiet [$net getName]]
        foreach sta_pin [get_pins -quiet -of_objects $sta_net] {
            if {![$sta_pin is_load]} continue
            set slew [expr {max($slew, [get_property $sta_pin slew_max] * $ps_per_unit)}]
        }
        if {$slew >= $slew_limit} {
            lappend problems slew [format "far-end slew %.1f ps, limit %.0f ps" $slew $slew_limit]
        }
    }

    foreach {kind text} $problems {
        dict lappend misses $kind $name
    }
    lappend rows [list $name $group [lindex $columns 0] $driver [join $loads ", "] $path $total $layers $width $slew $problems]
}

# Report file
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Over-array nets of $db_file at SS, written by scripts/check_over_array.tcl"
puts $report "Columns: net, group, tile column, driver, loads, driver-to-farthest-load um, total um, layers, width rule, far-end slew ps, misses"
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name group column driver loads path total layers width slew problems
    set path [expr {$path eq "-" ? "-" : [format %.1f $path]}]
    set total [expr {$total eq "-" ? "-" : [format %.1f $total]}]
    set slew [expr {$slew eq "-" ? "-" : [format %.1f $slew]}]
    set verdict [expr {[llength $problems] ? [join [lmap {kind text} $problems {set text}] "; "] : "ok"}]
    puts $report [join [list $name $group $column $driver $loads $path $total $layers $width $slew $verdict] " | "]
}
close $report

# Summary by group
puts ""
puts [format "%-10s %6s %12s %12s %12s %8s" group nets longest_um worst_ps double_wide missed]
set longest_row {}
foreach group {dist wgt rmap_sel rmap_bits rst_n scan} {
    set members [lsearch -all -inline -index 1 $rows $group]
    if {![llength $members]} {
        puts [format "%-10s %6d %12s %12s %12s %8s" $group 0 - - - -]
        lappend failures "no $group net found"
        continue
    }
    set longest "-"
    set worst "-"
    set wide 0
    set missed 0
    foreach row $members {
        lassign $row name - - - - path - - width slew problems
        if {$path ne "-" && ($longest eq "-" || $path > $longest)} {
            set longest $path
            if {$longest_row eq "" || $path > [lindex $longest_row 5]} { set longest_row $row }
        }
        if {$slew ne "-" && ($worst eq "-" || $slew > $worst)} { set worst $slew }
        if {[regexp { ([0-9.]+)x$} $width -> ratio] && $ratio >= 2.0} { incr wide }
        if {[llength $problems]} { incr missed }
    }
    puts [format "%-10s %6d %12s %12s %12s %8d" $group [llength $members] \
        [expr {$longest eq "-" ? "-" : [format %.1f $longest]}] \
        [expr {$worst eq "-" ? "-" : [format %.1f $worst]}] $wide $missed]
}
puts ""
if {$longest_row ne ""} {
    puts [format "== longest: %s, %.1f um from %s to %s" [lindex $longest_row 0] [lindex $longest_row 5] \
        [lindex $longest_row 3] [lindex $longest_row 4]]
}
puts "== full list in $report_file"

# Verdict
set kinds {
    columns "reach more than one tile column"
    ends "have more than one cell or port at the strip end"
    flop "have no flop at the strip end"
    routed "are not routed"
    layer "run over tiles off M7"
    wire "have a driver or load off the wire"
    length "are longer than the limit"
    slew "have too slow a far-end slew"
}
dict for {kind names} $misses {
    set names [lsort -unique -dictionary $names]
    lappend failures "[llength $names] nets [dict get $kinds $kind], for example [lindex $names 0]"
}
foreach failure $failures {
    puts "== miss: $failure"
}
if {[llength $failures]} {
    puts "FAIL [llength $failures] kinds of miss on [dict size $nets] over-array nets, see above and $report_file"
    exit 1
}
puts [format "PASS %d over-array nets within %.0f um, over the tiles on %s, far-end slew under %.0f ps" \
    [dict size $nets] $length_limit $run_layer $slew_limit]
