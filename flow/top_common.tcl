# Top clock and route helpers

# Clock routing layers
# The tree is built on M5 estimates, and the clock nets are routed on M4
# and up to match. On M2 to M7, a strip leaf net whose sinks lay west of
# the syndrome SRAMs was routed round them on M2 and M3 (135 um of M2):
# 87 ps of wire and 261 ps of slew at SS, which broke the port skew limit
# on eight syndrome registers and the clock pin slew at TT on nine dealer
# registers at sign-off in the fourth pass.
set min_clock_layer M4

# Slack figures at both corners
proc report_corners {stage} {
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        puts [format "== %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Tile clock insertion in ps, one value a corner
# The tile's routed views come with a file of one line per corner
# ("ss 0.250", in ns).
proc tile_insertion {} {
    set path [expr {[info exists ::env(NPD_TILE_INSERTION)] ? $::env(NPD_TILE_INSERTION) :
        "$::build_root/npd_tile/views/npd_tile_insertion.txt"}]
    if {![file exists $path]} {
        error "no tile clock insertion file $path, which the tile's routed views write"
    }
    set insertion [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*(\w+)\s+([0-9.]+)\s*$} $line -> corner value]} {
            error "cannot parse '$line' in $path"
        }
        dict set insertion $corner [expr {$value * 1000.0}]
    }
    close $file
    puts "== tile insertion from $path: $insertion ps"
    foreach corner {ss ff} {
        if {![dict exists $insertion $corner]} {
            error "no tile insertion for corner $corner in $path"
        }
    }
    return $insertion
}

# Rising clock arrival at a pin in ps, midway between early and late
proc clock_arrival {pin_name corner} {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "no pin $pin_name"
    }
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} continue
            if {$scene ne $corner || $clock ne "clk"} continue
            lappend times [expr {[$path arrival] - [[sta::find_clock clk] time rise]}]
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no propagated clk arrival at $pin_name at $corner"
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    return [sta::time_sta_ui [expr {($early + $late) / 2}]]
}

# Tile clock pins, by tile name
proc tile_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "npd_tile"} continue
        lappend pins [$inst getName] [$inst getName]/clk
    }
    if {[llength $pins] != 32} {
        error "expected 16 tiles, found [expr {[llength $pins] / 2}]"
    }
    return $pins
}

# Over-array nets, from strip flops to tile pins
# These are the nets that placement held from repair. The tiles' clock
# nets are left out, since they belong to the tree.
proc over_array_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        set tile 0
        set other 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "npd_tile"} {
                set tile 1
            } else {
                set other 1
            }
        }
        if {$tile && $other} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock cells added by hand
# Each is placed at a point in microns and left for legalization. Its
# supply pins are joined by global_connect afterwards.
proc add_clock_cell {name master_name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The net takes the suffix _net, so that no net shares the name of the
# cell that drives it: the Verilog writer and the SPEF reader then keep
# the two apart.
proc add_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    $net setSigType CLOCK
    return $net
}

# Put a buffer in front of input pins that share a net
proc insert_delay {name master_name loads x y} {
    set upstream [[lindex $loads 0] getNet]
    set inst [add_clock_cell $name $master_name $x $y]
    set net [add_clock_net $name]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm A] connect $upstream
    [$inst findITerm Y] connect $net
    return $inst
}

# Take such a buffer out again
proc remove_delay {inst} {
    set upstream [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $upstream
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

proc unique_name {base} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_$index] ne "NULL"} {
        incr index
    }
    return ${base}_$index
}

# Tile clock arrivals, {row,column {ss ps ff ps}}
proc tile_arrivals {} {
    set arrivals {}
    foreach {tile pin} [tile_clock_pins] {
        regexp {u_tile_(\d)_(\d)} $tile -> row column
        foreach corner {ss ff} {
            dict set arrivals $row,$column $corner [clock_arrival $pin $corner]
        }
    }
    return $arrivals
}

proc tile_error {times reference} {
    set error 0.0
    foreach corner {ss ff} {
        set error [expr {max($error, abs([dict get $times $corner] - [dict get $reference $corner]))}]
    }
    return $error
}

# Delay cells in front of one tile's driver, nearest the driver last
proc tile_delays {key} {
    set block [ord::get_db_block]
    set cells {}
    set pin [[$block findInst tile_clock_driver_[string map {, _} $key]] findITerm A]
    while {1} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match tile_clock_delay_* [[$driver getInst] getName]]} break
        set cells [linsert $cells 0 [$driver getInst]]
        set pin [[$driver getInst] findITerm A]
    }
    return $cells
}

# Balance the tiles against each other
# The latest tile at SS is the reference. Every other tile gets BUFx2
# delay cells in front of its driver, or loses them, one at a time while
# that brings it closer to the reference at both corners. Wire delay does
# not scale between corners as cell delay does, so the two corners cannot
# both be matched exactly.
proc balance_tiles {estimate} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set arrivals [tile_arrivals]
    set reference ""
    dict for {key times} $arrivals {
        if {$reference eq "" || [dict get $times ss] > [dict get $arrivals $reference ss]} {
            set reference $key
        }
    }
    set target [dict get $arrivals $reference]
    puts "== tile u_tile_[string map {, _} $reference] has the latest clock pin"
    set added 0
    set removed 0
    dict for {key times} $arrivals {
        if {$key eq $reference} continue
        set driver [$block findInst tile_clock_driver_[string map {, _} $key]]
        for {set step 0} {$step < 12} {incr step} {
            set error [tile_error $times $target]
            set cells [tile_delays $key]
            if {[dict get $times ss] < [dict get $target ss]} {
                lassign [$driver getLocation] x y
                set cell [insert_delay [unique_name tile_clock_delay_[string map {, _} $key]] BUFx2_ASAP7_75t_L \
                    [list [$driver findITerm A]] [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.54}]]
                $estimate
                set trial [dict get [tile_arrivals] $key]
                if {[tile_error $trial $target] >= $error} {
                    remove_delay $cell
                    $estimate
                    break
                }
                incr added
            } elseif {[llength $cells]} {
                set cell [lindex $cells end]
                set master [[$cell getMaster] getName]
                lassign [$cell getLocation] x y
                set name [$cell getName]
                remove_delay $cell
                $estimate
                set trial [dict get [tile_arrivals] $key]
                if {[tile_error $trial $target] >= $error} {
                    insert_delay $name $master [list [$driver findITerm A]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
                    $estimate
                    break
                }
                incr removed
            } else {
                break
            }
            set times $trial
        }
    }
    puts "== $added tile delay cells added, $removed removed"
}

# Offset of the tiles' registers from the strip's, per corner
# The tiles' registers see their clk pin arrival plus the tile's own
# insertion, and the strip's mean is the one the port budgets use.
proc tile_offsets {insertion} {
    set arrivals [tile_arrivals]
    set offsets {}
    foreach corner {ss ff} {
        set sum 0.0
        dict for {key times} $arrivals {
            set sum [expr {$sum + [dict get $times $corner]}]
        }
        set tiles [expr {$sum / [dict size $arrivals] + [dict get $insertion $corner]}]
        dict set offsets $corner [expr {$tiles - [mean_clock_arrival clk $corner]}]
    }
    return $offsets
}

proc worst_offset {offsets} {
    return [expr {max(abs([dict get $offsets ss]), abs([dict get $offsets ff]))}]
}

# Root delay chains
# The register trees' roots (clock_register_delay_*) or the tile trunk
# (clock_tile_delay_*) are fed through a chain of BUFx4 cells at the clk
# pin. Cells are added to the chain that the offset asks for, or taken
# from the other one, while the worst offset of the two corners falls.
proc root_chain {side} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match clock_${side}_delay_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc balance_strip {insertion estimate} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set clock_net [$block findNet clk]
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set x [expr {[$pin_box xCenter] / double($dbu)}]
    set offsets [tile_offsets $insertion]
    puts [format "== tiles against strip: %+.1f ps at SS, %+.1f ps at FF" [dict get $offsets ss] [dict get $offsets ff]]
    set changes 0
    for {set step 0} {$step < 60} {incr step} {
        set error [worst_offset $offsets]
        set late [expr {[dict get $offsets ss] + [dict get $offsets ff] > 0}]
        set grow [expr {$late ? "register" : "tile"}]
        set shrink [expr {$late ? "tile" : "register"}]
        if {[llength [root_chain $shrink]]} {
            set cell [lindex [root_chain $shrink] 0]
            set master [[$cell getMaster] getName]
            lassign [$cell getLocation] cell_x cell_y
            set loads [lmap iterm [[[$cell findITerm Y] getNet] getITerms] {
                if {[$iterm getInst] eq $cell} continue
                set iterm
            }]
            set name [$cell getName]
            remove_delay $cell
            $estimate
            set trial [tile_offsets $insertion]
            if {[worst_offset $trial] >= $error} {
                insert_delay $name $master $loads [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]
                $estimate
                break
            }
        } else {
            set loads {}
            foreach iterm [$clock_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set name [[$iterm getInst] getName]
                set trunk [expr {[string match tile_clock_trunk* $name] || [string match clock_tile_delay_* $name]}]
                if {($grow eq "tile") == $trunk} {
                    lappend loads $iterm
                }
            }
            if {![llength $loads]} {
                error "no $grow clock root on clk"
            }
            set count [llength [root_chain $grow]]
            set cell [insert_delay [unique_name clock_${grow}_delay] BUFx4_ASAP7_75t_L $loads $x [expr {4.0 + 0.27 * $count}]]
            $estimate
            set trial [tile_offsets $insertion]
            if {[worst_offset $trial] >= $error} {
                remove_delay $cell
                $estimate
                break
            }
        }
        set offsets $trial
        incr changes
    }
    puts [format "== %d chain changes, %d register and %d tile delay cells at the root, tiles against strip %+.1f ps at SS, %+.1f ps at FF" \
        $changes [llength [root_chain register]] [llength [root_chain tile]] [dict get $offsets ss] [dict get $offsets ff]]
}

# Tile clock figures
proc report_tile_clocks {stage insertion} {
    set arrivals [tile_arrivals]
    foreach corner {ss ff} {
        set strip [mean_clock_arrival clk $corner]
        set line [format "== %s %s strip register mean %.1f ps, tile insertion %.1f ps, tile clk pins:" \
            $stage $corner $strip [dict get $insertion $corner]]
        set worst 0.0
        foreach key [lsort [dict keys $arrivals]] {
            set time [dict get $arrivals $key $corner]
            append line [format " %s %.1f" [string map {, _} $key] $time]
            set worst [expr {max($worst, abs($time + [dict get $insertion $corner] - $strip))}]
        }
        puts $line
        puts [format "== %s %s worst tile registers against strip registers %.1f ps" $stage $corner $worst]
    }
}

# Delay of one tile delay cell at a corner in ps, the mean over those in
# place
proc delay_cell_step {corner} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match tile_clock_delay_* [$inst getName]]} continue
        set name [$inst getName]
        lappend delays [expr {[clock_arrival $name/Y $corner] - [clock_arrival $name/A $corner]}]
    }
    if {![llength $delays]} {
        error "no tile delay cell to measure"
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Balance the tiles on global-route parasitics
# Each tile's clk pin is brought to the strip registers' mean arrival less
# the tile's insertion, at SS and at FF. In each round every tile gets or
# loses the number of BUFx2 delay cells in front of its driver that leaves
# the larger of its two errors least, the changes are routed
# incrementally, and the parasitics are estimated again. A tile later than the target with no
# delay cell left stays as it is.
proc balance_tiles_routed {insertion rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    # The distribution is held from repair by dont_touch, which also bars
    # these edits: it is lifted here and put back on the whole of it after.
    set held_nets {}
    foreach inst [$block getInsts] {
        if {[string match tile_clock_* [$inst getName]]} {
            $inst setDoNotTouch 0
            foreach pin {A Y} {
                set net [[$inst findITerm $pin] getNet]
                if {[$net isDoNotTouch]} {
                    lappend held_nets [$net getName]
                    $net setDoNotTouch 0
                }
            }
        }
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set target [expr {[mean_clock_arrival clk ss] - [dict get $insertion ss]}]
        set target_ff [expr {[mean_clock_arrival clk ff] - [dict get $insertion ff]}]
        set step [delay_cell_step ss]
        set step_ff [delay_cell_step ff]
        set arrivals [tile_arrivals]
        set added 0
        set removed 0
        global_route -start_incremental
        dict for {key times} $arrivals {
            set tile [string map {, _} $key]
            set driver [$block findInst tile_clock_driver_$tile]
            set error_ss [expr {$target - [dict get $times ss]}]
            set error_ff [expr {$target_ff - [dict get $times ff]}]
            set first [expr {int(round($error_ss / $step))}]
            set count $first
            set best 1e9
            for {set trial [expr {$first - 3}]} {$trial <= $first + 3} {incr trial} {
                set worst [expr {max(abs($error_ss - $trial * $step), abs($error_ff - $trial * $step_ff))}]
                if {$worst < $best} {
                    set best $worst
                    set count $trial
                }
            }
            lassign [$driver getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set cell [insert_delay [unique_name tile_clock_delay_$tile] BUFx2_ASAP7_75t_L \
                    [list [$driver findITerm A]] [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.54}]]
                incr added
            }
            for {set index 0} {$index < -$count} {incr index} {
                set cells [tile_delays $key]
                if {![llength $cells]} break
                set cell [lindex $cells end]
                remove_delay $cell
                incr removed
            }
        }
        global_connect
        detailed_placement
        global_route -end_incremental
        # The edits leave nets on the estimator's list of invalid
        # parasitics, which only a placement estimate clears, and the next
        # incremental route stops on that list (EST-0104). The routed
        # estimate is then made again.
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        puts [format "== balance round %d: target %.1f ps at SS and %.1f ps at FF, one cell %.1f and %.1f ps, %d delay cells added, %d removed" \
            $round $target $target_ff $step $step_ff $added $removed]
        if {!$added && !$removed} break
    }
    foreach name $held_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
    # The cells are also locked where they stand: when the repair's
    # legalization moved one, the incremental route that followed sent its
    # tile's net up a channel on M2 and M3 (243 um), 180 ps late at SS.
    foreach inst [$block getInsts] {
        if {[string match tile_clock_* [$inst getName]]} {
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
            [[$inst findITerm Y] getNet] setDoNotTouch 1
        }
    }
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

# Nets that join only tile pins, the neighbor nets, set dont_touch
proc hold_neighbor_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] < 2} continue
        set tiles 1
        foreach iterm $iterms {
            if {[[[$iterm getInst] getMaster] getName] ne "npd_tile"} {
                set tiles 0
                break
            }
        }
        if {$tiles} {
            $net setDoNotTouch 1
            incr count
        }
    }
    if {!$count} {
        error "no neighbor net found"
    }
    return $count
}
