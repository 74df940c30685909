# npd_top second ECO on the routed, extracted database
#
# The first ECO (top_eco.tcl) left three kinds of miss that its own
# timing did not see or that its router could not clear:
#
# - Hold at the ports. The constraints count each port budget from the
#   register nearest the clock's mean arrival (at_mean_arrival), chosen
#   when they are read. The stages read them before the parasitics, and
#   with SS and FF in one session, so the reference differs from the one
#   that sign-off takes with one corner and its parasitics: at FF by 25.7
#   ps, and the first ECO passed port paths that sign-off fails by up to
#   11.7 ps. So hold is repaired here in one session per corner (FF, TT,
#   SS), each reading the first ECO's parasitics before the constraints,
#   and the SS session repairs setup last.
# - Hold on over-array nets. These nets are held from repair, so the
#   failing ones are released for the repair, which puts its delay cells
#   at the strip's capture flops, and held again after it.
# - Router violations that the first ECO left. Every net in them is
#   routed again from a new global route.
#
# The script runs as several sessions, chosen by NPD_FIX_STEP:
#   hold   one corner (NPD_CORNERS), NPD_FIX_FROM to NPD_FIX_TO: hold repair
#          (and setup repair at SS)
#   route  the route of every change, extraction and reports, to 10_fix.odb
#
# A second round runs the same steps on the extracted 10_fix.odb, to
# 11_touch.odb: in the whole build of 88f10a4 the route of the first
# round's changes took 3 SS hold paths on over-array nets from the
# repair's +10 ps to -5.4 ps, and the flow had no repair after it. The
# second round repairs, on the first round's own extraction, only what
# fails by its smaller margin, so that its route is of a few cells. Its
# settings:
#   NPD_FIX_SPEF    the parasitics that the hold sessions read (9_eco.spef)
#   NPD_FIX_MARGIN  the hold margin in ps (10)
#   NPD_FIX_OUT     the route step's database and parasitics (10_fix)
#   NPD_FIX_REROUTE 1 to route again the nets of 9_eco_drc.rpt (1)
#   NPD_FIX_LOG     the route session's log, read for unreachable pins
#                   (top_fix_route)

source flow/common.tcl
source flow/top_common.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
set step $::env(NPD_FIX_STEP)
set report_dir $build_dir/reports
file mkdir $report_dir

proc fix_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set out [fix_setting NPD_FIX_OUT 10_fix]

# Legalize new and resized cells only, as in the first ECO
proc legalize_changes {before} {
    set block [ord::get_db_block]
    set changed 0
    set unlocked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            incr changed
        } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
    return $changed
}

# Standard cells that overlap a neighbor in their row, legalized alone
proc legalize_overlaps {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set overlapping {}
    dict for {y cells} $rows {
        set last_end -1
        set last {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst
            if {$x0 < $last_end} {
                foreach name [list $last $inst] {
                    if {$name ni $overlapping} {
                        lappend overlapping $name
                    }
                }
            }
            if {$x1 > $last_end} {
                set last_end $x1
                set last $inst
            }
        }
    }
    if {![llength $overlapping]} {
        return {}
    }
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status $inst [$inst getPlacementStatus]
        if {$inst in $overlapping} {
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    check_placement
    return $overlapping
}

proc masters {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# Over-array nets below the hold margin at the loaded corner, released for
# the repair
# The margin is given in ps, the session's time unit. Given in seconds, it
# released only the nets below 0, and the repair left the others as they
# were (RSZ-0064).
proc release_held {margin} {
    set released {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set pin [get_property $path endpoint]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || ![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        if {$net in $released} continue
        $net setDoNotTouch 0
        lappend released $net
    }
    return $released
}

# Load a database with the first ECO's parasitics before its constraints
# The constraints pick each port budget's reference register from the
# clock arrivals as they stand when they are read. load_stage reads them
# straight after the database, when the clock nets have no parasitics
# yet: at FF that took a compactor capture flop (403.7 ps) for the syndrome
# ports where sign-off, which reads its parasitics first, takes an
# ingress register (378.0 ps), and the first ECO's repair passed hold
# paths that sign-off fails by up to 11.7 ps.
proc load_with_parasitics {odb} {
    global build_dir level platform_dir corners
    puts "== reading $build_dir/$odb"
    read_db $build_dir/$odb
    set spef $build_dir/[fix_setting NPD_FIX_SPEF 9_eco.spef]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    puts "== parasitics from $spef, read before the constraints"
    set ::npd_scan_free 1
    read_sdc constraints/$level.func.sdc
    source $platform_dir/setRC.tcl
    apply_dont_use
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        puts "== port reference $name"
    }
}

proc slack_line {stage} {
    global corners
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts [format "== %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

if {$step eq "hold"} {
    if {[llength $corners] != 1} {
        error "a hold session reads one corner, not '$corners'"
    }
    set corner [lindex $corners 0]
    load_with_parasitics $::env(NPD_FIX_FROM)
    set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
    set block [ord::get_db_block]
    slack_line "before repair"
    set before [masters]
    global_route -start_incremental
    # The flow's hold margin is 10 ps at TT and SS. With 5 ps there, the
    # route after the repair took SS hold from +0.5 ps to -6.1 ps on an
    # over-array net (the fourth pass), so the route's own change needs
    # the full margin. At FF the margin is 5 ps: with 10 ps the FF session
    # put 136 buffers at the compactor's capture flops, where the route
    # kept about 50 M2 shorts, and with 5 ps it puts 75. The second round
    # repairs on the extracted result what the route takes below 5 ps.
    set margin [fix_setting NPD_FIX_MARGIN [dict get {ff 5 tt 10 ss 10} $corner]]
    puts "== hold margin $margin ps at $corner"
    set released [release_held $margin]
    puts "== [llength $released] held over-array nets released for hold repair: [lmap net $released {$net getName}]"
    repair_timing -hold -hold_margin $margin
    if {$corner eq "ss"} {
        repair_timing -setup -repair_tns 100
    }
    foreach net $released {
        $net setDoNotTouch 1
    }
    puts "== [legalize_changes $before] cells added or resized"
    global_route -end_incremental
    slack_line "after repair, new nets without parasitics"
    save_stage $::env(NPD_FIX_TO)
} elseif {$step eq "route"} {
    load_stage $::env(NPD_FIX_FROM)
    set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
    set block [ord::get_db_block]

    # Nets in the first ECO's remaining router violations routed again:
    # the global route takes them afresh (a pin disconnected and connected
    # again marks the net), and their old wires are dropped.
    set names {}
    if {[fix_setting NPD_FIX_REROUTE 1]} {
        set report [open $report_dir/9_eco_drc.rpt]
        foreach line [split [read $report] "\n"] {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
                lappend names $name
            }
        }
        close $report
    }
    set nets {}
    foreach raw [lsort -unique $names] {
        # The report escapes brackets and slashes. Port-level bus nets have
        # no escapes in the database, internal bus nets keep those of the
        # brackets, and the tree's nets below a module's clock keep all of
        # them (clknet_0_u_compactor\/g_capture\[0\].capture_clk).
        set name [string map {\\ ""} $raw]
        set net "NULL"
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name] $raw] {
            set net [$block findNet $candidate]
            if {$net ne "NULL"} break
        }
        if {$net eq "NULL"} {
            error "net $name of the router report not found"
        }
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        lappend nets $net
    }
    global_route -start_incremental
    foreach net $nets {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch $held
    }
    global_route -end_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "== [llength $nets] nets routed again: [lmap net $nets {$net getName}]"

    # Overlapping cells
    # The first ECO could lock a new delay cell unlegalized where it reused
    # a removed cell's name. Such cells are legalized here with every other
    # cell locked, and their nets are routed again with the rest.
    set moved [legalize_overlaps]
    puts "== [llength $moved] overlapping cells legalized: [lmap inst $moved {$inst getName}]"
    if {[llength $moved]} {
        set moved_nets {}
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $moved_nets} {
                    lappend moved_nets $net
                }
            }
        }
        global_route -start_incremental
        foreach net $moved_nets {
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            set iterm [lindex [$net getITerms] 0]
            set inst [$iterm getInst]
            set inst_held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $inst_held
            $net setDoNotTouch $held
        }
        global_route -end_incremental
        foreach net $moved_nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "== [llength $moved_nets] nets of the legalized cells routed again"
    }

    # Detailed route of every change, to convergence
    if {![eco_detailed_route $build_dir/logs/[fix_setting NPD_FIX_LOG top_fix_route].log -output_drc $report_dir/${out}_drc.rpt -verbose 1]} {
        error "the detailed route of the second ECO did not finish"
    }
    set violations 0
    set file [open $report_dir/${out}_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $file
    puts "== $violations router violations"
    save_stage $out.odb

    # Extract
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$out.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$out.spef
    }
    slack_line "after the second ECO ($out)"
    report_tile_clocks "after the second ECO ($out)" [tile_insertion]
    report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/${out}_setup_ends.rpt
    report_checks -path_delay min -scenes ff -group_path_count 100 -format end > $report_dir/${out}_hold_ends.rpt
    report_checks -path_delay min -scenes ss -group_path_count 100 -format end > $report_dir/${out}_hold_ss_ends.rpt
} else {
    error "NPD_FIX_STEP is '$step', not hold or route"
}
