# Layout image data

source flow/common.tcl
puts "== reading $build_dir/5_place.odb"
read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# DEF for the image, and each cell's box under its unit's name
write_def $build_dir/5_place.def
set boxes [open $build_dir/5_place.units.txt w]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^(u_hidden)(?:\[|_)(\d+)} $name -> base index]} {
        set unit hidden_$index
    } elseif {[regexp {^(u_[a-z_]+)/} $name -> base]} {
        set unit [string range $base 2 end]
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master isSequential]"
}
close $boxes
puts "== wrote $build_dir/5_place.def and $build_dir/5_place.units.txt"
