# Weight fan-out and the M6 bands

set db_file [expr {[info exists ::env(CLOSURE_DB)] ? $::env(CLOSURE_DB) : "build/npd_tile/final.odb"}]
set spef_file [expr {[info exists ::env(CLOSURE_SPEF)] ? $::env(CLOSURE_SPEF) : "build/npd_tile/final.spef"}]
set report_file [expr {[info exists ::env(CLOSURE_REPORT)] ? $::env(CLOSURE_REPORT) : "build/closure/weights.txt"}]

proc stop {message} {
    puts "FAIL weights: $message"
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
puts "== weight nets of $db_file at SS"
source flow/common.tcl
if {[catch {read_db $db_file} message]} { stop "cannot read $db_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "npd_tile"} { stop "$db_file holds no npd_tile block" }
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]

set ::clock_tree_built 1
if {[catch {read_sdc constraints/npd_tile.func.sdc} message]} { stop "cannot read the func constraints: $message" }
if {[catch {read_spef $spef_file} message]} { stop "cannot read $spef_file: $message" }
puts "== constraints and $spef_file read"

# Find the bands
# The floorplan blocks tile M6 inside each reserved band with an
# obstruction across the die. The abstract later opens the same rows to
# the top and blocks the rest.
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
if {![llength $bands]} { stop "$db_file has no M6 obstruction, so no reserved band" }

# Other bands, such as the rows between them, can be given in um to try
# the band test on the same wires (make closure-bad)
if {[info exists ::env(CLOSURE_BANDS)]} {
    set bands {}
    foreach {low high} $::env(CLOSURE_BANDS) {
        if {![string is double -strict $low] || ![string is double -strict $high] || $high <= $low} {
            stop "cannot parse CLOSURE_BANDS '$::env(CLOSURE_BANDS)'"
        }
        lappend bands [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
    }
    puts "== bands from CLOSURE_BANDS instead of the obstructions"
}
set bands [lsort -integer -index 0 $bands]
set die_height [[$block getDieArea] dy]
set band_height 0
foreach band $bands { incr band_height [expr {[lindex $band 1] - [lindex $band 0]}] }
puts [format "== %d reserved M6 bands, %s um, %.1f%% of the height" [llength $bands] \
    [join [lmap band $bands {format "%.2f-%.2f" {*}[lmap value $band {expr {$value / double($dbu)}}]}] ", "] \
    [expr {100.0 * $band_height / $die_height}]]

proc in_band {low high} {
    foreach band $::bands {
        if {$high > [lindex $band 0] && $low < [lindex $band 1]} { return 1 }
    }
    return 0
}

proc band_overlap {low high} {
    set total 0
    foreach band $::bands {
        set total [expr {$total + max(0, min($high, [lindex $band 1]) - max($low, [lindex $band 0]))}]
    }
    return $total
}

# List the M6 boxes of a via placed at x y
proc via_m6_boxes {via x y} {
    set found {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m6} {
            lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $found
}

# Measure the wire use of every routed net
# The wires are read back from a DEF of the database, because the wire
# decoder's patch rectangles cannot be read from Tcl. Returns a dict from
# net name to its length by layer, its M6 length inside the bands and the
# count of M6 via pads and patches inside them. A segment counts in a band
# when its drawn width reaches into it.
proc wire_use {def_file} {
    global block dbu m6 tech
    set handle [open $def_file]
    set uses [dict create]
    set section 0
    set text ""
    while {[gets $handle line] >= 0} {
        if {!$section} {
            if {[regexp {^NETS \d+ ;} $line]} { set section 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        append text " " $line
        if {![regexp {;\s*$} $line]} continue
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
        set text ""
        if {[lindex $tokens 0] ne "-"} { error "cannot parse the net statement '[lrange $tokens 0 3]'" }
        set name [lindex $tokens 1]
        set routed [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER)$}]
        if {$routed < 0} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "net $name of the DEF is not in the database" }
        set rule [$net getNonDefaultRule]
        set use [dict create length 0 band_length 0 vias 0 band_vias 0 layers {}]
        set layer ""
        set point ""
        set index $routed
        set count [llength $tokens]
        while {$index < $count} {
            set token [lindex $tokens $index]
            if {$token in {NEW ROUTED FIXED COVER}} {
                set layer [$tech findLayer [lindex $tokens [incr index]]]
                if {$layer eq "NULL"} { error "net $name names an unknown layer" }
                set point ""
                set taper 0
                incr index
            } elseif {$token eq "TAPER"} {
                set taper 1
                incr index
            } elseif {$token in {TAPERRULE STYLE MASK}} {
                incr index 2
            } elseif {$token eq "("} {
                set close [lsearch -start $index -exact $tokens ")"]
                lassign [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]] x y
                if {$x eq "*"} { set x [lindex $point 0] }
                if {$y eq "*"} { set y [lindex $point 1] }
                if {![string is integer -strict $x] || ![string is integer -strict $y]} {
                    error "cannot parse a point of net $name"
                }
                if {$point ne ""} {
                    lassign $point x0 y0
                    set length [expr {abs($x - $x0) + abs($y - $y0)}]
                    set layer_name [$layer getName]
                    dict set use length [expr {[dict get $use length] + $length}]
                    dict set use layers $layer_name [expr {([dict exists $use layers $layer_name] ? [dict get $use layers $layer_name] : 0) + $length}]
                    if {$layer eq $m6 && $length > 0} {
                        set width [$layer getWidth]
                        if {!$taper && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                            set width [[$rule getLayerRule $layer] getWidth]
                        }
                        set low [expr {min($y, $y0) - $width / 2}]
                        set high [expr {max($y, $y0) + $width / 2}]
                        if {$y == $y0} {
                            set inside [expr {[in_band $low $high] ? $length : 0}]
                        } else {
                            set inside [band_overlap $low $high]
                        }
                        dict set use band_length [expr {[dict get $use band_length] + $inside}]
                    }
                }
                set point [list $x $y]
                set index [expr {$close + 1}]
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] left bottom right top
                if {$layer eq $m6 && [in_band [expr {[lindex $point 1] + $bottom}] [expr {[lindex $point 1] + $top}]]} {
                    dict incr use band_vias
                }
                incr index 7
            } elseif {$token eq "VIRTUAL"} {
                set point ""
                incr index
            } elseif {$token in {N S E W FN FS FE FW}} {
                incr index
            } elseif {$token eq "+" || $token eq ";"} {
                break
            } else {
                set via [$block findVia $token]
                if {$via eq "NULL"} { set via [$tech findVia $token] }
                if {$via eq "NULL"} { error "net $name names an unknown via $token" }
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                if {$point ne "" && ($bottom eq $m6 || $top eq $m6)} {
                    foreach box [via_m6_boxes $via {*}$point] {
                        dict incr use vias
                        if {[in_band [lindex $box 1] [lindex $box 3]]} { dict incr use band_vias }
                    }
                }
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                incr index
            }
        }
        dict set uses $name $use
    }
    close $handle
    if {!$section} { error "$def_file has no NETS section" }
    return $uses
}

# Sum the M6 use of the whole tile
set def_file [file rootname $report_file].def
file mkdir [file dirname $def_file]
write_def $def_file
if {[catch {wire_use $def_file} net_use]} { stop "cannot read the wires back from $def_file: $net_use" }
file delete $def_file
set routed [dict size $net_use]
set signal [dict create nets 0 length 0 band_length 0 vias 0 band_vias 0]
set band_nets {}
dict for {name use} $net_use {
    dict incr signal vias [dict get $use vias]
    if {![dict exists $use layers M6]} continue
    dict incr signal nets
    dict set signal length [expr {[dict get $signal length] + [dict get $use layers M6]}]
    dict set signal band_length [expr {[dict get $signal band_length] + [dict get $use band_length]}]
    dict incr signal band_vias [dict get $use band_vias]
    if {[dict get $use band_length] > 0 || [dict get $use band_vias] > 0} {
        lappend band_nets $name
    }
}
if {$routed == 0} { stop "$db_file is not routed: no signal net has a wire" }
puts [format "== %d routed signal nets, %d of them on M6 with %.1f um and %d via pads, %.1f um and %d pads inside the bands" \
    $routed [dict get $signal nets] [expr {[dict get $signal length] / double($dbu)}] [dict get $signal vias] \
    [expr {[dict get $signal band_length] / double($dbu)}] [dict get $signal band_vias]]

# Sum the power straps on M6
set straps [dict create length 0 band_length 0 pads 0 band_pads 0]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6} continue
                lassign [$sbox getViaXY] x y
                foreach box [via_m6_boxes $via $x $y] {
                    dict incr straps pads
                    if {[in_band [lindex $box 1] [lindex $box 3]]} { dict incr straps band_pads }
                }
                continue
            }
            if {[$sbox getTechLayer] ne $m6} continue
            set length [expr {max([$sbox getDX], [$sbox getDY])}]
            dict set straps length [expr {[dict get $straps length] + $length}]
            if {[$sbox getDX] >= [$sbox getDY]} {
                if {[in_band [$sbox yMin] [$sbox yMax]]} { dict set straps band_length [expr {[dict get $straps band_length] + $length}] }
            } else {
                dict set straps band_length [expr {[dict get $straps band_length] + [band_overlap [$sbox yMin] [$sbox yMax]]}]
            }
        }
    }
}
puts [format "== M6 power straps %.1f um, %.1f um inside the bands, %d of %d via pads inside the bands" \
    [expr {[dict get $straps length] / double($dbu)}] [expr {[dict get $straps band_length] / double($dbu)}] \
    [dict get $straps band_pads] [dict get $straps pads]]

# Find the registers
# The bus registers take the wgt_ ports. Every weight and bias register of
# the hidden units and the output layer loads from the bus's data register.
set bus_registers {}
set weight_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$inst getName]
    if {[regexp {^u_regs/(write_q|address_q|weight_data|data_q)} $name]} {
        lappend bus_registers $inst
    } elseif {[regexp {^u_(hidden|output)} $name] && [regexp {(weight_q|bias_q|u_unit/bias)\\?\[} $name]} {
        lappend weight_registers $inst
    }
}
puts "== [llength $bus_registers] bus registers, [llength $weight_registers] weight and bias registers"
if {![llength $bus_registers] || ![llength $weight_registers]} {
    stop "no bus or no weight registers found by name in $db_file"
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# Walk back from a pin's net through buffers and inverters, collecting nets
proc nets_behind {net} {
    set found {}
    while {$net ne "NULL" && $net ni $found} {
        lappend found $net
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} break
        set net [pin_net $driver A]
    }
    return $found
}

# Collect the net groups
set groups [dict create bus {} broadcast {} enables {} clocks {} outputs {}]
proc add_nets {group nets} {
    foreach net $nets {
        if {$net ni [dict get $::groups $group]} { dict lappend ::groups $group $net }
    }
}

foreach bterm [$block getBTerms] {
    if {![string match wgt_* [$bterm getName]]} continue
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in [dict get $groups bus]} continue
        add_nets bus [list $net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                lappend queue [pin_net [$iterm getInst] Y]
            }
        }
    }
}

set gates {}
foreach register $weight_registers {
    add_nets broadcast [nets_behind [pin_net $register D]]
    add_nets outputs [list [pin_net $register QN]]
    set clock_nets [nets_behind [pin_net $register CLK]]
    add_nets clocks $clock_nets
    set gate [driver_of [lindex $clock_nets end]]
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && $gate ni $gates} {
        lappend gates $gate
        add_nets enables [nets_behind [pin_net $gate ENA]]
    }
}
puts "== [llength $gates] word clock gates"
dict for {group nets} $groups {
    if {![llength $nets]} { stop "the $group group has no net" }
}

# Measure each group at SS
proc pin_figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} { return "" }
    return $value
}

set rows {}
set details {}
set band_weight_nets {}
foreach group {bus broadcast enables clocks outputs} {
    set nets [dict get $groups $group]
    set total 0
    set longest 0
    set longest_net ""
    set layers [dict create]
    set band_length 0
    set worst_slack ""
    set worst_slew ""
    foreach net $nets {
        if {![dict exists $net_use [$net getName]]} {
            stop "net [$net getName] of the $group group has no routed wire"
        }
        set use [dict get $net_use [$net getName]]
        set length [dict get $use length]
        set total [expr {$total + $length}]
        if {$length > $longest} {
            set longest $length
            set longest_net [$net getName]
        }
        dict for {name value} [dict get $use layers] {
            dict set layers $name [expr {([dict exists $layers $name] ? [dict get $layers $name] : 0) + $value}]
        }
        set band_length [expr {$band_length + [dict get $use band_length]}]
        if {[dict get $use band_length] > 0 || [dict get $use band_vias] > 0} {
            lappend band_weight_nets [$net getName]
        }
        set sta_net [get_nets -quiet [list [$net getName]]]
        if {$sta_net eq ""} { set sta_net [get_nets -quiet [list [string map {\\ ""} [$net getName]]]] }
        if {$sta_net eq ""} { stop "the timer does not know the net [$net getName]" }
        set net_slack ""
        set net_slew ""
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            set slack [pin_figure $pin slack_max]
            set slew [pin_figure $pin slew_max]
            if {$slack ne "" && ($net_slack eq "" || $slack < $net_slack)} { set net_slack $slack }
            if {$slew ne "" && ($net_slew eq "" || $slew > $net_slew)} { set net_slew $slew }
        }
        if {$net_slack ne "" && ($worst_slack eq "" || $net_slack < $worst_slack)} { set worst_slack $net_slack }
        if {$net_slew ne "" && ($worst_slew eq "" || $net_slew > $worst_slew)} { set worst_slew $net_slew }
        lappend details [format "%-9s %9.2f %8s %8s  %s" $group [expr {$length / double($dbu)}] \
            [expr {$net_slack eq "" ? "none" : [format %.1f $net_slack]}] \
            [expr {$net_slew eq "" ? "none" : [format %.1f $net_slew]}] [$net getName]]
    }
    if {$worst_slew eq ""} { stop "no slew on the $group nets" }
    set layer_text [join [lmap name [lsort [dict keys $layers]] {
        format "%s %.0f%%" $name [expr {100.0 * [dict get $layers $name] / max(1, $total)}]
    }] ", "]
    set slack_text [expr {$group eq "clocks" ? "clock" : ($worst_slack eq "" ? "none" : [format %.1f $worst_slack])}]
    lappend rows [list $group [llength $nets] [format %.1f [expr {$total / double($dbu)}]] \
        [format %.1f [expr {$longest / double($dbu)}]] $layer_text [format %.1f [expr {$band_length / double($dbu)}]] \
        $slack_text [format %.1f $worst_slew]]
    puts [format "== %-9s %5d nets, %8.1f um, longest %6.1f um (%s), %s, M6 in bands %.1f um, slack %s ps, slew %.1f ps" \
        $group [llength $nets] [expr {$total / double($dbu)}] [expr {$longest / double($dbu)}] $longest_net \
        $layer_text [expr {$band_length / double($dbu)}] $slack_text $worst_slew]
}

# Write the report
set header {group nets length_um longest_um layers M6_in_bands_um setup_slack_ps slew_ps}
set widths {}
foreach index [lsearch -all $header *] {
    set width [string length [lindex $header $index]]
    foreach row $rows { set width [expr {max($width, [string length [lindex $row $index]])}] }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {values widths} {
    return [string trimright [join [lmap value $values width $widths {format "%-*s" $width $value}] "  "]]
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Weight nets of $db_file at SS with $spef_file, written by scripts/closure_weights.tcl"
puts $report ""
puts $report [format "Reserved M6 bands (um): %s" [join [lmap band $bands {format "%.2f-%.2f" {*}[lmap value $band {expr {$value / double($dbu)}}]}] ", "]]
puts $report [format "Signal M6: %d nets, %.1f um and %d via pads, %.1f um and %d via pads or patches inside the bands" \
    [dict get $signal nets] [expr {[dict get $signal length] / double($dbu)}] [dict get $signal vias] \
    [expr {[dict get $signal band_length] / double($dbu)}] [dict get $signal band_vias]]
puts $report [format "Power M6: %.1f um of straps, %.1f um inside the bands, %d of %d via pads inside the bands" \
    [expr {[dict get $straps length] / double($dbu)}] [expr {[dict get $straps band_length] / double($dbu)}] \
    [dict get $straps band_pads] [dict get $straps pads]]
puts $report "Registers: [llength $bus_registers] bus, [llength $weight_registers] weight and bias, [llength $gates] word clock gates"
puts $report ""
puts $report $rule
puts $report [table_line $header $widths]
puts $report $rule
foreach row $rows { puts $report [table_line $row $widths] }
puts $report $rule
puts $report ""
puts $report "Signal nets with M6 inside a band: [expr {[llength $band_nets] ? [join $band_nets {, }] : {none}}]"
puts $report ""
puts $report [format "%-9s %9s %8s %8s  %s" group length_um slack_ps slew_ps net]
puts $report [join $details \n]
close $report

if {[llength $band_nets]} {
    puts "FAIL weights: [llength $band_nets] signal nets ([llength $band_weight_nets] of them weight nets) have M6 inside the reserved bands, list in $report_file"
    exit 1
}
puts "DONE weights: no signal net uses a reserved band, [llength $weight_registers] weight registers, report in $report_file"
