# npd_top detailed route

source flow/common.tcl
source flow/top_common.tcl
set ::clock_tree_built 1
load_stage 7_grt.odb
set block [ord::get_db_block]
set insertion [tile_insertion]

# Route
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
# On the first route of the top the router's count fell slowly after 20
# iterations (158 after 20, 137 after 30, 134 after 48), so the stage
# ends after 30 and leaves what remains to the ECO stage and the record.
detailed_route -output_drc $report_dir/8_route_drc.rpt -droute_end_iter 30 -verbose 1

# Router violations
set violations 0
if {[file exists $report_dir/8_route_drc.rpt]} {
    set report [open $report_dir/8_route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
}
puts "== $violations router violations"

# Save before extraction, which drops the router's patch wires
save_stage 8_route.odb

# Extract
# The platform has one set of extraction rules, so one SPEF serves both
# corners.
set spef [expr {[info exists ::env(NPD_TOP_SPEF)] ? $::env(NPD_TOP_SPEF) : "$build_dir/8_route.spef"}]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_corners "extracted"
report_tile_clocks "extracted" $insertion
foreach corner {ss ff} {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/8_route_setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 100 -format end > $report_dir/8_route_hold_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/8_route_setup_paths.rpt

# Layers of the over-array and tile clock nets
set names {}
foreach net [$block getNets] {
    if {[string match tile_clk_* [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
        lappend names [$net getName]
    }
}
report_wire_length -net $names -detailed_route -verbose -file $report_dir/8_route_over_array_wire.rpt
puts "== over-array and tile clock wire by layer in $report_dir/8_route_over_array_wire.rpt"

# Antennas
# ASAP7 has no antenna rules, so this reports nothing to repair.
check_antennas -report_file $report_dir/8_route_antenna.rpt
