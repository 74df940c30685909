# Tile clock tree

source flow/common.tcl
load_stage 5_place.odb
set block [ord::get_db_block]

# Clock wires
# The tree's trunk and branches are routed on M5 (19 ohm/um), so its wires
# are estimated from M5 rather than the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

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
report_corners placed

# Build the tree
# The tree starts at the clk pin on the south edge and uses LVT buffers
# only. The inverters that fan out to several flops are cloned first, so
# that the tree builder does not buffer an inverted clock.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

# Drive every root from one buffer at the clk pin
# The tree builder hangs two roots on the pin, the registers' tree and a
# delay chain, so a top that times the tile flat finds the last common
# clock pin in its own driver and derates the net over the array on both
# sides (R44). One buffer at the pin makes it the common point.
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set dbu [$block getDefUnits]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk -buffer_name clkbuf_pin_clk -net_name clknet_pin_clk \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] 1.5]
set port_loads [[$clock_port getNet] getITerms]
if {[llength $port_loads] != 1} {
    error "clk still drives [llength $port_loads] pins"
}
set pin_buffer [[lindex $port_loads 0] getInst]
set root_net [[$pin_buffer findITerm Y] getNet]
$root_net setSigType CLOCK
puts "== [$pin_buffer getName] drives [expr {[llength [$root_net getITerms]] - 1}] pins on [$root_net getName]"

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Port budgets after the tree
# The SDC is read again with the tree built, so that every port budget
# counts from the register nearest the mean clock arrival (-reference_pin)
# and the clock is propagated.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
report_corners "tree built"

# Repair setup and hold
# Hold is repaired with 10 ps to spare at FF, since the tile's own hold
# reads worse when the top times it flat.
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set report_dir $build_dir/reports
file mkdir $report_dir
report_corners "after repair"
foreach corner {ss ff} {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/6_cts_setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/6_cts_hold_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/6_cts_setup_paths.rpt
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr buffers
    }
}
puts "== $buffers clock buffers, [llength [logic_insts]] cells"

save_stage 6_cts.odb
