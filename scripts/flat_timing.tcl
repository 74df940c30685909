# Flat timing of the top and its tiles

# Read a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the corner and mode
set corner [setting NPD_CORNER]
set mode [setting NPD_MODE]
if {$corner ni {ss tt ff} || $mode ni {func shift}} {
    puts "FAIL: NPD_CORNER must be ss, tt or ff and NPD_MODE func or shift (got '$corner' and '$mode')"
    exit 1
}
puts "== flat timing of npd_top, corner $corner, mode $mode"

# Name the inputs
set build_root [setting NPD_BUILD_ROOT build]
set netlist_top [setting NETLIST_TOP $build_root/npd_top/final.v]
set netlist_tile [setting NETLIST_TILE $build_root/npd_tile/final.v]
set spef_top [setting SPEF_TOP $build_root/npd_top/final.spef]
set spef_tile [setting SPEF_TILE $build_root/npd_tile/final.spef]
set sdc [setting FLAT_SDC constraints/npd_top.$mode.sdc]
set no_top_spef [setting FLAT_NO_TOP_SPEF 0]
set out_dir [setting FLAT_OUT $build_root/flat/$corner-$mode]

# Allow few unannotated drivers
# This is the number of loaded drivers without full parasitics that the top
# and each tile copy may have.
set unannotated_limit 20

file mkdir $out_dir
set summary_file $out_dir/summary.txt
file delete -force $summary_file
set failures {}

# Write the run's summary line, then exit with its verdict
proc finish {figures} {
    global corner mode summary_file failures
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    set line "$corner $mode $verdict"
    if {$figures ne ""} {
        append line " $figures"
    }
    if {[llength $failures]} {
        append line " | [join $failures {; }]"
    }
    set handle [open $summary_file w]
    puts $handle $line
    close $handle
    puts "== $line"
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Stop at a check that cannot run
proc stop {cause} {
    global failures
    puts "FAIL: $cause"
    lappend failures $cause
    finish ""
}

# Read the design name from a SPEF header
proc spef_design {path} {
    set handle [open $path]
    set design ""
    for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
            break
        }
    }
    close $handle
    return $design
}

# Count the module definitions of a name in a netlist
proc module_count {path name} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [llength [regexp -all -inline -line "^\\s*module\\s+$name\\M" $text]]
}

# Check the inputs
foreach {what path} [list "top netlist" $netlist_top "tile netlist" $netlist_tile "tile SPEF" $spef_tile "SDC" $sdc] {
    if {![file readable $path]} {
        stop "missing $what $path"
    }
    puts "== $what $path"
}
if {[file readable $spef_top]} {
    puts "== top SPEF $spef_top"
} elseif {$no_top_spef} {
    puts "WARNING: no top SPEF at $spef_top. FLAT_NO_TOP_SPEF is set, so the top's wires are"
    puts "WARNING: not counted and this run will FAIL whatever its slack."
    lappend failures "no top SPEF, top wires not counted"
    set spef_top ""
} else {
    stop "missing top SPEF $spef_top"
}
if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set"
}

# Check the SPEF headers
if {[set design [spef_design $spef_tile]] ne "npd_tile"} {
    stop "tile SPEF $spef_tile is for design '$design', not npd_tile"
}
if {$spef_top ne "" && [set design [spef_design $spef_top]] ne "npd_top"} {
    stop "top SPEF $spef_top is for design '$design', not npd_top"
}

# Check the module definitions
# The tile module must come from the tile netlist alone. A stub of it in the
# top netlist would be linked in its place and leave every tile empty.
set tile_modules [list [module_count $netlist_top npd_tile] [module_count $netlist_tile npd_tile]]
if {$tile_modules ne {0 1}} {
    stop "npd_tile is defined [lindex $tile_modules 0] times in the top netlist and [lindex $tile_modules 1] times in the tile netlist, not 0 and 1"
}
if {[module_count $netlist_top npd_top] != 1} {
    stop "the top netlist does not define npd_top exactly once"
}

# Read the corner's Liberty
# The cell views follow flow/common.tcl. The RVT buffers are read only for
# the outside driver of the constraints, and the SRAMs have one typical view.
set start_time [clock seconds]
set tag [dict get {ss SS tt TT ff FF} $corner]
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
foreach library $libraries {
    if {![file readable $library]} {
        stop "missing Liberty $library"
    }
    read_liberty $library
}
puts "== [llength $libraries] Liberty files read"

# Link both netlists
read_verilog $netlist_top
read_verilog $netlist_tile
link_design npd_top
puts "== linked npd_top, [expr {[clock seconds] - $start_time}] s"

# Find the tiles
set tiles {}
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
        lappend tiles u_tile_${row}_$column
    }
}
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {$cell eq ""} {
        stop "no tile instance $tile in npd_top"
    }
    if {[get_property $cell ref_name] ne "npd_tile" || ![get_property $cell is_hierarchical]} {
        stop "$tile is not linked to the tile netlist"
    }
}
set tile_count [llength [get_cells -quiet -filter "ref_name == npd_tile" *]]
if {$tile_count != 16} {
    stop "npd_top holds $tile_count tiles, not 16"
}
puts "== 16 tiles linked to the tile netlist"

# Look for unlinked cells
# Taps and fill have no Liberty view and become black boxes. They are
# allowed only while none of their pins is connected.
set physical_only 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
        continue
    }
    set connected 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            set connected 1
            break
        }
    }
    $pins finish
    if {$connected} {
        lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    } else {
        incr physical_only
    }
}
if {[llength $unlinked]} {
    puts "Unlinked instances with connections:"
    foreach name [lrange $unlinked 0 19] {
        puts "  $name"
    }
    stop "[llength $unlinked] connected instances have no Liberty cell, first [lindex $unlinked 0]"
}
puts "== no unlinked cells, $physical_only physical-only instances without connections"

# Read the parasitics
# Each tile copy gets the one tile extraction under its own instance path.
# The reader only warns about a name that it cannot place, so its messages
# are caught and every such warning stops the run.
proc read_parasitics {label spef args} {
    global out_dir
    sta::redirect_string_begin
    set status [catch {read_spef {*}$args $spef} message]
    set text [sta::redirect_string_end]
    if {$status} {
        stop "cannot read $label $spef: $message"
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $text]
    if {[llength $warnings]} {
        set log $out_dir/spef_warnings.txt
        set handle [open $log a]
        puts $handle [join $warnings "\n"]
        close $handle
        puts [join [lrange $warnings 0 4] "\n"]
        stop "[llength $warnings] warnings reading $label $spef (see $log)"
    }
}

file delete -force $out_dir/spef_warnings.txt
if {$spef_top ne ""} {
    read_parasitics "the top SPEF" $spef_top
}
foreach tile $tiles {
    read_parasitics "the tile SPEF for $tile" $spef_tile -path $tile
}
puts "== parasitics read, [expr {[clock seconds] - $start_time}] s"

# Count the unannotated drivers
# Clock tree dummy loads and other unconnected outputs have no wire to
# extract, so only drivers with a load pin count.
proc has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        stop "cannot find pin $name of the annotation report"
    }
    if {[$pin net] eq "NULL"} {
        return 0
    }
    set found 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {([$other is_leaf] && [$other is_load]) || ([$other is_top_level_port] && [sta::pin_direction $other] eq "output")} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}

set annotation_report $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set handle [open $annotation_report]
set lines [split [read $handle] "\n"]
close $handle
set section ""
set sections_found 0
set unloaded 0
set counts [dict create top {unannotated 0 partial 0}]
foreach tile $tiles {
    dict set counts $tile {unannotated 0 partial 0}
}
foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers\.} $line]} {
        set section unannotated
        incr sections_found
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.} $line]} {
        set section partial
        incr sections_found
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        if {![has_load $name]} {
            incr unloaded
            continue
        }
        set level top
        regexp {^(u_tile_[0-3]_[0-3])/} $name -> level
        dict with counts $level {
            incr $section
        }
    } elseif {[string trim $line] ne ""} {
        stop "cannot parse line '$line' of $annotation_report"
    }
}
if {$sections_found != 2} {
    stop "no unannotated and partially unannotated counts in $annotation_report"
}

# Hold the top and every tile copy to the limit
# Without the top SPEF, every tile net that leaves the tile is partly
# annotated, so only whole misses count in the tiles.
set top_unannotated [expr {[dict get $counts top unannotated] + [dict get $counts top partial]}]
set tile_unannotated 0
foreach tile $tiles {
    set count [dict get $counts $tile unannotated]
    if {$spef_top ne ""} {
        incr count [dict get $counts $tile partial]
    }
    set tile_unannotated [expr {max($tile_unannotated, $count)}]
}
puts "== loaded drivers without full parasitics: top $top_unannotated, worst tile $tile_unannotated, limit $unannotated_limit ($unloaded unloaded drivers ignored)"
if {$spef_top eq ""} {
    set top_unannotated "n/a"
} elseif {$top_unannotated > $unannotated_limit} {
    stop "$top_unannotated top drivers without full parasitics, over the limit of $unannotated_limit (see $annotation_report)"
}
if {$tile_unannotated > $unannotated_limit} {
    stop "$tile_unannotated drivers without parasitics in a tile, over the limit of $unannotated_limit (see $annotation_report)"
}

# Read the constraints
# With the tree built, the SDC propagates the clocks and counts its port
# budgets from the register nearest the mean clock arrival. A warning while
# reading means that a name did not match, so it stops the run. Warning 1010
# (no common period of clk and cfg_clk) is muted, because it repeats on
# every search and the crossings are bounded in the SDC.
set ::clock_tree_built 1
suppress_msg 1010
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
    stop "cannot read $sdc: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $text]
if {[llength $warnings]} {
    stop "[llength $warnings] warnings reading $sdc, first '[lindex $warnings 0]'"
}
if {[get_clocks -quiet clk] eq ""} {
    stop "$sdc creates no clock clk"
}
puts "== constraints read from $sdc, [expr {[clock seconds] - $start_time}] s"

# Free scan_en in shift
# The shift constraints hold scan_en at 1, and OpenSTA passes no clock edge
# through an ICG whose test enable is held at 1, so every register behind a
# clock gate would go untimed. With scan_en free, the gates pass the clock
# and each scan flop's SI and D paths are both timed: every shift link gets
# its hold check, and setup at the 10 ns shift period is met by far.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "== shift: scan_en left free, so that the clock gates pass the clock"
}

# Every register clocked
# A register clock pin that no clock reaches has no path to time, and would
# read as met.
sta::redirect_string_begin
check_setup -no_clock -verbose
set text [sta::redirect_string_end]
set unclocked 0
if {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $text -> unclocked]} {
    set listed [lrange [split [string trim $text] "\n"] 1 5]
    puts "== $unclocked register clock pins without a clock, first: [join $listed {, }]"
    lappend failures "$unclocked register clock pins without a clock"
} elseif {[string trim $text] ne ""} {
    stop "cannot read the unclocked check: '[string range [string trim $text] 0 80]'"
} else {
    puts "== every register clock pin has a clock"
}

# Collect the tile pins of each interface
# A neighbor input is driven only by the next tile's output or a tie cell,
# so its paths are those between tiles. The output pin is not named as a
# second -through, because the wire edge crosses both pins at once and such
# a path would not match.
proc tile_pins {tiles patterns} {
    set names {}
    foreach tile $tiles {
        foreach pattern $patterns {
            lappend names $tile/$pattern
        }
    }
    set pins [get_pins -quiet $names]
    if {![llength $pins]} {
        stop "no tile pins match [lindex $names 0]"
    }
    return $pins
}

set neighbor_inputs [tile_pins $tiles {north_*_in* south_*_in* east_*_in* west_*_in*}]

# Group the inputs by direction of travel
# Southward data enters a tile by its north inputs, and so on.
set direction_inputs [dict create \
    southward [tile_pins $tiles north_*_in*] \
    northward [tile_pins $tiles south_*_in*] \
    eastward [tile_pins $tiles west_*_in*] \
    westward [tile_pins $tiles east_*_in*]]

set column_pins {dist_* wgt_* rmap_sel rst_n}
set row3_tiles [lsearch -all -inline $tiles u_tile_3_*]
set row0_tiles [lsearch -all -inline $tiles u_tile_0_*]

# Time one group
# In func mode every group must have paths, since an empty one would read as
# met. In shift mode the scan flops take their scan input, so the functional
# paths between the levels may vanish. Such a group is then shown as none.
# The path reports show the tile pins and the load on every net.
set figures {}
set report_file $out_dir/paths.rpt
file delete -force $report_file
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 1 0 1 1 0 0 0
proc worst {name side args} {
    global figures failures report_file mode
    set check [dict get {max setup min hold} $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        dict set figures $name $check none
        if {$mode eq "shift" && $name ne "overall"} {
            puts [format "%-14s %-5s no path, none expected in shift" $name $check]
        } else {
            puts [format "%-14s %-5s no path" $name $check]
            lappend failures "no $check path for $name"
        }
        return
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set start [get_full_name [[[$end path] start_path] pin]]
    puts [format "%-14s %-5s %8.1f ps  %s -> %s" $name $check $slack $start [get_full_name [$end pin]]]
    dict set figures $name $check [format %.1f $slack]
    if {$slack < 0} {
        lappend failures "$name $check [format %.1f $slack] ps"
    }
    sta::redirect_file_append_begin $report_file
    sta::report_line "== $name $check"
    sta::report_path_end $end
    sta::report_line ""
    sta::redirect_file_end
}

# Report the worst slack by group
puts "== worst slack by group (ps), startpoint -> endpoint"
foreach side {max min} {
    worst overall $side
    worst neighbor $side -through $neighbor_inputs
    dict for {direction inputs} $direction_inputs {
        worst $direction $side -through $inputs
    }
    worst top_to_row3 $side -through [tile_pins $row3_tiles $column_pins]
    worst row3_to_top $side -through [tile_pins $row3_tiles rmap_bits*]
    worst top_to_row0 $side -through [tile_pins $row0_tiles $column_pins]
    worst row0_to_top $side -through [tile_pins $row0_tiles rmap_bits*]
}
puts "== groups timed, [expr {[clock seconds] - $start_time}] s"

# List the 10 worst endpoints each way
set endpoint_file $out_dir/endpoints.rpt
set handle [open $endpoint_file w]
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 0 9]
    if {![llength $ends]} {
        close $handle
        stop "no $check endpoints to list"
    }
    puts "== 10 worst $check endpoints (ps)"
    puts $handle "10 worst $check endpoints, $corner $mode (ps)"
    foreach end $ends {
        set line [format "%8.1f  %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
        puts $line
        puts $handle $line
    }
    puts $handle ""
}
close $handle

# Write the summary
set summary {}
foreach name [dict keys $figures] {
    lappend summary "$name=[dict get $figures $name setup]/[dict get $figures $name hold]"
}
lappend summary "unannotated_top=$top_unannotated" "unannotated_tiles=$tile_unannotated" "unclocked=$unclocked"
finish [join $summary " "]
