# npd_tile floorplan

source flow/common.tcl

# Netlist
read_physical_views
read_verilog $build_dir/1_synth.v
link_design npd_tile
set ::npd_scan_free 1
read_sdc constraints/npd_tile.func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Core size
# Every DFFHQN becomes the SDFH of the same drive in the scan stage, so the
# core is sized for the scan netlist, with 58% of it logic at the start.
set utilization 0.58
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set grown [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $grown - $area}]
        incr flops
    }
}
set scan_area [expr {$cell_area + $scan_growth}]

# Snap the side to 2.16 um, a whole number of rows (0.27), sites (0.054)
# and M4/M5 tracks (0.048), so that every copy of the tile lands on the
# top's grids in any orientation.
set grid 2.16
set margin 1.08
set core_side [expr {round(sqrt($scan_area / $utilization) / $grid) * $grid}]
set die_side [expr {$core_side + 2 * $margin}]
puts [format "== %d cells, %.1f um2, %d flops add %.1f um2 as scan flops" \
    [llength [$block getInsts]] $cell_area $flops $scan_growth]
puts [format "== core %.2f um square (%.1f%% utilization), die %.2f um" \
    $core_side [expr {100.0 * $scan_area / ($core_side * $core_side)}] $die_side]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$die_side - $margin}] [expr {$die_side - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

# Pins
# East and west pins sit on M4 tracks, north and south pins on M5 tracks,
# all 0.288 um long. A pin and its partner across the channel get the same
# offset along the edge, so every neighbor wire crosses straight.
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.288
set pin_width 0.024

proc on_track {offset} {
    global track_offset track_pitch
    return [expr {$track_offset + round(($offset - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_edge_pin {name edge offset} {
    global die_side pin_length pin_width
    switch $edge {
        north { place_pin -pin_name $name -layer M5 -location [list $offset $die_side] -pin_size [list $pin_width $pin_length] -force_to_die_boundary }
        south { place_pin -pin_name $name -layer M5 -location [list $offset 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary }
        east { place_pin -pin_name $name -layer M4 -location [list $die_side $offset] -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
        west { place_pin -pin_name $name -layer M4 -location [list 0 $offset] -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
    }
}

# Spread pairs {pin partner} evenly from start to end along two edges
proc place_pairs {pairs edge partner_edge start end} {
    set count [llength $pairs]
    set step [expr {($end - $start) / max(1, $count - 1)}]
    set index 0
    foreach pair $pairs {
        set offset [on_track [expr {$start + $index * $step}]]
        place_edge_pin [lindex $pair 0] $edge $offset
        place_edge_pin [lindex $pair 1] $partner_edge $offset
        incr index
    }
}

# East and west pins run north to south in row order. Row 0's claim state
# comes first, because its flop also drives north_state_out[0] and so sits
# at the north-west corner. Then come each row's claim pair and event pairs
# (event index = row + 1), and last the claim parity, whose flop also drives
# south_claim_parity_out from the south-east corner.
set pairs {{"east_state_in[0]" "west_state_out[0]"} {"east_claim_out[0]" "west_claim_in[0]"}}
for {set i 0} {$i < 10} {incr i} {
    set row [expr {$i - 1}]
    if {$row > 0 && $row < 8} {
        lappend pairs [list "east_state_in\[$row\]" "west_state_out\[$row\]"]
        lappend pairs [list "east_claim_out\[$row\]" "west_claim_in\[$row\]"]
    }
    lappend pairs [list "east_event_out\[$i\]" "west_event_in\[$i\]"]
    lappend pairs [list "east_event_in\[$i\]" "west_event_out\[$i\]"]
}
lappend pairs {east_claim_parity_out west_claim_parity_in}
place_pairs $pairs east west [expr {$die_side - 1.5}] 1.5

# North and south pins run west to east in column order, in two groups at
# the ends of the edge, so that the middle of the south edge stays free for
# the column bundle. Columns 0 to 3 form the west group, starting with row
# 0's claim state at the corner, and columns 4 to 7 the east group, ending
# with the claim parity at the corner.
proc column_pairs {columns} {
    set pairs {}
    foreach c $columns {
        lappend pairs [list "north_state_out\[$c\]" "south_state_in\[$c\]"]
        lappend pairs [list "north_claim_in\[$c\]" "south_claim_out\[$c\]"]
        lappend pairs [list "north_event_out\[$c\]" "south_event_in\[$c\]"]
        lappend pairs [list "north_event_in\[$c\]" "south_event_out\[$c\]"]
    }
    return $pairs
}
set group_span [expr {0.19 * $die_side}]
place_pairs [column_pairs {0 1 2 3}] north south 1.5 [expr {1.5 + $group_span}]
set east_pairs [column_pairs {4 5 6 7}]
lappend east_pairs {north_claim_parity_in south_claim_parity_out}
place_pairs $east_pairs north south [expr {$die_side - 1.5 - $group_span}] [expr {$die_side - 1.5}]

# The column bundle is one group in the middle of the south edge, in data-flow
# order from the distribution and weight inputs to the bitmap outputs, with
# the clock at the centre.
set column_pins {}
foreach {bus width} {dist_data 32 dist_load 2} {
    for {set i 0} {$i < $width} {incr i} { lappend column_pins "$bus\[$i\]" }
}
lappend column_pins dist_start wgt_we
foreach {bus width} {wgt_addr 8 wgt_data 32} {
    for {set i 0} {$i < $width} {incr i} { lappend column_pins "$bus\[$i\]" }
}
lappend column_pins rst_n scan_en test_mode
for {set i 0} {$i < 5} {incr i} { lappend column_pins "scan_in\[$i\]" }
for {set i 0} {$i < 5} {incr i} { lappend column_pins "scan_out\[$i\]" }
lappend column_pins rmap_sel
for {set i 0} {$i < 64} {incr i} { lappend column_pins "rmap_bits\[$i\]" }
set column_pins [linsert $column_pins [expr {[llength $column_pins] / 2}] clk]

set column_span [expr {0.54 * $die_side}]
set column_pitch [expr {floor($column_span / [llength $column_pins] / $track_pitch) * $track_pitch}]
set column_start [on_track [expr {($die_side - $column_pitch * ([llength $column_pins] - 1)) / 2}]]
puts [format "== %d column pins at %.3f um pitch from x = %.3f" [llength $column_pins] $column_pitch $column_start]
set index 0
foreach name $column_pins {
    place_edge_pin $name south [expr {$column_start + $index * $column_pitch}]
    incr index
}

# Every port must now have a place
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# Reserved M6 bands
# Three bands of a ninth of the height each, one in the middle of each
# third, stay free of M6 for the top's horizontal runs over the tile. The
# blockage spans the die, so no M6 wire of the tile can enter them.
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
for {set k 0} {$k < 3} {incr k} {
    set low [expr {round((3 * $k + 1) * $die_side / 9.0 * $dbu)}]
    set high [expr {round((3 * $k + 2) * $die_side / 9.0 * $dbu)}]
    odb::dbObstruction_create $block $m6 0 $low [expr {round($die_side * $dbu)}] $high
    lappend bands [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
puts "== reserved M6 bands (um): $bands"

# Taps
# A tap every 25 um of row keeps each cell well within the 30 um rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage 2_floorplan.odb
