# npd_top timing ECO on the routed database

source flow/common.tcl
source flow/top_common.tcl
set ::clock_tree_built 1
load_stage 8_route.odb
set block [ord::get_db_block]
set insertion [tile_insertion]
set report_dir $build_dir/reports
file mkdir $report_dir

# Detailed route of the ECO's changes
# The router's ECO pass has stopped on pins it found without an access
# point (DRT-1231: an SI pin of a tile weight flop, an SE pin of a compactor
# flop), pins that the route stage had reached. eco_detailed_route drops
# the wires of the net that the log names, then of every signal net, and
# routes again. When that does not finish, the stage keeps the route
# stage's database unchanged, says so, and ends. The copy gets the time of
# the copy, so that make does not take it for older than its source.
source flow/eco_route.tcl
proc eco_route {args} {
    if {![eco_detailed_route $::build_dir/logs/top_eco.log {*}$args]} {
        puts "== ECO NOT APPLIED: 9_eco.odb is the route stage's 8_route.odb"
        file copy -force $::build_dir/8_route.odb $::build_dir/9_eco.odb
        file mtime $::build_dir/9_eco.odb [clock seconds]
        exit 0
    }
}

# Extracted parasitics of the routed database
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/8_route.spef
}
report_corners "routed"
report_tile_clocks "routed" $insertion

# Balance only where the routed tiles are apart
set spread 0.0
set arrivals [tile_arrivals]
foreach corner {ss ff} {
    set times [lmap key [dict keys $arrivals] {dict get $arrivals $key $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
}
set balance [expr {$spread > 20.0}]
puts [format "== tile clock pins %.1f ps apart at worst, %s" $spread [expr {$balance ? "balancing" : "no balance"}]]

set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        lappend locked [$inst getName]
    }
}
global_route -start_incremental

# Tile clock balance on extracted parasitics
# The global route's estimate gives the short nets between the delay
# cells too much wire, so the tiles are balanced once more here, with
# BUFx2 cells added or taken out in front of each tile driver. A new
# cell's nets have no parasitics until the extraction below, which leaves
# out a few um of wire, since each cell stands next to its driver.
foreach inst [$block getInsts] {
    if {[string match tile_clock_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach pin {A Y} {
            [[$inst findITerm $pin] getNet] setDoNotTouch 0
        }
    }
}
proc clock_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set clock_pins_before [clock_net_pins]
set dbu [$block getDefUnits]
for {set round 1} {$balance && $round <= 3} {incr round} {
    set target [expr {[mean_clock_arrival clk ss] - [dict get $insertion ss]}]
    set target_ff [expr {[mean_clock_arrival clk ff] - [dict get $insertion ff]}]
    set step [delay_cell_step ss]
    set step_ff [delay_cell_step ff]
    set added 0
    set removed 0
    dict for {key times} [tile_arrivals] {
        set tile [string map {, _} $key]
        set driver [$block findInst tile_clock_driver_$tile]
        set error_ss [expr {$target - [dict get $times ss]}]
        set error_ff [expr {$target_ff - [dict get $times ff]}]

        # Pick the cell count with the smaller of the two corners' errors
        set first [expr {int(round($error_ss / $step))}]
        set count $first
        set best 1e9
        for {set trial [expr {$first - 3}]} {$trial <= $first + 3} {incr trial} {
            set worst [expr {max(abs($error_ss - $trial * $step), abs($error_ff - $trial * $step_ff))}]
            if {$worst < $best} {
                set best $worst
                set count $trial
            }
        }
        lassign [$driver getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_delay [unique_name tile_clock_delay_$tile] BUFx2_ASAP7_75t_L \
                [list [$driver findITerm A]] [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 0.54}]
            incr added
        }
        for {set index 0} {$index < -$count} {incr index} {
            set cells [tile_delays $key]
            if {![llength $cells]} break
            remove_delay [lindex $cells end]
            incr removed
        }
    }
    puts [format "== balance round %d: target %.1f ps at SS and %.1f ps at FF, one cell %.1f and %.1f ps, %d delay cells added, %d removed" \
        $round $target $target_ff $step $step_ff $added $removed]
    if {!$added && !$removed} break
}
global_connect

# Drop the old wires of every clock net whose pins changed, so that the
# router builds them again from their new guides
set rewired 0
dict for {name pins} [clock_net_pins] {
    if {[dict exists $clock_pins_before $name] && [dict get $clock_pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "== $rewired clock nets to route again"
foreach inst [$block getInsts] {
    if {[string match tile_clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
report_tile_clocks "balanced, new nets without parasitics" $insertion

# Legalize new, resized and moved cells only
# Every other placed cell is locked around legalization, and the clock
# cells that the global-route stage locked stay locked. A cell counts as
# moved by its location too, because the balance can take a delay cell out
# and give its name to a new one elsewhere.
proc legalize_changes {before locked} {
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr changed
        } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] && $name ni $locked} {
            $inst setPlacementStatus PLACED
        }
        if {[string match tile_clock_* $name]} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $changed
}

# Count the router's violations
proc router_violations {path} {
    if {![file exists $path]} {
        error "no router report $path"
    }
    set violations 0
    set report [open $path]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
    return $violations
}

proc extract_again {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Repair and route
# One route serves the balance and the repair, since each route of the
# whole top takes over an hour. The balance's new nets join cells that
# stand next to each other, so the repair reads them without parasitics
# and every other net on its extracted ones, with the 10 ps hold margin of
# the other stages. The router stops after 12 passes: the route stage's
# count stood at 56 from its eighth pass to its last, the 25th (shorts at
# the east tiles' tie pins, R23, and at VSS vias over the tiles).
repair_timing -setup -hold -hold_margin 10 -repair_tns 100
puts "== [legalize_changes $before $locked] cells added or resized, delay cells included"
global_route -end_incremental
eco_route -output_drc $report_dir/9_eco_drc.rpt -droute_end_iter 12 -verbose 1
set violations [router_violations $report_dir/9_eco_drc.rpt]
puts "== $violations router violations"

# Save before extraction, which drops the router's patch wires
save_stage 9_eco.odb

# Extract again
extract_again $build_dir/9_eco.spef
report_corners "after ECO"
report_tile_clocks "after ECO" $insertion
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/9_eco_setup_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 100 -format end > $report_dir/9_eco_hold_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/9_eco_setup_paths.rpt
