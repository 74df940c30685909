# Top Liberty against the flat top

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting CHECK_CORNER]
set top [setting CHECK_TOP npd_top]
set liberty [setting CHECK_LIBERTY]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set block_liberty [setting CHECK_BLOCK_LIBERTY]
set report [setting CHECK_REPORT]
set load [setting CHECK_LOAD 10.0]
set tolerance_ps 5.0
set tolerance_share 0.03
set shown_arcs 10

proc stop {cause} {
    global corner
    puts "FAIL top-liberty $corner: $cause"
    exit 1
}

if {$corner ni {ss ff}} {
    stop "CHECK_CORNER must be ss or ff, not '$corner'"
}
puts "== $top Liberty against the flat $top at $corner"
foreach {what path} [list "Liberty view" $liberty "netlist" $netlist "SPEF" $spef "constraints" $sdc] {
    if {$path eq "" || ![file readable $path]} {
        stop "missing $what '$path'"
    }
    puts "== $what $path"
}
if {$block_liberty ne "" && ![file readable $block_liberty]} {
    stop "missing block Liberty $block_liberty"
}
if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set"
}

# Liberty reader
# The view is read as text, so that the check sees the file as it is
# handed off and not the session's own model. Each statement becomes
# {attribute NAME VALUE}, {complex NAME ARGUMENTS} or
# {group NAME ARGUMENTS STATEMENTS}.
proc liberty_statements {} {
    upvar #0 liberty_tokens tokens liberty_index index
    set count [llength $tokens]
    set statements {}
    while {$index < $count} {
        set name [lindex $tokens $index]
        incr index
        if {$name eq "\}"} {
            return $statements
        }
        if {$name eq ";"} continue
        set next [lindex $tokens $index]
        if {$next eq ":"} {
            incr index
            set value [string trim [lindex $tokens $index] "\""]
            while {$index < $count && [lindex $tokens $index] ni {; \}}} {
                incr index
            }
            if {[lindex $tokens $index] eq ";"} {
                incr index
            }
            lappend statements [list attribute $name $value]
        } elseif {$next eq "("} {
            incr index
            set arguments {}
            while {[set token [lindex $tokens $index]] ne ")"} {
                if {$index >= $count} {
                    error "unbalanced parentheses after $name"
                }
                if {$token ne ","} {
                    lappend arguments [string trim $token "\""]
                }
                incr index
            }
            incr index
            if {[lindex $tokens $index] eq "\{"} {
                incr index
                lappend statements [list group $name $arguments [liberty_statements]]
            } else {
                if {[lindex $tokens $index] eq ";"} {
                    incr index
                }
                lappend statements [list complex $name $arguments]
            }
        } else {
            error "unexpected '$next' after '$name'"
        }
    }
    return $statements
}

proc read_liberty_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text
    set ::liberty_tokens [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text]
    set ::liberty_index 0
    return [liberty_statements]
}

proc statements_of {statements kind name} {
    set found {}
    foreach statement $statements {
        if {[lindex $statement 0] eq $kind && [lindex $statement 1] eq $name} {
            lappend found $statement
        }
    }
    return $found
}

proc attribute {statements name {default ""}} {
    set found [statements_of $statements attribute $name]
    return [expr {[llength $found] ? [lindex $found 0 2] : $default}]
}

proc numbers {text} {
    return [regexp -all -inline {[-+0-9.eE]+} $text]
}

# One value of a table at a load, linear between and beyond its points
proc table_value {table load} {
    set body [lindex $table 3]
    set values {}
    foreach statement [statements_of $body complex values] {
        lappend values {*}[numbers [join [lindex $statement 2] ,]]
    }
    set index [statements_of $body complex index_1]
    if {![llength $index]} {
        if {[llength $values] != 1} {
            error "a table without index has [llength $values] values"
        }
        return [lindex $values 0]
    }
    set points [numbers [join [lindex $index 0 2] ,]]
    if {[llength $points] != [llength $values] || [llength $points] < 2} {
        error "a table has [llength $points] index points and [llength $values] values"
    }
    set last [expr {[llength $points] - 2}]
    set segment $last
    for {set position 0} {$position < $last} {incr position} {
        if {$load <= [lindex $points [expr {$position + 1}]]} {
            set segment $position
            break
        }
    }
    set x0 [lindex $points $segment]
    set x1 [lindex $points [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Arcs of the view
# Setup and hold arcs give one value per data edge, delay arcs one value
# per output edge at the port's own capacitance plus the check's load.
# Keys are "port kind clock edge", for example "syn_valid setup_rising clk rise".
if {[catch {read_liberty_text $liberty} statements]} {
    stop "cannot parse $liberty: $statements"
}
set library [lindex [statements_of $statements group library] 0]
if {$library eq ""} {
    stop "$liberty holds no library group"
}
set library_body [lindex $library 3]
set time_unit [attribute $library_body time_unit]
if {![regexp {^1(ps|ns)$} $time_unit -> time_name]} {
    stop "unsupported time unit '$time_unit' in $liberty"
}
set time_scale [dict get {ps 1.0 ns 1000.0} $time_name]
set cap_unit [lindex [statements_of $library_body complex capacitive_load_unit] 0 2]
if {[llength $cap_unit] != 2 || [string tolower [lindex $cap_unit 1]] ni {ff pf}} {
    stop "unsupported capacitance unit '$cap_unit' in $liberty"
}
set cap_scale [expr {[lindex $cap_unit 0] * ([string tolower [lindex $cap_unit 1]] eq "pf" ? 1000.0 : 1.0)}]
set cell [lindex [statements_of $library_body group cell] 0]
if {$cell eq "" || [lindex $cell 2 0] ne $top} {
    stop "$liberty holds no cell $top"
}

set view_arcs [dict create]
set view_ports [dict create]
set skipped_kinds [dict create]
set pins {}
foreach statement [lindex $cell 3] {
    if {[lindex $statement 0] ne "group"} continue
    if {[lindex $statement 1] eq "pin"} {
        lappend pins $statement
    } elseif {[lindex $statement 1] eq "bus"} {
        lappend pins {*}[statements_of [lindex $statement 3] group pin]
    }
}
foreach pin $pins {
    set port [lindex $pin 2 0]
    set body [lindex $pin 3]
    set capacitance [expr {[attribute $body capacitance 0] * $cap_scale}]
    dict set view_ports $port [attribute $body direction]
    foreach timing [statements_of $body group timing] {
        set kind [attribute [lindex $timing 3] timing_type combinational]
        set clock [attribute [lindex $timing 3] related_pin]
        if {[string match {setup_*} $kind] || [string match {hold_*} $kind]} {
            set tables {rise_constraint rise fall_constraint fall}
        } elseif {$kind in {rising_edge falling_edge combinational}} {
            set tables {cell_rise rise cell_fall fall}
        } else {
            dict incr skipped_kinds $kind
            continue
        }
        foreach {table edge} $tables {
            set found [statements_of [lindex $timing 3] group $table]
            if {![llength $found]} continue
            set at [expr {($capacitance + $load) / $cap_scale}]
            if {[catch {table_value [lindex $found 0] $at} value]} {
                stop "cannot read $table of $port ($kind, $clock) in $liberty: $value"
            }
            dict set view_arcs "$port $kind $clock $edge" [expr {$value * $time_scale}]
        }
    }
}
puts "== view: [dict size $view_ports] ports, [dict size $view_arcs] arcs"
dict for {kind count} $skipped_kinds {
    puts "note: $count $kind arcs of the view are not compared"
}

# Libraries of the corner
# The cell views follow flow/common.tcl, and the SRAMs have one typical view.
set tag [dict get {ss SS ff FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]]
}
if {[llength $libraries] != 10} {
    stop "expected 10 LVT and SLVT cell libraries for $tag in $lib_dir, found [llength $libraries]"
}
lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
if {$block_liberty ne ""} {
    lappend libraries $block_liberty
}
foreach path $libraries {
    if {![file readable $path]} {
        stop "missing Liberty $path"
    }
    read_liberty $path
}
puts "== [llength $libraries] Liberty files read"

# Flat design
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
    stop "cannot link $top from $netlist: $message"
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            lappend unlinked [get_full_name $instance]
            break
        }
    }
    $pins finish
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] connected instances have no Liberty cell, first [lindex $unlinked 0]"
}
puts "== linked $top, [llength [get_cells *]] instances"

# Parasitics
# The reader only warns about a name it cannot place, so every warning stops the check.
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set text [sta::redirect_string_end]
if {$status} {
    stop "cannot read $spef: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $text]
if {[llength $warnings]} {
    puts [join [lrange $warnings 0 4] "\n"]
    stop "[llength $warnings] warnings reading $spef"
}
puts "== parasitics read"

# Constraints as the view saw them
# The view is written with scan_en free, propagated clocks and without
# port delays, outside driver, output load, derates or uncertainty, so the
# same commands are skipped or undone here.
set ::clock_tree_built 1
set ::npd_scan_free 1
set ::npd_view 1
set skipped {set_input_delay set_output_delay set_driving_cell set_load}
foreach command $skipped {
    rename ::$command ::check_$command
    proc ::$command {args} {}
}
set status [catch {read_sdc $sdc} message]
foreach command $skipped {
    rename ::$command {}
    rename ::check_$command ::$command
}
if {$status} {
    stop "cannot read $sdc: $message"
}
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]

# Reference clocks
# Inputs count from a virtual clock whose period is a multiple of every
# real one, so that each path launches at time 0 and no exception between
# real clocks applies to it.
set clocks [all_clocks]
set clock_ports {}
set period 1.0
foreach clock $clocks {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
    set period [expr {$period * [get_property $clock period]}]
}
create_clock -name check_source -period $period
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
# Paths between the real clocks make no arc, and OpenSTA finds no common
# period for clk and cfg_clk, so they are cut.
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch ne $capture} {
            set_false_path -from $launch -to $capture
        }
    }
}
set_input_delay 0 -clock check_source $data_inputs
set_output_delay 0 -clock check_source [all_outputs]
foreach clock $clocks {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set clock_names {}
foreach clock $clocks {
    lappend clock_names [get_full_name $clock]
}
puts "== [llength $data_inputs] data inputs, [llength [all_outputs]] outputs, clocks [join $clock_names {, }]"

proc merge_arc {key value} {
    global flat_arcs
    if {![dict exists $flat_arcs $key] || $value > [dict get $flat_arcs $key]} {
        dict set flat_arcs $key $value
    }
}

# Flat arcs from the inputs
# A setup arc is the data delay to a check minus the clock delay to its
# register plus the setup time, a hold arc the clock delay minus the data
# delay plus the hold time, each the largest over the input's checks.
set flat_arcs [dict create]
set count 0
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set starts [dict create]
            set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1]
            foreach end $ends {
                # Ends without a capturing clock edge make no arc, as in write_timing_model
                if {[$end target_clk_edge] eq "NULL"} continue
                set clock [get_full_name [[$end target_clk_edge] clock]]
                set arrival [sta::time_sta_ui [$end data_arrival_time]]
                if {$clock eq "check_source"} {
                    if {$side ne "max" || ![$end is_output_delay]} continue
                    set key "$name combinational"
                } elseif {[$end is_output_delay]} {
                    continue
                } else {
                    set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                    set key "$name [expr {$side eq "max" ? "setup" : "hold"}]_$clock_edge $clock"
                }
                if {![dict exists $starts $key]} {
                    dict set starts $key [get_property [lindex [get_property $end points] 0] arrival]
                }
                set delay [expr {$arrival - [dict get $starts $key]}]
                if {$clock eq "check_source"} {
                    set output [get_full_name [get_property $end endpoint]]
                    set output_edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
                    merge_arc "$output combinational $name $output_edge" $delay
                    continue
                }
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                if {$side eq "max"} {
                    merge_arc "$key $edge" [expr {$delay - $latency + $margin}]
                } else {
                    merge_arc "$key $edge" [expr {$latency - $delay + $margin}]
                }
            }
        }
    }
    incr count
    if {$count % 50 == 0} {
        puts "== $count of [llength $data_inputs] inputs timed"
    }
}
puts "== [llength $data_inputs] inputs timed"

# Flat arcs to the outputs
# Every register launches on the rising edge at time 0 of its clock.
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock $clocks {
        set clock_name [get_full_name $clock]
        foreach edge {rise fall} {
            foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay max -group_path_count 10 \
                    -endpoint_path_count 1] {
                if {[get_full_name [get_property $end endpoint_clock]] ne $clock_name} continue
                merge_arc "$name rising_edge $clock_name $edge" [sta::time_sta_ui [$end data_arrival_time]]
            }
        }
    }
}
puts "== [llength [all_outputs]] outputs timed"

# Ports of both
set design_ports {}
foreach port [get_ports *] {
    lappend design_ports [get_full_name $port]
}
set port_misses {}
foreach port $design_ports {
    if {![dict exists $view_ports $port]} {
        lappend port_misses "$port is not in the view"
    }
}
# The view carries the supply terminals as plain pins without arcs
foreach port [dict keys $view_ports] {
    if {$port in $design_ports} continue
    if {$port in {VDD VSS} && ![llength [dict filter $view_arcs key "$port *"]]} {
        puts "note: supply pin $port of the view has no arcs and is not compared"
        continue
    }
    lappend port_misses "$port of the view is not in the design"
}

# Compare
set rows {}
set misses 0
set keys [lsort -unique [concat [dict keys $view_arcs] [dict keys $flat_arcs]]]
foreach key $keys {
    set in_view [dict exists $view_arcs $key]
    set in_flat [dict exists $flat_arcs $key]
    if {$in_view && $in_flat} {
        set view_value [dict get $view_arcs $key]
        set flat_value [dict get $flat_arcs $key]
        set difference [expr {$view_value - $flat_value}]
        set allowed [expr {max($tolerance_ps, $tolerance_share * abs($flat_value))}]
        set excess [expr {abs($difference) - $allowed}]
        set verdict [expr {$excess > 0 ? "miss" : "ok"}]
        lappend rows [list $excess $key [format %.1f $view_value] [format %.1f $flat_value] \
            [format %+.1f $difference] $verdict]
    } else {
        set verdict [expr {$in_view ? "not in the flat design" : "not in the view"}]
        set value [expr {$in_view ? [dict get $view_arcs $key] : [dict get $flat_arcs $key]}]
        lappend rows [list 1e9 $key [expr {$in_view ? [format %.1f $value] : "-"}] \
            [expr {$in_flat ? [format %.1f $value] : "-"}] - $verdict]
    }
    if {$verdict ne "ok"} {
        incr misses
    }
}
set rows [lsort -real -decreasing -index 0 $rows]

if {$report ne ""} {
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle "# $top Liberty $liberty against the flat $top at $corner, ps, load $load fF"
    puts $handle "# port kind clock edge | view | flat | view - flat | verdict"
    foreach row $rows {
        puts $handle "[lindex $row 1] | [join [lrange $row 2 end] { | }]"
    }
    close $handle
    puts "== every arc in $report"
}

puts ""
puts [format "%-48s %10s %10s %10s  %s" "worst arcs (port kind clock edge)" "view ps" "flat ps" "difference" "verdict"]
foreach row [lrange $rows 0 [expr {$shown_arcs - 1}]] {
    puts [format "%-48s %10s %10s %10s  %s" [lindex $row 1] {*}[lrange $row 2 end]]
}
puts ""
puts [format "== %d arcs compared, tolerance %.0f ps or %.0f%% of the flat value, whichever is larger" \
    [llength $rows] $tolerance_ps [expr {$tolerance_share * 100}]]
set largest ""
foreach row $rows {
    if {[lindex $row 5] ne "ok"} continue
    if {$largest eq "" || abs([lindex $row 4]) > abs([lindex $largest 4])} {
        set largest $row
    }
}
if {$largest ne ""} {
    puts "== largest difference within the tolerance: [lindex $largest 4] ps, [lindex $largest 1]"
}
foreach miss [lrange $port_misses 0 4] {
    puts "port miss: $miss"
}
if {[llength $port_misses] || $misses} {
    puts "FAIL top-liberty $corner: $misses of [llength $rows] arcs outside the tolerance or missing, [llength $port_misses] port misses"
    exit 1
}
if {![llength $rows]} {
    stop "no arc to compare"
}
puts "PASS top-liberty $corner: [llength $rows] arcs within the tolerance"
