# Timing ECO on the routed database

source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Detailed route of the ECO's changes
# The router's ECO pass has stopped on pins it found without an access
# point (DRT-1231: an SI pin of a tile weight flop, an SE pin of a compactor
# flop), pins that the route stage had reached. eco_detailed_route drops
# the wires of the net that the log names, then of every signal net, and
# routes again. When that does not finish, the stage keeps the route
# stage's database unchanged, says so, and ends. The copy gets the time of
# the copy, so that make does not take it for older than its source.
source flow/eco_route.tcl
proc eco_route {args} {
    if {![eco_detailed_route $::build_dir/logs/eco.log {*}$args]} {
        puts "== ECO NOT APPLIED: 9_eco.odb is the route stage's 8_route.odb"
        file copy -force $::build_dir/8_route.odb $::build_dir/9_eco.odb
        file mtime $::build_dir/9_eco.odb [clock seconds]
        exit 0
    }
}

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

# Extracted parasitics of the routed database
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_route.spef
}
report_corners "routed"

# Repair
# Only new and resized cells may move, so every placed cell is locked
# around legalization. The resizer drops the wires of the nets that it
# changes, and the incremental global route and the detailed router route
# them again. Electrical repair is left out here, because it split a port
# net whose old wire the detailed router then found broken.
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Buffer removal is left out: OpenROAD stopped with a segmentation fault in
# it (UnbufferMove, estimateSlewsAfterBufferRemoval) on a 4-thread rebuild.
# The repair runs only when the routed tile misses setup or hold at a
# corner. The router's ECO pass routes the whole tile again and ended with
# 320 spacing violations between the clock nets' non-default rule and the
# rails (none after the route stage; sign-off holds such nets to the LEF's
# spacing and passed them), so a routed tile that meets timing is kept as
# it is.
set missed 0
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        if {[sta::worst_slack_scene $scene $side] < 0} {
            set missed 1
        }
    }
}
if {$missed} {
    repair_timing -setup -hold -hold_margin 5 -repair_tns 100 -max_utilization 80 -skip_buffer_removal
} else {
    puts "== timing met at SS and FF, no repair"
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
puts "== [llength $changed] cells added or resized"

# Route the changes
# With nothing changed the routed database stands as it is. The router's
# ECO pass on an unchanged tile found no access point for one weight
# flop's SI pin (DRT-1231), which the route stage had reached.
global_route -end_incremental
if {[llength $changed]} {
    eco_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1

    # Router violations
    set violations 0
    if {[file exists $report_dir/9_eco_drc.rpt]} {
        set report [open $report_dir/9_eco_drc.rpt]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $report
    }
    puts "== $violations router violations"
} else {
    puts "== no cell changed, the route stage's wires stand"
}

# Save before extraction, which drops the router's patch wires
save_stage 9_eco.odb

# Extract again
set spef $build_dir/9_eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_corners "after ECO"
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/9_eco_setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/9_eco_hold_ends.rpt
