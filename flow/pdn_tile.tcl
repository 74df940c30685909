# npd_tile power grid

source flow/common.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps between the reserved bands
# The bands are the M6 obstructions of the floorplan. Each open stretch
# gets as many VDD/VSS pairs at the 5.4 um pitch as fit with 0.5 um kept
# clear of a band, centred in the stretch.
set m6 [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] != 3} {
    error "expected three reserved M6 bands, found [llength $bands]"
}

set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set clearance 0.5
set pair [expr {2 * $strap_width + $strap_spacing}]
set low $core_low
foreach stretch_high [concat [lmap band $bands {lindex $band 0}] $core_high] \
        next_low [concat [lmap band $bands {lindex $band 1}] {{}}] {
    set usable_low [expr {$low == $core_low ? $low : $low + $clearance}]
    set usable_high [expr {$stretch_high == $core_high ? $stretch_high : $stretch_high - $clearance}]
    set span [expr {$usable_high - $usable_low}]
    set count [expr {int(floor(($span - $pair) / $strap_pitch)) + 1}]
    if {$count < 1} {
        error [format "no room for an M6 strap between %.2f and %.2f um" $usable_low $usable_high]
    }
    set used [expr {($count - 1) * $strap_pitch + $pair}]
    set offset [expr {$usable_low + ($span - $used) / 2 - $core_low}]
    puts [format "== M6: %d pairs from %.2f um" $count [expr {$offset + $core_low}]]
    add_pdn_stripe -grid tile -layer M6 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $offset -number_of_straps $count
    set low $next_low
}

# Vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# No M6 shape of the grid may enter a band
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            foreach band $bands {
                set y_low [expr {[$box yMin] / double($dbu)}]
                set y_high [expr {[$box yMax] / double($dbu)}]
                if {$y_high > [lindex $band 0] && $y_low < [lindex $band 1]} {
                    error [format "%s M6 strap at %.2f-%.2f um enters band %s" $net $y_low $y_high $band]
                }
            }
        }
    }
}

save_stage 3_pdn.odb
