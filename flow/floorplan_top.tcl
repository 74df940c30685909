# npd_top floorplan

source flow/common.tcl

# Netlist
read_physical_views
read_verilog $build_dir/1_synth.v
link_design npd_top
set ::npd_scan_free 1
read_sdc constraints/npd_top.func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Place a macro by its lower-left corner, fixed. The tiles lie outside the
# core, where place_macro refuses them.
proc place_fixed {name x y orient} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Outline
# Tiles and SRAMs sit on multiples of 0.048 um, so that their M4 and M5
# pins land on the top's tracks. The channels are 9.984 um (208 tracks),
# the widest such width within the 10 um limit, and the same keep-out rings
# the array on its west, east and north sides. The strip is the core and
# rows exist only there, so no cell can enter a channel or a keep-out.
set tile_master [$db findMaster npd_tile]
set tile_side [expr {[$tile_master getWidth] / double($dbu)}]
if {abs($tile_side - [$tile_master getHeight] / double($dbu)) > 0.001} {
    error "the tile abstract is not square"
}
set track 0.048
set row_height 0.27
set channel 9.984
set margin 1.08
set tile_pitch [expr {$tile_side + $channel}]
set array_side [expr {4 * $tile_side + 3 * $channel}]
set die_width [expr {$array_side + 2 * $channel}]
set strip_rows [expr {int(ceil((92.0 - $margin) / $row_height))}]
set strip_top [expr {$margin + $strip_rows * $row_height}]
set array_bottom [snap_up [expr {$strip_top + $channel}] $track]
set die_height [expr {$array_bottom + $array_side + $channel}]
puts [format "== tile %.2f um, array %.2f um square, strip to %.2f um, die %.2f x %.2f um" \
    $tile_side $array_side $strip_top $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] $strip_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

# Tiles
# u_tile_<row>_<column>, row 0 at the north, column 0 at the west, all R0,
# so that every pair of neighbor pins faces across its channel.
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$channel + $column * $tile_pitch}]
        set y [expr {$array_bottom + (3 - $row) * $tile_pitch}]
        place_fixed u_tile_${row}_${column} $x $y R0
    }
}

# Tile M6 rows
# The tile's own M6 rows, outside the reserved bands, become routing
# obstructions over every tile, read from the tile's hand-off abstract
# (the routing abstract that the flow reads leaves them out).
set lef [open $build_root/npd_tile/views/npd_tile.lef]
set rows {}
set in_m6 0
set in_obs 0
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set in_m6 [expr {$layer eq "M6" && [llength $rows] == 0 && $in_obs}]
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        continue
    }
    if {$in_m6 && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend rows [list $x0 $y0 $x1 $y1]
    }
}
close $lef
if {[llength $rows] == 0} {
    error "no M6 obstruction rows in the tile abstract"
}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "npd_tile"} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        odb::dbObstruction_create $block $m6 \
            [expr {$origin_x + round($x0 * $dbu)}] [expr {$origin_y + round($y0 * $dbu)}] \
            [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}]
    }
}
puts "== [llength $rows] M6 rows blocked over each tile"

# SRAMs
# The two syndrome SRAMs sit at the west end with their pins facing east
# (MY), beyond a column for the syndrome input registers at the pins. The
# four queue SRAMs sit at the east end, two stacks of two, with their pins facing west
# (R0), short of a column for the output registers at the residual pins.
# Each gap in front of a pin edge is 12.96 um wide for the pin escapes.
# The two SRAMs of a stack stand 0.96 um apart: abutted, the upper one's
# lowest read-data pin lies 0.048 um above the lower one's M4 obstruction,
# too close for any wire on that pin (R31).
set sram_gap 12.96
set sram_bottom 4.08
set stack_gap 0.96
set wide_sram [$db findMaster fakeram_256x128]
set sram_width [expr {[$wide_sram getWidth] / double($dbu)}]
set queue_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set x [snap $sram_gap $track]
foreach name {u_synbuf_ram0 u_synbuf_ram1} {
    place_fixed $name/u_macro $x $sram_bottom MY
    set x [snap [expr {$x + $sram_width + $sram_gap}] $track]
}
set west_logic [expr {$x - $sram_gap}]
set x [snap [expr {$die_width - $sram_gap - $sram_width}] $track]
foreach pair {{u_resq_ram2 u_resq_ram3} {u_resq_ram0 u_resq_ram1}} {
    set y $sram_bottom
    foreach name $pair {
        place_fixed $name/u_macro $x $y R0
        set y [expr {$y + $queue_height + $stack_gap}]
    }
    set x [snap [expr {$x - $sram_gap - $sram_width}] $track]
}
set east_logic [expr {$x + $sram_width + $sram_gap}]

# Keep the placer out of each SRAM's 2.16 um halo, and lightly out of the
# pin gaps between SRAMs, where the escapes need the tracks.
set halo 2.16
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeram_256x64}} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
foreach {left right} [list [expr {$sram_gap + $sram_width}] [expr {$sram_gap + $sram_width + $sram_gap}] \
        [expr {$east_logic + $sram_width}] [expr {$east_logic + $sram_width + $sram_gap}]] {
    create_blockage -soft -region [list $left $margin $right $strip_top]
}

# Pins
# West and east pins on M4, south pins on M5, all on tracks.
set pin_length 0.288
set pin_width 0.024

proc place_edge_pins {names edge center pitch} {
    global die_width die_height pin_length pin_width track
    set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set offset [expr {0.012 + round(($start + $index * $pitch - 0.012) / $track) * $track}]
        switch $edge {
            west { place_pin -pin_name $name -layer M4 -location [list 0 $offset] -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer M4 -location [list $die_width $offset] -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $offset 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name width {first 0}} {
    set bits {}
    for {set i $first} {$i < $first + $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Syndrome stream on the west edge, residual stream on the east edge,
# centred on the strip
set strip_middle [expr {($margin + $strip_top) / 2}]
place_edge_pins [concat syn_valid syn_first [bus syn_data 128] syn_ready] west $strip_middle 0.624
place_edge_pins [concat res_valid [bus res_data 64] res_ready] east $strip_middle 0.96

# On the south edge each tile column's scan pins sit under that column, and
# the register port, clocks, resets and the top's own scan chains in the middle.
set tiles_per_column 4
set chains 5
set column_scan {}
for {set column 0} {$column < 4} {incr column} {
    set names {}
    for {set row 0} {$row < $tiles_per_column} {incr row} {
        set tile [expr {$row * 4 + $column}]
        lappend names {*}[bus scan_in $chains [expr {$tile * $chains}]] {*}[bus scan_out $chains [expr {$tile * $chains}]]
    }
    lappend column_scan $names
}
set middle [concat [bus scan_in 4 80] [bus scan_out 4 80] scan_en test_mode rst_n clk cfg_clk cfg_rst_n \
    cfg_req cfg_we [bus cfg_addr 16] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]
set middle_pitch 0.96
place_edge_pins $middle south [expr {$die_width / 2}] $middle_pitch
set middle_half [expr {$middle_pitch * [llength $middle] / 2 + 2}]
set scan_pitch 0.672
set scan_half [expr {$scan_pitch * 40 / 2}]
set centers [list \
    [expr {$channel + $tile_side / 2}] \
    [expr {$die_width / 2 - $middle_half - $scan_half}] \
    [expr {$die_width / 2 + $middle_half + $scan_half}] \
    [expr {$die_width - $channel - $tile_side / 2}]]
foreach names $column_scan center $centers {
    place_edge_pins $names south $center $scan_pitch
}

foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# Taps in the strip, cut around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

save_stage 2_floorplan.odb
