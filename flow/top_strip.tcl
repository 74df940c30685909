# Strip placement in data-flow order

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Flops at the tiles
# Every flop that drives a tile input or takes a tile output goes to the
# strip's north edge under that tile's pin, so the nets of each column's
# bundle run straight up with no cell between. Tiles of one column share
# x, so the flops of a column stack in the rows below the edge. Each such
# net is held from repair, and an inverter or buffer that drives it takes
# the strongest size of its kind (INVx13, BUFx16f), since repair cannot
# reach it and up to 270 um of wire must stay within the slew limit. With
# drive 4 the routed top had 316 pins over the limit at SS. Nets from the
# top's ports (scan, test) are left to repair.
set targets [dict create]
set inset [expr {round(1.0 * $dbu)}]

# Tie cells for the array's edge
# The edge tiles' unused neighbor inputs shared one tie net round the
# whole array, which the router could not reach without shorts at the
# tiles' edges. Each tile gets tie cells of its own, placed at the strip's
# north edge under the tile's tied pins.
set ties 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set by_tile [dict create]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "npd_tile"} {
            dict lappend by_tile [[$iterm getInst] getName] $iterm
        }
    }
    set master [[$driver getInst] getMaster]
    set output [[$driver getMTerm] getName]
    dict for {tile iterms} $by_tile {
        set name tile_tie_${ties}
        set cell [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        set xs {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tie_net
            lappend xs [[$iterm getBBox] xCenter]
        }
        [$cell findITerm $output] connect $tie_net
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
        dict lappend targets $cell [list $x [expr {[$core yMax] - $inset}]]
        incr ties
    }
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}
puts "== $ties tie cells for the tiles' edge inputs"

# Column trees for scan_en and test_mode
# Both ports reach all 16 tiles. test_mode is constant in every mode, so
# repair leaves its net alone, and the port drove all the tiles unbuffered
# (890 ps of slew at SS). Each port gets a BUFx16f at its pin, which feeds
# a BUFx16f for each half of the array at the strip's middle, and each of
# those one BUFx16f a tile column at the strip's north edge, held from
# repair like the other over-array nets. With the column buffers on the
# pin's buffer directly, its 350 um net reached 835 ps of slew at SS. The
# strip's own loads stay on the port net. The root's and the halves'
# nets are held too: the timing-driven placement's repair took out a
# half buffer, whose handle then stopped the placement (ODB-0360).
foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    # Step past the port buffer, if there is one
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set columns [dict create]
    foreach iterm [$net getITerms] {
        if {[regexp {u_tile_\d_(\d)} [[$iterm getInst] getName] -> column]} {
            dict lappend columns $column $iterm
        }
    }
    if {[dict size $columns] != 4} {
        error "$port reaches [dict size $columns] tile columns, not 4"
    }
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set root [odb::dbInst_create $block $master ${port}_root]
    set root_net [odb::dbNet_create $block ${port}_root_net]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    dict lappend targets $root [list [$pin_box xCenter] [expr {[$core yMin] + $inset}]]
    set column_x [dict create]
    dict for {column iterms} $columns {
        set xs [lmap iterm $iterms {[$iterm getBBox] xCenter}]
        dict set column_x $column [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }
    set half_nets [dict create]
    foreach {side first second} {west 0 1 east 2 3} {
        set half [odb::dbInst_create $block $master ${port}_$side]
        set half_net [odb::dbNet_create $block ${port}_${side}_net]
        [$half findITerm A] connect $root_net
        [$half findITerm Y] connect $half_net
        dict set half_nets $first $half_net
        dict set half_nets $second $half_net
        set x [expr {([dict get $column_x $first] + [dict get $column_x $second]) / 2}]
        dict lappend targets $half [list $x [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    dict for {column iterms} $columns {
        set buffer [odb::dbInst_create $block $master ${port}_column_$column]
        set column_net [odb::dbNet_create $block ${port}_column_${column}_net]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $column_net
        }
        [$buffer findITerm A] connect [dict get $half_nets $column]
        [$buffer findITerm Y] connect $column_net
        $column_net setDoNotTouch 1
        dict lappend targets $buffer [list [dict get $column_x $column] [expr {[$core yMax] - $inset}]]
    }
    $root_net setDoNotTouch 1
    foreach half_net [lsort -unique [dict values $half_nets]] {
        $half_net setDoNotTouch 1
    }
}
global_connect
set held_nets 0
set upsized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "npd_tile"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        lassign [net_chain $net [$iterm isInputSignal]] flops cells
        if {![llength $flops]} continue
        set box [$iterm getBBox]
        set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {[$core yMax] - $inset}]
        foreach cell [concat $flops $cells] {
            dict lappend targets $cell [list $x $y]
        }

        # A net that reaches more than one column (synthesis merges equal
        # registers across columns) is left to repair.
        set tiles [llength [lsearch -all [lmap other [$net getITerms] {[[$other getInst] getMaster] getName}] npd_tile]]
        if {[$net isDoNotTouch] || $tiles > 4} continue
        $net setDoNotTouch 1
        incr held_nets
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {![$driver isOutputSignal] || [[$cell getMaster] isBlock]} continue
            if {[regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_(L|SL)$} [[$cell getMaster] getName] -> kind vt]} {
                set stronger [[ord::get_db] findMaster [dict get {INV INVx13 BUF BUFx16f} $kind]_ASAP7_75t_$vt]
                if {$stronger ne "NULL" && $stronger ne [$cell getMaster]} {
                    $cell swapMaster $stronger
                    incr upsized
                }
            }
        }
    }
}
puts "== $held_nets over-array nets held from repair, $upsized drivers upsized"
puts "== strip north edge, under the tile columns:"
place_targets $targets
set edge_cells [dict keys $targets]

# Units west to east
# Between the syndrome SRAMs and the queue SRAMs the units follow the
# data, from ingress and dealer through sequencer and compactor to the
# residual queue. Each gets a
# stretch of the strip in proportion to its cell area, and its remaining
# registers are spread over the lower two thirds of that stretch. The
# register port sits at the middle, by its pins on the south edge.
set order {u_syn_ingress u_dealer u_sequencer u_compactor u_res_queue}
set area [dict create]
set flops [dict create]
foreach unit [concat $order u_reg_port] {
    dict set area $unit 0.0
    dict set flops $unit {}
}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(u_[a-z_]+)/} $name -> unit] || ![dict exists $area $unit]} continue
    set master [$inst getMaster]
    dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential] && [$inst getPlacementStatus] ne "FIRM"} {
        dict lappend flops $unit [list $name $inst]
    }
}

proc strip_spread {insts left bottom width height} {
    global dbu
    set count [llength $insts]
    if {!$count} return
    set rows [expr {max(1, int($height / 0.54))}]
    set per_row [expr {int(ceil($count / double($rows)))}]
    set rows [expr {int(ceil($count / double($per_row)))}]
    set index 0
    foreach inst $insts {
        set x [expr {$left + ($index % $per_row + 0.5) * $width / $per_row}]
        set y [expr {$bottom + $height - ($index / $per_row + 0.5) * $height / $rows}]
        place_near $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr index
    }
}

set west 0
set east [expr {[$core xMax] / double($dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { set west [expr {max($west, [$box xMax] / double($dbu) + 2.16)}] }
        fakeram_256x64 { set east [expr {min($east, [$box xMin] / double($dbu) - 2.16)}] }
    }
}
set low [expr {[$core yMin] / double($dbu)}]
set high [expr {[$core yMax] / double($dbu)}]
set total [tcl::mathop::+ {*}[lmap unit $order {dict get $area $unit}]]
set left $west
foreach unit $order {
    set width [expr {($east - $west) * [dict get $area $unit] / $total}]
    set insts [lmap pair [lsort -index 0 [dict get $flops $unit]] {lindex $pair 1}]
    strip_spread $insts $left $low $width [expr {($high - $low) * 2 / 3}]
    puts [format "== %s: %d registers in x %.1f-%.1f um" $unit [llength $insts] $left [expr {$left + $width}]]
    set left [expr {$left + $width}]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set insts [lmap pair [lsort -index 0 [dict get $flops u_reg_port]] {lindex $pair 1}]
strip_spread $insts [expr {$middle - 20}] $low 40 [expr {($high - $low) / 3}]
puts "== u_reg_port: [llength $insts] registers at the middle of the south edge"
