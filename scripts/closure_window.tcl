# Window select at SS

set db_file [expr {[info exists ::env(CLOSURE_DB)] ? $::env(CLOSURE_DB) : "build/npd_tile/final.odb"}]
set spef_file [expr {[info exists ::env(CLOSURE_SPEF)] ? $::env(CLOSURE_SPEF) : "build/npd_tile/final.spef"}]
set report_file [expr {[info exists ::env(CLOSURE_REPORT)] ? $::env(CLOSURE_REPORT) : "build/closure/window.txt"}]

proc stop {message} {
    puts "FAIL window: $message"
    exit 1
}

# Read the design at SS
set ::env(NPD_LEVEL) npd_tile
set ::env(NPD_CORNERS) ss
if {![info exists ::env(NPD_BUILD_ROOT)]} { set ::env(NPD_BUILD_ROOT) build }
if {![info exists ::env(NUM_CORES)]} { set ::env(NUM_CORES) 4 }
if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set" }
foreach {what path} [list database $db_file parasitics $spef_file] {
    if {![file exists $path]} { stop "missing $what $path" }
}
puts "== window select of $db_file at SS"
source flow/common.tcl
if {[catch {read_db $db_file} message]} { stop "cannot read $db_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "npd_tile"} { stop "$db_file holds no npd_tile block" }
set dbu [$block getDefUnits]
set ::clock_tree_built 1
if {[catch {read_sdc constraints/npd_tile.func.sdc} message]} { stop "cannot read the func constraints: $message" }
if {[catch {read_spef $spef_file} message]} { stop "cannot read $spef_file: $message" }
puts "== constraints and $spef_file read"

# Count the unit's cells
# Cells that repair and hold fixing added keep the unit's prefix and are
# counted apart. The clock tree buffers of its gated clock are named after
# the unit and are counted apart as well.
set kinds [dict create flops 0 gates 0 logic 0 added 0 tree 0]
set areas [dict create flops 0.0 gates 0.0 logic 0.0 added 0.0 tree 0.0]
set taps {}
set counters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set name [$inst getName]
    if {[string match "clkbuf_*_u_window*" $name]} {
        set kind tree
    } elseif {![string match "u_window/*" $name]} {
        continue
    } elseif {[string match ICG* [$master getName]]} {
        set kind gates
    } elseif {[$master isSequential]} {
        set kind flops
        if {[regexp {^u_window/(taps|candidate_q)} $name]} { lappend taps $name }
        if {[regexp {^u_window/site_q} $name]} { lappend counters $name }
    } elseif {[regexp {/(place|hold|clkbuf|clkload|delaybuf|clone|rebuffer|split|wire|max_cap|max_length|fanout|load_slew)[_0-9]} $name]} {
        set kind added
    } else {
        set kind logic
    }
    dict incr kinds $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set unit_cells [expr {[dict get $kinds flops] + [dict get $kinds gates] + [dict get $kinds logic] + [dict get $kinds added]}]
puts [format "== u_window: %d cells (%d flops, %d clock gates, %d logic, %d added by repair), %d tree buffers" \
    $unit_cells [dict get $kinds flops] [dict get $kinds gates] [dict get $kinds logic] [dict get $kinds added] [dict get $kinds tree]]
if {[llength $taps] != 28} { stop "found [llength $taps] tap and candidate registers in u_window, not 28" }
if {![llength $counters]} { stop "found no site counter register in u_window" }

set events {}
foreach inst [$block getInsts] {
    if {[regexp {^u_events/plane_[abc]} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend events [$inst getName]
    }
}
if {[llength $events] != 300} { stop "found [llength $events] stored event bits in u_events, not 300" }
puts "== [llength $events] stored event bits, [llength $taps] tap registers"

# Time the select
# Each name goes to the timer on its own, since a list would escape the
# backslashes of the bus bits a second time.
proc timer_cells {names} {
    set cells {}
    foreach name $names {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} { stop "the timer does not know the cell $name" }
        lappend cells $cell
    }
    return $cells
}
set tap_cells [timer_cells $taps]
set counter_cells [timer_cells $counters]
set event_cells [timer_cells $events]
set tree_ends {}
foreach inst [$block getInsts] {
    if {[regexp {^u_hidden.*/partial_q} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend tree_ends [$inst getName]
    }
}
if {![llength $tree_ends]} { stop "found no partial sum register of the hidden units" }

set rows {}
set report_paths {}
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 1 0 1 1 0 0 0
proc worst {label args} {
    global rows report_paths
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { stop "no setup path for $label" }
    set end [lindex $ends 0]
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]

    # Count the cells after the launching flop, and the buffers among them.
    # The path lists its pins from the endpoint back to the clock source.
    set stages 0
    set buffers 0
    foreach pin [$path pins] {
        if {[get_full_name $pin] eq $start} break
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr stages
            if {[regexp {^(BUF|HB)} [get_property [$pin instance] ref_name]]} { incr buffers }
        }
    }
    set slack [sta::time_sta_ui [$end slack]]
    set arrival [sta::time_sta_ui [$path arrival]]
    set finish [get_full_name [$end pin]]
    lappend rows [list $label [format %.1f $slack] [format %.1f $arrival] $stages $buffers $start $finish]
    puts [format "== %-22s slack %7.1f ps, arrival %7.1f ps, %2d cells (%d buffers), %s -> %s" \
        $label $slack $arrival $stages $buffers $start $finish]

    # Keep the path's text now, because a later search frees its ends
    sta::redirect_string_begin
    sta::report_line ""
    sta::report_line "== $label"
    sta::report_path_end $end
    lappend report_paths [sta::redirect_string_end]
}

worst "into the taps" -to $tap_cells
worst "event store to taps" -from $event_cells -to $tap_cells
worst "site counter to taps" -from $counter_cells -to $tap_cells
worst "taps to adder trees" -from $tap_cells -to [timer_cells $tree_ends]

# Write the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Window select of $db_file at SS with $spef_file, written by scripts/closure_window.tcl"
puts $report ""
puts $report [format "Cells of u_window: %d (%d flops, %d clock gates, %d logic, %d added by repair), %.1f um2; %d clock tree buffers, %.1f um2" \
    $unit_cells [dict get $kinds flops] [dict get $kinds gates] [dict get $kinds logic] [dict get $kinds added] \
    [expr {[dict get $areas flops] + [dict get $areas gates] + [dict get $areas logic] + [dict get $areas added]}] \
    [dict get $kinds tree] [dict get $areas tree]]
puts $report "Inputs: [llength $events] stored event bits, taps: [llength $taps] registers"
puts $report ""
set header {path slack_ps arrival_ps cells buffers start end}
set widths {}
foreach index [lsearch -all $header *] {
    set width [string length [lindex $header $index]]
    foreach row $rows { set width [expr {max($width, [string length [lindex $row $index]])}] }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $report $rule
puts $report [string trimright [join [lmap value $header width $widths {format "%-*s" $width $value}] "  "]]
puts $report $rule
foreach row $rows {
    puts $report [string trimright [join [lmap value $row width $widths {format "%-*s" $width $value}] "  "]]
}
puts $report $rule
puts $report [join $report_paths ""]
close $report

lassign [lindex $rows 0] label slack
puts "DONE window: worst slack into the taps $slack ps at SS, $unit_cells cells in u_window, report in $report_file"
