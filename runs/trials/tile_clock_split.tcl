# Tile clock split: for each tile, the clock arrival at its driver's input,
# the driver's delay and the wire delay from the driver to the tile's clk
# pin, at SS and FF, on a saved top database.
#
# Run from the checkout, with the flow's environment (FLOW_HOME,
# NUM_CORES, NPD_BUILD_ROOT, NPD_DONT_USE as the Makefile exports them):
#   NPD_LEVEL=npd_top NPD_CORNERS="ss ff" SPLIT_DB=9_eco.odb SPLIT_SPEF=9_eco.spef \
#       openroad -threads 1 -no_init -exit runs/trials/tile_clock_split.tcl
# Without SPLIT_SPEF the database is routed globally as the global-route
# stage does (flow/top_grt.tcl up to its first route) and read with those
# estimates, and the tile clock nets' wire by layer is written to
# SPLIT_WIRE.
source flow/common.tcl
source flow/top_common.tcl
set ::clock_tree_built 1
load_stage $::env(SPLIT_DB)
set block [ord::get_db_block]
if {[info exists ::env(SPLIT_SPEF)]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/$::env(SPLIT_SPEF)
    }
} else {
    set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
    set_global_routing_layer_adjustment M2-M6 0.25
    set_global_routing_layer_adjustment M7 0.1
    pin_access
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    set names {}
    foreach net [$block getNets] {
        if {[string match tile_clk_* [$net getName]] || [string match tile_clock_* [$net getName]]} {
            lappend names [$net getName]
        }
    }
    report_wire_length -net $names -global_route -verbose -file $::env(SPLIT_WIRE)
}
foreach corner {ss ff} {
    foreach row {0 1 2 3} {
        foreach column {0 1 2 3} {
            set driver tile_clock_driver_${row}_$column
            set a [clock_arrival $driver/A $corner]
            set y [clock_arrival $driver/Y $corner]
            set pin [clock_arrival u_tile_${row}_$column/clk $corner]
            puts [format "split %s %d_%d input %.1f driver %.1f wire %.1f pin %.1f" \
                $corner $row $column $a [expr {$y - $a}] [expr {$pin - $y}] $pin]
        }
    }
}
