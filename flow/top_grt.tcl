# npd_top global route

source flow/common.tcl
source flow/top_common.tcl
set ::clock_tree_built 1
load_stage 6_cts.odb
set block [ord::get_db_block]
set insertion [tile_insertion]

# Tile edges with tied inputs
# The unused neighbor inputs on the array's outer west and east edges and
# on the edges between columns 1 and 2 are M4 pins at the tile's edge, on
# tie nets that run up the channel from the strip. Pin access gave those
# pins a via up to M5 on the last M5 track inside the pin, which the tile's
# own obstructions do not stop, and the router took the nets up that via
# to an M7 trunk just inside the tile: 52 shorts with the tile's M4 and M5
# and the top's M6 obstructions on the edges between columns 1 and 2 after
# the route, none removed by later passes. Obstructions on M5 and M7 along
# 1 um inside each such edge, set before pin access, leave the pins their
# planar M4 access from the channel and keep the trunks in the channel. M6
# stays open for the over-array wires that cross the edge.
set tech [ord::get_db_tech]
set strip [expr {round(1.0 * [$block getDefUnits])}]
set edges [dict create]
foreach net [$block getNets] {
    if {![string match tile_tie_*_net [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "npd_tile"} continue
        set pin [$iterm getBBox]
        set box [$inst getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict set edges "[$inst getName] west" [list [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]]
        } elseif {[$pin xMax] == [$box xMax]} {
            dict set edges "[$inst getName] east" [list [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[dict size $edges] != 16} {
    error "found [dict size $edges] tile edges with tied inputs, not 16"
}
dict for {edge box} $edges {
    foreach name {M5 M7} {
        odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
    }
}
puts "== M5 and M7 obstructions 1 um inside [dict size $edges] tile edges with tied inputs"

# Obstructions between the power via pads
# The M7 pads of the power via stacks over the tiles are smaller than a
# global-route cell and cross none of its edges, so the global route sees
# no blockage there and leads over-array nets through them. Each tile's
# columns of pads are obstructed between the pads, from the tile's bottom
# to its top, before pin access and the global route. Made later, in the
# second ECO, they met wires and guides laid without them, and its route
# kept 15 M7 shorts there.
set m7 [$tech findLayer M7]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "npd_tile"} {
        lappend tiles $inst
    }
}

# Collect every M7 box of a power via, in absolute coordinates
set pads {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] vx vy
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
                lappend pads [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                    [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
        }
    }
}

# Group each tile's pads into columns of overlapping x and obstruct the gaps
set made 0
foreach tile $tiles {
    set box [$tile getBBox]
    set inside {}
    foreach pad $pads {
        lassign $pad x0 y0 x1 y1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
        lappend inside [list [expr {max($x0, [$box xMin])}] $y0 [expr {min($x1, [$box xMax])}] $y1]
    }
    set columns {}
    foreach pad [lsort -integer -index 0 $inside] {
        lassign $pad x0 y0 x1 y1
        set last [expr {[llength $columns] - 1}]
        if {$last >= 0 && $x0 < [lindex $columns $last 1]} {
            lset columns $last 1 [expr {max([lindex $columns $last 1], $x1)}]
            lset columns $last 2 [concat [lindex $columns $last 2] [list [list $y0 $y1]]]
        } else {
            lappend columns [list $x0 $x1 [list [list $y0 $y1]]]
        }
    }
    foreach column $columns {
        lassign $column x0 x1 spans
        set y [$box yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} {
                odb::dbObstruction_create $block $m7 $x0 $y $x1 $y0
                incr made
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < [$box yMax]} {
            odb::dbObstruction_create $block $m7 $x0 $y $x1 [$box yMax]
            incr made
        }
    }
}
if {!$made} {
    error "no M7 pad column found over the tiles"
}
puts "== $made M7 obstructions between the power via pads over the tiles ([llength $pads] pads in all)"

# M7 wire
# Every net is estimated at its layer's minimum width, the width that the
# over-array nets and the tile clock nets are routed with.

# Over-array nets
# The router has no layer range for single nets. Over the tiles only M7
# is free for vertical wire (the tiles block M1 to M5, and M6 outside
# the reserved bands), so the runs over the array land on M7 by
# themselves, and only the ends in the strip and the channels can use
# other layers. These nets keep the default width. A rule of three times
# the minimum width on M7 was tried twice. On all 1,380 nets the detailed
# route's first pass ran four times slower, and on the 80 tile scan_out
# nets alone it still ended its first pass with 462 M7 shorts and 110 M7
# "Rect Only" markers, against 11 and 3 without the rule, and was stopped
# in its sixth pass with 427 violations. Double width and double spacing
# on all of them had not converged in global route.
set over_array [over_array_nets]
if {![llength $over_array]} {
    error "no over-array nets found"
}
puts "== [llength $over_array] over-array nets at default width"

# Layers and capacity
# M7 is the only vertical layer over the tiles and carries every run over
# the array, so it keeps more of its capacity. With 0.25 on M7 as well,
# the router found no room there for the double-width clock net of tile
# u_tile_2_0 and sent it up a channel on M2 to M4 (174 um), whose wire
# delay does not scale between corners: that tile's clock was 40 ps late
# at FF against the others after balancing at SS. With 0.1 on M7 every
# tile clock net runs on M7.
set adjustment 0.25
set adjustment_m7 0.1
set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment M2-M6 $adjustment
set_global_routing_layer_adjustment M7 $adjustment_m7
puts "== layer adjustment $adjustment on M2-M6, $adjustment_m7 on M7"

# Route
set report_dir $build_dir/reports
file mkdir $report_dir
pin_access
global_route -congestion_report_file $report_dir/7_grt_congestion.rpt -congestion_iterations 50 -verbose

# Timing on routed estimates
estimate_parasitics -global_routing
report_corners "global route"
report_tile_clocks "global route" $insertion

# Tile clock balance on routed estimates
# The tree stage balanced the tiles on placement estimates of their clock
# nets. On the routed nets the north tiles' clocks came out up to 146 ps
# before the south tiles' (the first global route of this script on the
# final tile views), so the tiles are balanced again here.
balance_tiles_routed $insertion 3
report_tile_clocks "tiles balanced" $insertion
report_corners "tiles balanced"

# Repair on routed estimates
# The repair runs outside the router's incremental mode and the design is
# routed again after it: in that mode the setup repair stopped on a
# corrupted edge usage (GRT-0228, usage 65535 over a tile).
repair_design
repair_timing -setup -hold -hold_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/7_grt_congestion_repair.rpt -congestion_iterations 50
estimate_parasitics -global_routing
report_corners "after repair, incremental route"
report_tile_clocks "after repair, incremental route" $insertion

# Tile clock balance after repair
# The repair moves the strip's clock arrivals, so the tiles are balanced
# once more. With a layer adjustment of 0.25 on M7, the repair's
# incremental route had sent one tile's clock net (u_tile_1_3) up a
# channel on M2 and M3 for 243 um, 180 ps later at SS, though the net was
# dont_touch and its cells locked.
balance_tiles_routed $insertion 2
report_tile_clocks "after repair" $insertion

# Reports
report_corners "after repair"
foreach corner {ss ff} {
    report_clock_skew -scenes $corner
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/7_grt_setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/7_grt_hold_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/7_grt_setup_paths.rpt

# Layers of the over-array and tile clock nets
set names [lmap net $over_array {$net getName}]
foreach net [$block getNets] {
    if {[string match tile_clk_* [$net getName]]} {
        lappend names [$net getName]
    }
}
report_wire_length -net $names -global_route -verbose -file $report_dir/7_grt_over_array_wire.rpt
puts "== over-array and tile clock wire by layer in $report_dir/7_grt_over_array_wire.rpt"

save_stage 7_grt.odb
