# Hidden-unit bit slices

# Hidden unit h owns column h of a grid across the tile's middle. Its sum
# register bit j sits in row band j (band 0 at the north, so the carries
# run south towards the activation and the output layer), and its weight
# and bias bits spread over the same bands by significance. The window
# select's registers go north of the grid, the output layer's and the
# claim logic's south of it, next to the rmap_ pins. All are held FIRM
# through global placement, which then places the logic around them.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc is_flop {inst} {
    return [[$inst getMaster] isSequential]
}

# Sort the registers and measure each region's logic
set units {}
set sum_bits 0
set weight_bits 0
set area [dict create north 0.0 hidden 0.0 south 0.0 other 0.0]
set north_flops {}
set south_flops {}
foreach inst [logic_insts] {
    set name [plain_name $inst]
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^u_hidden(?:\[|_)(\d+)\]?[./](.*)$} $name -> unit rest]} {
        dict set area hidden [expr {[dict get $area hidden] + $cell_area}]
        if {![is_flop $inst]} continue
        if {[regexp {(?:^|[./])sum_q\[(\d+)\]} $rest -> bit]} {
            dict lappend units $unit [list sum $bit $name $inst]
            set sum_bits [expr {max($sum_bits, $bit + 1)}]
        } elseif {[regexp {(?:weight_q|bias(?:_q)?)\[(\d+)\]} $rest -> bit]} {
            dict lappend units $unit [list weight $bit $name $inst]
            set weight_bits [expr {max($weight_bits, $bit + 1)}]
        }
    } elseif {[regexp {^u_window/} $name]} {
        dict set area north [expr {[dict get $area north] + $cell_area}]
        if {[is_flop $inst]} { lappend north_flops [list $name $inst] }
    } elseif {[regexp {^u_(output|claim)/} $name]} {
        dict set area south [expr {[dict get $area south] + $cell_area}]
        if {[is_flop $inst] && [$inst getPlacementStatus] ne "FIRM"} { lappend south_flops [list $name $inst] }
    } else {
        dict set area other [expr {[dict get $area other] + $cell_area}]
    }
}
set unit_count [dict size $units]
if {$unit_count < 6 || $unit_count > 10 || $sum_bits == 0 || $weight_bits == 0} {
    error "slices: found $unit_count hidden units, $sum_bits sum bits, $weight_bits weight bits"
}
puts [format "== %d hidden units, %d sum bits, %d weight bits; logic %s um2" \
    $unit_count $sum_bits $weight_bits [dict map {key value} $area {format %.0f $value}]]

# Grid
# The grid's height follows the hidden units' share of the logic. The
# units that are neither north nor south (ingress, event store, register
# decode) count half to each side.
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set total [expr {[dict get $area north] + [dict get $area hidden] + [dict get $area south] + [dict get $area other]}]
set north_share [expr {([dict get $area north] + [dict get $area other] / 2) / $total}]
set south_share [expr {([dict get $area south] + [dict get $area other] / 2) / $total}]
set grid_left [expr {[$core xMin] / double($dbu) + 0.05 * $core_width}]
set grid_width [expr {0.90 * $core_width}]
set grid_top [expr {[$core yMax] / double($dbu) - $north_share * $core_height}]
set grid_bottom [expr {[$core yMin] / double($dbu) + $south_share * $core_height}]
set column_width [expr {$grid_width / $unit_count}]
set band_height [expr {($grid_top - $grid_bottom) / $sum_bits}]
puts [format "== grid x %.1f-%.1f um, y %.1f-%.1f um: %d columns of %.2f um, %d bands of %.2f um" \
    $grid_left [expr {$grid_left + $grid_width}] $grid_bottom $grid_top \
    $unit_count $column_width $sum_bits $band_height]

# Spread cells over a box in a raster of every other row, so that the
# logic between them has room
proc spread {insts left bottom width height} {
    global dbu
    set count [llength $insts]
    if {!$count} return
    set rows [expr {max(1, int($height / 0.54))}]
    set per_row [expr {int(ceil($count / double($rows)))}]
    set rows [expr {int(ceil($count / double($per_row)))}]
    set index 0
    foreach inst $insts {
        set row [expr {$index / $per_row}]
        set column [expr {$index % $per_row}]
        set x [expr {$left + ($column + 0.5) * $width / $per_row}]
        set y [expr {$bottom + $height - ($row + 0.5) * $height / $rows}]
        place_near $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr index
    }
}

# Slices
set column 0
foreach unit [lsort -integer [dict keys $units]] {
    set left [expr {$grid_left + $column * $column_width}]
    set bands {}
    foreach register [lsort -index 2 [dict get $units $unit]] {
        lassign $register kind bit name inst
        if {$kind eq "sum"} {
            set band $bit
        } else {
            set band [expr {int(round($bit * ($sum_bits - 1) / double(max(1, $weight_bits - 1))))}]
        }
        dict lappend bands $band $inst
    }
    dict for {band insts} $bands {
        set top [expr {$grid_top - $band * $band_height}]
        spread $insts $left [expr {$top - $band_height}] $column_width $band_height
    }
    incr column
}

# Window select north of the grid, output layer and claims south of it
set north_height [expr {[$core yMax] / double($dbu) - $grid_top}]
# The window's taps feed every column, so they sit in the middle third of
# the width, which halves the longest tap wire.
spread [lmap pair [lsort -index 0 $north_flops] {lindex $pair 1}] \
    [expr {$grid_left + $grid_width / 3}] $grid_top [expr {$grid_width / 3}] [expr {0.5 * $north_height}]
set south_height [expr {$grid_bottom - [$core yMin] / double($dbu)}]
spread [lmap pair [lsort -index 0 $south_flops] {lindex $pair 1}] $grid_left [expr {[$core yMin] / double($dbu) + 0.15 * $south_height}] \
    $grid_width [expr {0.8 * $south_height}]
puts "== [llength $north_flops] window flops north, [llength $south_flops] output and claim flops south"
