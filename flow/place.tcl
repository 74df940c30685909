# Placement

source flow/common.tcl
source flow/slots.tcl
source flow/pin_flops.tcl
source flow/scan_stitch.tcl
load_stage 4_scan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

# Port buffers
# Inserted ahead of placement, so that the cells at each pin are placed
# as one chain.
buffer_ports

# Pre-placed registers
slots_init
set pin_flops {}
if {$level eq "npd_tile"} {
    # Neighbor flops within 5 um of their pins
    set pin_flops [place_pin_flops {north_* south_* east_* west_*}]
    source flow/tile_slices.tcl
} else {
    source flow/top_strip.tcl
}
set held [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || $inst in $pin_flops} continue
    set inst
}]
puts "== [llength $held] registers held for global placement, [llength $pin_flops] pin flops held to the end"

# Global placement
# Target density 0.12 above the starting utilization, and at least 0.55 so
# that the top's sparse strip keeps its units together. The placement is
# timing-driven against the SS corner and routability-driven.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {max(0.55, min(0.90, $cell_area / $core_area + 0.12))}]
puts [format "== global placement at density %.2f" $density]
if {$level eq "npd_tile"} {
    global_placement -density $density -timing_driven -routability_driven -pad_left 1 -pad_right 1
} else {
    # The placer diverges (GPL-0305) with the strip's edge rows held, so
    # the held registers only seed it here, and the edge cells go back to
    # the nearest free sites to their seats afterwards (the placer's
    # repair may have resized them).
    # Seats are kept by name: the timing-driven placement's repair
    # removes and inserts buffers, and a removed cell's handle is stale.
    set seats [lmap inst $edge_cells {list [$inst getName] {*}[$inst getLocation]}]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_placement -density $density -skip_initial_place -timing_driven -routability_driven \
        -pad_left 1 -pad_right 1
    slots_init
    set pin_flops {}
    foreach seat $seats {
        lassign $seat name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "edge cell $name was removed by the placement's repair"
        }
        place_near $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
        lappend pin_flops $inst
    }
    set held {}
}

# Scan chains
# The tile's five chains are on clk, and their outputs are gated with the
# scan enable, since they drive the wire above the array. The top's clk
# flops take three chains and its cfg_clk flops the fourth.
if {$level eq "npd_tile"} {
    scan_stitch {{clk 5 0}} $build_dir/scan_chains.txt 1
} else {
    scan_stitch {{clk 3 80} {cfg_clk 1 83}} $build_dir/scan_chains.txt
}

# Let repair and legalization move the held registers a little
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Electrical repair
# A fanout limit for the flow only splits the wide nets of the output
# layer (the activations fan out to about 60 gates), whose far ends
# otherwise lose 100 ps on wire after global routing.
estimate_parasitics -placement
set_max_fanout 16 [current_design]
repair_design
global_connect

# Top-facing output drivers
# rmap_bits and scan_out drive up to 300 um of unbuffered M7 at the top, for
# which the lumped 60 fF of the constraints left BUFx3 cells, so each
# driver takes the strongest size of its kind before the clock tree, and
# legalization below makes room for it, so that the tree is built round
# the cells where they stay.
set upsized 0
if {$level eq "npd_tile"} {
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
    puts "== $upsized top-facing output drivers upsized"
}

# Legalization
# The pin chains stay where they are, so that the rest is legalized
# around them.
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $pin_flops {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Reports
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/5_place_setup_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/5_place_setup_paths.rpt
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box xMax] > [$core_box xMax] ||
        [$box yMin] < [$core_box yMin] || [$box yMax] > [$core_box yMax]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_um2 [expr {$core_area / ($dbu * $dbu)}]
set free_um2 [expr {$core_um2 - $macro_area}]
set summary [open $report_dir/5_place_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_um2]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_um2}]]
puts $summary [format "cell_utilization_of_free_core_pct %.1f" [expr {100.0 * $cell_area / $free_um2}]]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts "== placement summary"
puts [exec cat $report_dir/5_place_summary.txt]
report_wns
report_tns

save_stage 5_place.odb
