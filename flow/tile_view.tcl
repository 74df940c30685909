# npd_tile timing view

# One corner a session (NPD_CORNERS), because with several loaded every
# view gets the slow corner's clock-to-output.
source flow/common.tcl
set view_db [expr {[info exists ::env(NPD_VIEW_DB)] ? $::env(NPD_VIEW_DB) : "final.odb"}]
set routed [expr {$view_db eq "final.odb"}]
if {$routed} {
    set ::clock_tree_built 1
}
set ::npd_view 1
# Scan enable free, as for the hand-off views: with the func constraints'
# scan_en held at 0, the gated scan_out outputs are constant and the view
# had no arc to them, so the top read them as asynchronous and left its
# scan_out ports unconstrained in both modes (R38).
set ::npd_scan_free 1
if {$routed} {
    puts "== reading $build_dir/$view_db"
    read_db $build_dir/$view_db
} else {
    load_stage $view_db
}
set corner [lindex $corners 0]
set view [dict get {ss slow ff fast tt typical} $corner]

# Parasitics
# The routed tile reads its extracted parasitics and propagated clocks.
# The placed tile, for the top's placement in CI, has estimated wires and
# ideal clocks.
if {$routed} {
    read_spef -corner $corner $build_dir/final.spef
} else {
    estimate_parasitics -placement
}

# Constraints without port delays, outside driver, loads and derates
# The model carries no derate, because the top derates the tile's arcs
# itself, and write_timing_model takes the clock-to-output arcs from the
# arrivals that the session holds. Read with everything, as for a stage,
# the arcs came out about 25 ps slower than flat timing at SS, which hid
# hold misses from row 3 into the strip.
if {$routed} {
    set skipped {set_input_delay set_output_delay set_driving_cell set_load}
    foreach command $skipped {
        rename ::$command ::constraints_$command
        proc ::$command {args} {}
    }
    read_sdc constraints/$level.func.sdc
    foreach command $skipped {
        rename ::$command {}
        rename ::constraints_$command ::$command
    }
    unset_timing_derate
    sta::worst_slack_cmd max
}

# Mean clock insertion from the clk pin to the registers
if {$routed} {
    set insertion [mean_clock_arrival clk]
    set file [open $build_dir/views/npd_tile_insertion_$corner.txt w]
    puts $file [format "%s %.4f" $corner [expr {$insertion / 1000.0}]]
    close $file
    puts [format "== mean clock insertion at %s: %.1f ps" $corner $insertion]
}

# Timing model
# The ports get ideal transitions, so that the outside driver of the
# constraints is not counted into every arc.
set_input_transition 0 [all_inputs]
write_timing_model -scene $corner -library_name npd_tile_$view -cell_name npd_tile $build_dir/views/npd_tile_$view.lib
zero_output_capacitance $build_dir/views/npd_tile_$view.lib
puts "== $build_dir/views/npd_tile_$view.lib"
