# Fill and final views

source flow/common.tcl
set ::clock_tree_built 1
set routed [expr {[info exists ::env(NPD_ROUTED)] ? $::env(NPD_ROUTED) : "9_eco.odb"}]
load_stage $routed
set block [ord::get_db_block]

# Net names
# A Verilog module cannot hold a wire and a cell of one name (Yosys stops
# on it), and a SPEF reader takes such a net's nodes for the cell's pins,
# so a net that shares a cell's name gets the suffix _net. The top's clock
# stages once named each added cell's output net after the cell, and
# this stays as a guard.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "== $renamed nets renamed that shared a cell's name"

# Fill
# Decap first, then plain fillers in the gaps that are left. The placer
# fills next to each Vt with that Vt's own cells.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final database and netlist
# The netlist leaves out fill, decap and taps, which have no logic.
save_stage final.odb
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build_dir/final.v
write_def $build_dir/final.def

# Parasitics
# The platform has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}

# Constraints as the flow reads them
write_sdc -no_timestamp $build_dir/final.sdc

# Slack figures
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "== final %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/final_setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/final_hold_ends.rpt
foreach corner $corners {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
}
