# Hand-off timing view

# One corner a session (NPD_CORNERS), as for the tile's own views
source flow/common.tcl
set ::clock_tree_built 1
set ::npd_view 1
set ::npd_scan_free 1
set database $::env(HANDOFF_DB)
set parasitics $::env(HANDOFF_SPEF)
set out_dir $::env(HANDOFF_OUT)
set corner [lindex $corners 0]
set view [dict get {ss slow ff fast tt typical} $corner]
foreach path [list $database $parasitics] {
    if {![file readable $path]} {
        error "missing $path"
    }
}

# Database and parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
puts "== reading $database"
read_db $database
puts "== reading $parasitics at $corner"
read_spef -corner $corner $parasitics

# Constraints without port delays, outside driver and output loads
# write_timing_model sets aside port delays, output loads and derates, but
# its clock-to-output arcs take the arrivals that the session holds, which
# reading the constraints has already computed (at_mean_arrival). So these
# commands are skipped while the constraints are read, the derates are
# removed, and the arrivals are brought up to date before the model is
# written. OpenSTA also keeps a driving cell over a later
# set_input_transition, and the top's constraints set one unconditionally.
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
set_input_transition 0 [all_inputs]
sta::worst_slack_cmd max

# Timing model
set liberty $out_dir/${level}_$view.lib
write_timing_model -scene $corner -library_name ${level}_$view -cell_name $level $liberty

zero_output_capacitance $liberty
puts "== $liberty"
