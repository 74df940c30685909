# Trial: tile clock nets of rows 1 to 3 routed through U-shaped M6/M7
# detours in the keep-out band between the strip and the array, by guides
# written here, on a routed top database with the tile delay cells removed.
#
# Run from the checkout, with the flow's environment as for
# tile_clock_split.tcl, on a database in the build folder:
#   NPD_LEVEL=npd_top NPD_CORNERS="ss ff" DETOUR_DB=9_eco.odb \
#       openroad -threads 3 -no_init -exit runs/trials/tile_clock_detour.tcl
# It writes build/npd_top/detour.odb and detour.spef, and the router's
# report and the nets' wire by layer in build/npd_top/reports/.
source flow/common.tcl
source flow/top_common.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
load_stage $::env(DETOUR_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set insertion [tile_insertion]
set gcell 570
set band_low 92080
set band_high 102200
set ratio [expr {[info exists ::env(DETOUR_RATIO)] ? $::env(DETOUR_RATIO) : 1.0}]

set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
foreach inst [$block getInsts] {
    if {[string match tile_clock_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach pin {A Y} {
            [[$inst findITerm $pin] getNet] setDoNotTouch 0
        }
    }
}
global_route -start_incremental
set removed 0
foreach inst [$block getInsts] {
    if {[string match tile_clock_delay_* [$inst getName]]} {
        remove_delay $inst
        incr removed
    }
}
global_connect
global_route -end_incremental
puts "== $removed tile delay cells removed"
foreach side {column} {
    foreach inst [$block getInsts] {
        if {[string match tile_clock_${side}_* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}

proc layer {name} { return [[ord::get_db_tech] findLayer $name] }
proc gbox {x0 y0 x1 y1} {
    # gcell-aligned box from gcell indices (inclusive)
    set g $::gcell
    set r [odb::Rect]
    $r init [expr {min($x0,$x1) * $g}] [expr {min($y0,$y1) * $g}] [expr {(max($x0,$x1) + 1) * $g}] [expr {(max($y0,$y1) + 1) * $g}]
    return $r
}
proc guide {net lname vname box {term 0}} {
    set g [odb::dbGuide_create $net [layer $lname] [layer $vname] $box 0]
    if {$term} { $g setIsConnectedToTerm 1 }
}

set slot 0
set lengths {}
foreach row {1 2 3} {
    foreach column {0 1 2 3} {
        set net [$block findNet tile_clk_${row}_${column}_net]
        set driver [$block findInst tile_clock_driver_${row}_$column]
        set pin [[$block findInst u_tile_${row}_$column] findITerm clk]
        set dbox [[$driver findITerm Y] getBBox]
        set pbox [$pin getBBox]
        set dx [expr {[$dbox xCenter] / $gcell}]
        set dy [expr {[$dbox yCenter] / $gcell}]
        set px [expr {[$pbox xCenter] / $gcell}]
        set py [expr {[$pbox yCenter] / $gcell}]
        # the two legs' rows in the band, one gcell row apart, so that
        # their guides do not abut
        set y1 [expr {$band_low / $gcell + 1 + 2 * ($slot % 7)}]
        set y2 [expr {$y1 + 2}]
        incr slot
        # row 0's driver-to-pin length in the same column is the target
        set d0 [[[$block findInst tile_clock_driver_0_$column] findITerm Y] getBBox]
        set p0 [[[$block findInst u_tile_0_$column] findITerm clk] getBBox]
        set target [expr {abs([$d0 xCenter] - [$p0 xCenter]) + abs([$p0 yCenter] - [$d0 yCenter])}]
        set vertical [expr {[$pbox yCenter] - [$dbox yCenter]}]
        set horizontal [expr {$ratio * ($target - $vertical)}]
        # the turn beyond both ends, toward the die's centre
        set xd [$dbox xCenter]
        set xp [$pbox xCenter]
        if {$xd < 176400} {
            set turn [expr {($horizontal + $xd + $xp) / 2.0}]
        } else {
            set turn [expr {($xd + $xp - $horizontal) / 2.0}]
        }
        set xt [expr {int($turn) / $gcell}]
        set straight [expr {abs($xd - $xp) + $vertical}]
        set depth 0
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        foreach g [$net getGuides] { odb::dbGuide_destroy $g }
        # driver: M1 up to M7
        guide $net M1 M2 [gbox $dx $dy $dx $dy] 1
        foreach {l v} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
            guide $net $l $v [gbox $dx $dy $dx $dy]
        }
        guide $net M7 M7 [gbox $dx $dy $dx $y1]
        guide $net M6 M7 [gbox $dx $y1 $dx $y1]
        guide $net M6 M6 [gbox $dx $y1 $xt $y1]
        guide $net M6 M7 [gbox $xt $y1 $xt $y1]
        guide $net M7 M7 [gbox $xt $y1 $xt $y2]
        guide $net M6 M7 [gbox $xt $y2 $xt $y2]
        guide $net M6 M6 [gbox $xt $y2 $px $y2]
        guide $net M6 M7 [gbox $px $y2 $px $y2]
        set below [expr {$py - 1}]
        guide $net M7 M7 [gbox $px $y2 $px $below]
        guide $net M6 M7 [gbox $px $below $px $below]
        guide $net M5 M6 [gbox $px $below $px $below]
        guide $net M5 M5 [gbox $px $below $px $py] 1
        set length [expr {($vertical + abs($xt * $gcell - $xd) + abs($xt * $gcell - $xp)) / double($dbu)}]
        puts [format "== tile %d_%d: driver gcell (%d, %d), pin gcell (%d, %d), legs in rows %d and %d, turn at column %d, guided length %.1f um against %.1f um" \
            $row $column $dx $dy $px $py $y1 $y2 $xt $length [expr {$target / double($dbu)}]]
    }
}

set report_dir $build_dir/reports
file mkdir $report_dir
if {![eco_detailed_route $build_dir/logs/detour.log -output_drc $report_dir/detour_drc.rpt -droute_end_iter 1 -verbose 1]} {
    puts "== DETOUR ROUTE FAILED"
}
set names {}
foreach net [$block getNets] {
    if {[string match tile_clk_* [$net getName]] || [string match tile_clock_* [$net getName]]} { lappend names [$net getName] }
}
report_wire_length -net $names -detailed_route -verbose -file $report_dir/detour_wire.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detour.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/detour.spef }
report_tile_clocks "detour" $insertion
foreach corner {ss ff} {
    foreach row {0 1 2 3} {
        foreach column {0 1 2 3} {
            set d tile_clock_driver_${row}_$column
            set a [clock_arrival $d/A $corner]
            set y [clock_arrival $d/Y $corner]
            set p [clock_arrival u_tile_${row}_$column/clk $corner]
            puts [format "split %s %d_%d input %.1f driver %.1f wire %.1f pin %.1f" $corner $row $column $a [expr {$y - $a}] [expr {$p - $y}] $p]
        }
    }
}
write_db $build_dir/detour.odb
