# npd_top clock tree

source flow/common.tcl
source flow/top_common.tcl
load_stage 5_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Clock wires
# As in the tile, the tree's wires are estimated from M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners placed

# Set the tile and SRAM clock pins aside
# The tree builder would put the tiles and SRAMs on one macro tree and
# clock them well apart from the registers, so they are taken off clk
# here and joined to their own drivers after the register tree is built.
set clock_net [$block findNet clk]
set tile_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "npd_tile"} {
        lappend tile_pins $iterm
    } else {
        lappend sram_pins $iterm
    }
    $iterm disconnect
}
puts "== [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins set aside"
if {[llength $tile_pins] != 16 || [llength $sram_pins] != 6} {
    error "expected 16 tile and 6 SRAM clock pins on clk"
}

# Register trees
# clk and cfg_clk get the tile's settings, LVT buffers only, and BUFx16f
# inside the tree: with BUFx8 there, one BUFx8 drove 15 leaf buffers across
# 125 um of the strip, and the leaves' inputs reached 412 ps of slew at SS
# after global route. BUFx16f and BUFx24 in the buffer list instead let the
# leaves take larger clusters, and the registers' clock arrivals spread
# over 273 ps at SS, twice as wide.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Root nets' rule
# The tree builder gives each tree's root net a rule of its own with double
# spacing on every layer from M1 up. With the clock nets on M4 to M7 each
# such net climbs from its cells' M1 and M2 pins, where double spacing to
# the supply rails cannot be met: the first ECO of a whole build left 233
# M1 and M2 spacings against the rails on these nets (R37). They get double
# spacing on M4 to M7 only.
create_ndr -name clock_root -spacing {M4:M7 *2}
set clock_root ""
foreach rule [$block getNonDefaultRules] {
    if {[$rule getName] eq "clock_root"} {
        set clock_root $rule
    }
}
if {$clock_root eq ""} {
    error "no clock_root rule"
}
set root_nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || ![string match CTS_NDR* [$rule getName]]} continue
    $net setNonDefaultRule $clock_root
    incr root_nets
}
puts "== $root_nets root nets of the register trees on the clock_root rule"

# Leaf buffers beside their registers
# The tree builder places a leaf buffer at its branch point, which for a
# cluster between the syndrome SRAMs lies east of them: in the whole build
# of 88f10a4 the leaf clknet_4_5_0_u_dealer/fetch_clk was driven from
# (71.1, 46.3) um, about 90 um from its 7 registers' centroid at
# (15.0, 80.1) um, and its clock pins reached 72.4 ps of transition at TT
# on the routed top (limit 60 ps). A leaf buffer farther than 25 um from
# its registers' centroid is moved onto the register nearest that
# centroid, and is legalized with the rest of the tree below. Its input
# wire, driven by the stronger tree buffer above it, takes the length.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set leaf_limit [expr {25.0 * $dbu}]
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend sinks [$iterm getInst]
        } elseif {[string match clkload* [[$iterm getInst] getName]]} {
            # The tree builder's dummy loads go with their buffer.
            lappend dummies [$iterm getInst]
        } else {
            incr other
        }
    }
    if {![llength $sinks] || $other} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [inst_center $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $sinks]}]
    set center_y [expr {$sum_y / [llength $sinks]}]
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance <= $leaf_limit} continue
    set nearest ""
    set nearest_distance 1e12
    foreach sink $sinks {
        lassign [inst_center $sink] x y
        set d [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$d < $nearest_distance} {
            set nearest $sink
            set nearest_distance $d
        }
    }
    lassign [$nearest getLocation] x y
    foreach cell [concat [list $inst] $dummies] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    incr moved_leaves
    puts [format "== leaf %s moved %.1f um, beside %s" [$inst getName] \
        [expr {$distance / double($dbu)}] [$nearest getName]]
}
puts "== $moved_leaves leaf buffers moved beside their registers"

# Hang the SRAMs on the register tree
# Each SRAM clock pin gets a copy of the nearest leaf buffer of the ungated
# tree, fed from that leaf's input, so that the SRAM is clocked with the
# registers that talk to it. On the leaf's own net, the SRAM's pin and
# wire made that leaf's registers late: 109 ps between launch and capture
# at FF in the dealer, and the port registers on such a leaf outside the
# port skew.
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr flops
        }
    }
    if {$flops && [ungated $net]} {
        lappend leaves $inst
    }
}
puts "== [llength $leaves] ungated leaf buffers on clk"
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set best ""
    set best_distance 1e12
    foreach inst $leaves {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the register tree for [[$iterm getInst] getName]"
    }
    set name [[$iterm getInst] getName]
    set leaf_x [expr {[lindex [$best getLocation] 0] / double($dbu)}]
    set leaf_y [expr {[lindex [$best getLocation] 1] / double($dbu)}]
    set buffer [add_clock_cell [unique_name clock_sram] [[$best getMaster] getName] $leaf_x $leaf_y]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [add_clock_net [$buffer getName]]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "== %s/clk on %s beside %s, %.1f um away" $name [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Tile clock distribution
# A trunk buffer at the clk pin feeds, through a centre buffer, one buffer
# between each pair of columns and from there one buffer per column on the strip's north edge,
# so that every column is reached over the same length of wire. Each
# column buffer drives four tile drivers, one per tile, and each driver
# drives its own tile's clk pin over a net of minimum width and double
# spacing on M6 and M7, where these nets run their length.
# The wires keep the minimum width. Sign-off's extraction, like the
# flow's, takes every wire at its layer's minimum width, so a wider rule
# (three times on M6, five times on M7, in the third and fourth passes)
# gained no resistance that any timing figure saw, and the wide M7 wires
# broke the deck's width-dependent spacing beside the over-array nets
# (7 M7 spacing markers at sign-off in the fourth pass) where the router's
# rules had none. Double spacing keeps the coupling off these nets.
create_ndr -name tile_clock -spacing {M6:M7 *2}
set column_x {}
foreach iterm $tile_pins {
    regexp {u_tile_(\d)_(\d)} [[$iterm getInst] getName] -> row column
    dict set column_x $column [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
    dict set tile_pin $row,$column $iterm
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
set strip_top [expr {[$core yMax] / double($dbu)}]

# Keep each column's drivers clear of the SRAMs
# A column's drivers and delay cells need free rows at the strip's north
# edge. Placed above the syndrome SRAMs, column 0's were legalized into
# the pin gap between them, 31 cells within 5 um, and that spot had the
# top's worst static drop on VDD (R46). Such a column's group moves beside
# the SRAMs, and its tile nets run sideways on M6 to the pins. SRAMs less
# than a group's width apart count as one span.
set group_half_width 11.0
set sram_halo 2.16
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeram_256x64}} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu) - $sram_halo}] [expr {[$box xMax] / double($dbu) + $sram_halo}]]
}
set merged {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low - [lindex $merged end 1] < 2 * $group_half_width} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
        lappend merged $span
    }
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set group_x {}
dict for {column x} $column_x {
    set placed $x
    foreach span $merged {
        lassign $span low high
        if {$x + $group_half_width <= $low || $x - $group_half_width >= $high} continue
        set west [expr {$low - $group_half_width}]
        set east [expr {$high + $group_half_width}]
        if {$west >= $core_left && ($east > $core_right || $x - $west <= $east - $x)} {
            set placed $west
        } elseif {$east <= $core_right} {
            set placed $east
        } else {
            error "no room beside the SRAMs for column $column's tile clock drivers"
        }
    }
    dict set group_x $column $placed
    puts [format "== column %d: tile clk pins at x %.1f um, drivers centred at x %.1f um" $column $x $placed]
}
set driver_y [expr {$strip_top - 1.5}]
set column_y [expr {$strip_top - 4.0}]
set half_y [expr {$strip_top / 2}]

set trunk [add_clock_cell tile_clock_trunk BUFx12_ASAP7_75t_L $pin_x 3.0]
[$trunk findITerm A] connect $clock_net
set trunk_net [add_clock_net tile_clock_trunk]
[$trunk findITerm Y] connect $trunk_net
set tile_nets [list $trunk_net]
# The trunk feeds a centre buffer midway between the two halves, so that
# both halves are reached over the same wire. Fed from the trunk at the
# clk pin directly, the east half's longer wire left columns 2 and 3
# 8 ps early at SS and 14 ps late at FF against columns 0 and 1 once the
# tiles were balanced at global route.
set half_x {}
foreach {first second} {0 1 2 3} {
    lappend half_x [expr {([dict get $group_x $first] + [dict get $group_x $second]) / 2}]
}
set center [add_clock_cell tile_clock_center BUFx12_ASAP7_75t_L \
    [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}] $half_y]
[$center findITerm A] connect $trunk_net
set center_net [add_clock_net tile_clock_center]
[$center findITerm Y] connect $center_net
lappend tile_nets $center_net
foreach {side first second} {west 0 1 east 2 3} {
    set x [expr {([dict get $group_x $first] + [dict get $group_x $second]) / 2}]
    set half [add_clock_cell tile_clock_$side BUFx12_ASAP7_75t_L $x $half_y]
    [$half findITerm A] connect $center_net
    set half_net [add_clock_net tile_clock_$side]
    [$half findITerm Y] connect $half_net
    lappend tile_nets $half_net
    foreach column [list $first $second] {
        set x [dict get $group_x $column]
        set buffer [add_clock_cell tile_clock_column_$column BUFx12_ASAP7_75t_L $x $column_y]
        [$buffer findITerm A] connect $half_net
        set column_net [add_clock_net tile_clock_column_$column]
        [$buffer findITerm Y] connect $column_net
        lappend tile_nets $column_net
        for {set row 0} {$row < 4} {incr row} {
            # The four drivers of a column stand 6 um apart, so that they
            # and their delay cells draw from several of the strip's M5
            # straps: 2 um apart, with column 3's SRAM clock buffer beside
            # them, their row showed the top's worst static drop (3.28% on
            # VDD at sign-off).
            # Row 0's net, the longest, starts nearest the pins. With
            # column 3's group moved west and row 0 at its west end, that
            # driver stood 4 um from the channel west of the column, and the
            # global router took the net up the channel on M3 (269 um,
            # 147 ps later at SS than the other row 0 tiles).
            set offset [expr {-9.0 + 6.0 * $row}]
            if {$x < [dict get $column_x $column]} {
                set offset [expr {-$offset}]
            }
            set driver [add_clock_cell tile_clock_driver_${row}_$column BUFx12_ASAP7_75t_L \
                [expr {$x + $offset}] $driver_y]
            [$driver findITerm A] connect $column_net
            set net [add_clock_net tile_clk_${row}_$column]
            [$driver findITerm Y] connect $net
            [dict get $tile_pin $row,$column] connect $net
            dict set tile_driver $row,$column $driver
            lappend tile_nets $net
        }
    }
}
foreach net $tile_nets {
    assign_ndr -ndr tile_clock -net [$net getName]
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "== [llength $tile_nets] tile clock nets on the tile_clock rule"

# Balance the tiles against each other and against the strip
# The tile nets are vertical on M7 for most of their length, so from here
# on vertical clock wire is estimated as M7 and horizontal clock wire as
# M6 (the platform's values; the global-route stage and the ECO balance
# again, the ECO on extraction).
set_wire_rc -clock -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 \
    -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01
proc estimate {} {
    estimate_parasitics -placement
}
estimate
set insertion [tile_insertion]
balance_tiles estimate
balance_strip $insertion estimate
report_tile_clocks balanced $insertion
global_connect
detailed_placement

# Keep repair off the tile clock distribution
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match tile_clock_* $name] || [string match clock_*_delay_* $name]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tile_nets {
    $net setDoNotTouch 1
}

# Keep repair off the neighbor nets
# Each runs straight across its channel from one tile's pin to the next
# tile's. The channels have no rows, so a hold buffer on such a net was
# legalized into the strip: the tree stage's repair put 53 of them there,
# each with a wire of 180 um or more out and back. Hold on these paths is
# met by the tile clocks' balance and the tiles' own budgets.
puts "== [hold_neighbor_nets] neighbor nets held from repair"

# Port budgets after the tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
report_corners "tree built"

# Repair setup and hold
# Hold is repaired with 10 ps to spare, as in the tile. No utilization
# limit is given, because the resizer counts the tiles outside the strip
# into it (RSZ-0025 at 75%).
repair_timing -setup -hold -hold_margin 10 -repair_tns 100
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
report_tile_clocks "after repair" $insertion
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/6_cts_setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/6_cts_hold_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/6_cts_setup_paths.rpt
set buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match tile_clock_* $name] || [string match clock_*_delay_* $name]} {
        incr buffers
    }
}
puts "== $buffers clock buffers, [llength [logic_insts]] cells"

save_stage 6_cts.odb
