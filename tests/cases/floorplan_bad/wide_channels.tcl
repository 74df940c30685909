# Placed top with 10.08 um channels

# Move every tile of the placed top out from the array's south-west
# corner to a pitch of 85.68 um (channels of 10.08 um, 210 tracks), and
# write the result where CHECK_BUILD will look for it.
set source $::env(BAD_SOURCE)
set target $::env(BAD_TARGET)
read_db $source
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "npd_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 16} {
    error "found [llength $tiles] tiles in $source, not 16"
}
set x0 [tcl::mathfunc::min {*}[lmap inst $tiles {lindex [$inst getLocation] 0}]]
set y0 [tcl::mathfunc::min {*}[lmap inst $tiles {lindex [$inst getLocation] 1}]]
set side [[[lindex $tiles 0] getMaster] getWidth]
set pitch [expr {round(85.68 * $dbu)}]

# Spread the tiles
foreach inst $tiles {
    lassign [$inst getLocation] x y
    set column [expr {round(($x - $x0) / double($side))}]
    set row [expr {round(($y - $y0) / double($side))}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]
    $inst setPlacementStatus LOCKED
}
file mkdir [file dirname $target]
write_db $target
puts "== [llength $tiles] tiles moved to a pitch of 85.68 um in $target"
