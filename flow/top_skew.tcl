# npd_top port skew ECO: a delay buffer at the root of the res_queue's
# output-gate tree, on the routed top (11_touch.odb), to 12_skew.odb
#
# The res_queue's res_data registers are the earliest port registers at
# SS (47.8 ps before the mean in the whole build of fbefbf1, limit
# 47.15 ps). They hang two buffers below the output gate's clock gate.
# One BUFx2 between the gate's GCLK and its tree delays every register of
# that tree by the cell's delay, and the router then routes the two short
# nets that change. On a copy of that build's 11_touch.odb at 10 threads
# (runs/trials/port_skew_eco.tcl), sign-off's port skew came to 33.0 ps
# at SS, 27.2 ps at TT and 24.5 ps at FF, with setup and hold as before.
source flow/common.tcl
source flow/top_common.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
load_stage 11_touch.odb
set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set report_dir $build_dir/reports

set gate [$block findInst u_res_queue/u_output_gate/u_icg]
if {$gate eq "NULL"} {
    error "no u_res_queue/u_output_gate/u_icg"
}
set root [[$gate findITerm GCLK] getNet]
set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
}
puts "== [$root getName]: [llength $loads] loads, [lmap iterm $loads {[$iterm getInst] getName}]"
set dbu [$block getDefUnits]
lassign [$gate getLocation] x y

global_route -start_incremental
set held [$root isDoNotTouch]
$root setDoNotTouch 0
set delay [insert_delay port_skew_delay BUFx2_ASAP7_75t_L $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
$root setDoNotTouch $held
# Legalize the new cell alone
set status [dict create]
foreach inst [$block getInsts] {
    if {$inst eq $delay} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement
global_route -end_incremental
lassign [$delay getLocation] dx dy
puts [format "== port_skew_delay at (%.2f, %.2f) um" [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]

if {![eco_detailed_route $build_dir/logs/top_skew.log -output_drc $report_dir/12_skew_drc.rpt -verbose 1]} {
    error "the detailed route did not finish"
}
set violations 0
set file [open $report_dir/12_skew_drc.rpt]
foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $file
puts "== $violations router violations"
save_stage 12_skew.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_skew.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/12_skew.spef
}
report_corners "after the port skew ECO"
