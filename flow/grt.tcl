# Tile global route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_cts.odb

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

# Layers and capacity
# The reserved M6 bands are obstructions in the floorplan, so the router
# sees them already. The platform's 0.25 is kept, because M2 and M3 end
# below half full with no overflow and heavier M2 and M3 adjustments cost
# setup at this stage.
set adjustment 0.25
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
set_global_routing_layer_adjustment M2-$max_layer $adjustment
puts "== layer adjustment $adjustment on M2-$max_layer"

# Route
set report_dir $build_dir/reports
file mkdir $report_dir
pin_access
global_route -congestion_report_file $report_dir/7_grt_congestion.rpt -congestion_iterations 50 -verbose

# Timing on routed estimates
estimate_parasitics -global_routing
report_corners "global route"

# Repair on routed estimates
# The tree's gated branches pick up more wire than placement estimated,
# so setup is repaired again here and the moved cells are rerouted.
global_route -start_incremental
# Fanout limit for the repair, in the flow only
# The scan enable reached up to 100 SE pins a net over about 100 um of M2
# and M3, from BUFx24 stages in series. The global route's estimate gave
# 157 ps at the far pins, and the extracted route 471 ps (96 SE pins over
# the 320 ps limit at SS). With at most 16 loads a net, each net stays
# short enough that its wire resistance does not decide the slew.
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -max_utilization 75
# Repair slew once more, with margin for extraction: the hold buffers on
# the scan enable's shift paths drove its BUFx24 stages, and 111 SE pins
# came out over the slew limit at sign-off (378 ps at SS).
repair_design -slew_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/7_grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair"
foreach corner {ss ff} {
    report_clock_skew -scenes $corner
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/7_grt_setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/7_grt_hold_ends.rpt

save_stage 7_grt.odb
