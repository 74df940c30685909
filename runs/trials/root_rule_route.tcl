# Trial: the register trees' root nets moved from the tree builder's rules
# (double spacing from M1 up) to a rule with double spacing on M4 to M7
# only, their wires dropped, and the top routed again in the router's ECO
# mode for two passes.
#
# Run from the checkout, with the flow's environment as for
# tile_clock_split.tcl, on a routed database in the build folder:
#   NPD_LEVEL=npd_top NPD_CORNERS="ss ff" ROOT_DB=9_eco.odb \
#       openroad -threads 3 -no_init -exit runs/trials/root_rule_route.tcl
# The router's report goes to build/npd_top/reports/rootndr_drc.rpt.
source flow/common.tcl
source flow/top_common.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
load_stage $::env(ROOT_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
global_route -start_incremental
global_connect
global_route -end_incremental
create_ndr -name clock_root -spacing {M4:M7 *2}
set rule ""
foreach r [$block getNonDefaultRules] { if {[$r getName] eq "clock_root"} { set rule $r } }
set count 0
foreach net [$block getNets] {
    set r [$net getNonDefaultRule]
    if {$r eq "NULL" || ![string match CTS_NDR* [$r getName]]} continue
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
}
puts "== $count root nets moved to clock_root and routed again"
set report_dir $build_dir/reports
if {![eco_detailed_route $build_dir/logs/rootndr.log -output_drc $report_dir/rootndr_drc.rpt -droute_end_iter 2 -verbose 1]} {
    puts "== ROOT RULE ROUTE FAILED"
}
