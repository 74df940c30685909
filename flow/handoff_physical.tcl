# Hand-off netlists and abstract

# The session reads the Liberty views first (NPD_CORNERS=ss), since
# write_verilog leaves out the pins of cells that it knows only from LEF.
source flow/common.tcl
set database $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_OUT)
if {![file readable $database]} {
    error "missing $database"
}
puts "== reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Netlists
# The logic netlist leaves out fill, decap and taps as flow/finish.tcl does
# for final.v. The physical one keeps every cell and the supply pins.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/$level.pg.v
puts "== $out_dir/$level.v, $out_dir/$level.pg.v"

# Supply pins of the abstract, by layer
proc supply_layers {lef_text net} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef_text -> body]} {
        return {}
    }
    set layers {}
    foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} $body] {
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    return [lsort $layers]
}

# Count the pins of the abstract against the block's terminals
proc check_pins {lef_text} {
    set count [llength [regexp -all -inline {\n  PIN } $lef_text]]
    set terminals [llength [[ord::get_db_block] getBTerms]]
    if {$count != $terminals} {
        error "the abstract has $count pins, the block $terminals terminals"
    }
    return $count
}

# Tile abstract
# The tile's hand-off abstract is the flow's own view with its M6 rows,
# checked here against the final database.
if {$level eq "npd_tile"} {
    set source_lef $::env(HANDOFF_LEF)
    set file [open $source_lef]
    set lef [read $file]
    close $file
    set pins [check_pins $lef]
    foreach net {VDD VSS} {
        set layers [supply_layers $lef $net]
        if {"M6" ni $layers} {
            error "$net has no pin on M6 in $source_lef (layers: $layers)"
        }
        puts "== $net pins on $layers"
    }
    file copy -force $source_lef $out_dir/npd_tile.lef
    puts "== $out_dir/npd_tile.lef from $source_lef, $pins pins"
    exit
}

# Top abstract
# Every used layer is blocked whole, except that M8 and M9 stay open over
# the supply pins that the chip's grid lands on. The grid puts its pins on
# the strip's M8 and the die's M9, each strap across the whole die, so the
# obstruction of a layer becomes the bands between those straps.
write_abstract_lef -bloat_occupied_layers $out_dir/npd_top.full.lef
set file [open $out_dir/npd_top.full.lef]
set lef [read $file]
close $file
file delete $out_dir/npd_top.full.lef
set pins [check_pins $lef]

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach {layer_name axis} {M8 y M9 x} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set low_index [expr {$axis eq "y" ? 1 : 0}]
    set die_low [lindex $die_box $low_index]
    set die_high [lindex $die_box [expr {$low_index + 2}]]
    set span_low [lindex $die_box [expr {1 - $low_index}]]
    set span_high [lindex $die_box [expr {3 - $low_index}]]

    # Collect the supply straps that span the die
    set straps {}
    set short {}
    foreach net {VDD VSS} {
        foreach terminal [[$block findNet $net] getBTerms] {
            foreach pin [$terminal getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[lindex $corners [expr {1 - $low_index}]] == $span_low &&
                        [lindex $corners [expr {3 - $low_index}]] == $span_high} {
                        lappend straps [list [lindex $corners $low_index] [lindex $corners [expr {$low_index + 2}]]]
                    } else {
                        lappend short $corners
                    }
                }
            }
        }
    }
    if {![llength $straps]} {
        error "no supply strap on $layer_name spans the die"
    }
    set straps [lsort -integer -index 0 $straps]

    # Keep the pin stubs at the die edge, which lie on a strap
    foreach corners $short {
        set low [lindex $corners $low_index]
        set high [lindex $corners [expr {$low_index + 2}]]
        set covered 0
        foreach strap $straps {
            if {$low >= [lindex $strap 0] && $high <= [lindex $strap 1]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            error "a supply pin on $layer_name at [join $corners {, }] lies on no strap across the die"
        }
    }

    # Block the bands between the straps
    set rects {}
    set low $die_low
    foreach strap $straps {
        if {[lindex $strap 0] > $low} {
            lappend rects [list $low [lindex $strap 0]]
        }
        set low [expr {max($low, [lindex $strap 1])}]
    }
    if {$low < $die_high} {
        lappend rects [list $low $die_high]
    }
    set lines {}
    foreach band $rects {
        set band_low [expr {[lindex $band 0] / double($dbu)}]
        set band_high [expr {[lindex $band 1] / double($dbu)}]
        set across_low [expr {$span_low / double($dbu)}]
        set across_high [expr {$span_high / double($dbu)}]
        if {$axis eq "y"} {
            lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" $across_low $band_low $across_high $band_high]
        } else {
            lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" $band_low $across_low $band_high $across_high]
        }
    }
    set pattern "(\n    LAYER $layer_name ;\n)\[^\n\]*\n"
    if {![regsub $pattern $lef "\\1[join $lines \n]\n" lef]} {
        error "no $layer_name obstruction in the abstract"
    }
    puts "== $layer_name open over [llength $straps] supply straps, blocked in [llength $lines] bands"
}

# Check the supply pins that the chip connects to
foreach net {VDD VSS} {
    set layers [supply_layers $lef $net]
    foreach layer_name {M8 M9} {
        if {$layer_name ni $layers} {
            error "$net has no pin on $layer_name in the top's abstract (layers: $layers)"
        }
    }
    puts "== $net pins on $layers"
}
set file [open $out_dir/npd_top.lef w]
puts -nonewline $file $lef
close $file
puts "== $out_dir/npd_top.lef, $pins pins"
