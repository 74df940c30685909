# Tile instances without parameters

# The tile is a black box here, and read_slang copies its parameters and
# localparams onto every instance. The netlist reader of OpenROAD takes no
# parameters on a cell, and the hardened tile has none to set, so they go.
set dump [tee -q -s result.string dump t:npd_tile]
set parameters {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    if {$name ni $parameters} { lappend parameters $name }
}
foreach name $parameters {
    puts "Dropping parameter $name from the tile instances"
    setparam -unset $name t:npd_tile
}
