# Trial: the tile's hold at FF against its clock pin (design review R44)
#
# Read-only on a routed tile. Prints the loads of the clk port's net, then,
# for each transition at clk in TRIAL_SLEWS ("sdc" keeps the constraints'
# driving cell; a number in ps sets an ideal input transition with the
# driving cell left out), the hold path to each SI pin in TRIAL_PINS.
# The release run's figures came from
#   FLOW_HOME=/opt/orfs/flow NUM_CORES=2 NPD_BUILD_ROOT=build NPD_LEVEL=npd_tile
#   NPD_CORNERS=ff NPD_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R'
#   TRIAL_SLEWS=... openroad -threads 2 -no_init -exit runs/trials/tile_clk_slew.tcl
# with TRIAL_SLEWS=sdc and TRIAL_SLEWS="0 40 80 120 160".
source flow/common.tcl
set slews [expr {[info exists ::env(TRIAL_SLEWS)] ? $::env(TRIAL_SLEWS) : "sdc"}]
if {"sdc" ni $slews} { set ::npd_view 1 }
set pins [expr {[info exists ::env(TRIAL_PINS)] ? $::env(TRIAL_PINS) :
    {u_hidden[0].u_unit/partial_q[35]*/SI u_hidden[5].u_unit/g_word[1].g_byte[0].g_weight.weight_q[5]*/SI}}]
load_stage final.odb
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]
set names {}
foreach pin [get_pins -of_objects [get_nets clk]] { lappend names [get_full_name $pin] }
puts "== clk port net loads: $names"
foreach slew $slews {
    if {$slew ne "sdc"} { set_input_transition $slew [get_ports clk] }
    foreach pattern $pins {
        set to [get_pins -hierarchical $pattern]
        if {![llength $to]} { error "no pin matches $pattern" }
        set path [lindex [find_timing_paths -path_delay min -to $to] 0]
        puts [format "== clk transition %s: hold %.1f ps at %s" $slew [get_property $path slack] [get_full_name $to]]
    }
}
