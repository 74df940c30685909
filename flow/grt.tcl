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

# Top-facing output drivers
# rmap_bits and scan_out drive up to 300 um of unbuffered M7 at the top, for
# which the lumped 60 fF of the constraints left BUFx3 cells, so each
# driver takes the strongest size of its kind before the route. Swapped
# in the ECO on the routed database instead, the wider cells left an SI
# pin beside them with no access point (DRT-1231).
set block [ord::get_db_block]
set upsized 0
foreach bterm [$block getBTerms] {
    if {![string match rmap_bits* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "no driver on [$bterm getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|AND2)x[0-9a-z]+_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> kind vt]} {
        error "[$bterm getName] is driven by [[$inst getMaster] getName]"
    }
    set stronger [[ord::get_db] findMaster [dict get {BUF BUFx16f AND2 AND2x6} $kind]_ASAP7_75t_$vt]
    if {$stronger eq [$inst getMaster]} continue
    $inst swapMaster $stronger
    incr upsized
}
detailed_placement
puts "== $upsized top-facing output drivers upsized"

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
repair_design
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -max_utilization 75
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
