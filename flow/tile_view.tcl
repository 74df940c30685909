# npd_tile early timing view

# One corner a session (NPD_CORNERS), because with several loaded every
# view gets the slow corner's clock-to-output.
source flow/common.tcl
load_stage 5_place.odb
set corner [lindex $corners 0]
set view [dict get {ss slow ff fast tt typical} $corner]

# From placement with estimated wires and ideal clocks, for the top's
# placement only. The ports get ideal transitions, so that the outside
# driver of the constraints is not counted into every arc.
estimate_parasitics -placement
set_input_transition 0 [all_inputs]
write_timing_model -scene $corner -library_name npd_tile_$view -cell_name npd_tile $build_dir/views/npd_tile_$view.lib
puts "== $build_dir/views/npd_tile_$view.lib"
