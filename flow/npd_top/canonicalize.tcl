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

# Keep the launch copies under each tile column
# Synthesis would merge the per-column and per-tile copies of the tile-facing
# strobes and the reset into one flop each, which would then drive the
# over-array wires of every column. Each copy is its own register in the RTL,
# and keep stops the merge.
set launch {npd_sequencer*/*g_launch* npd_dealer*/*g_load* npd_reg_port*/*g_column* npd_top/*g_tile_reset*}
select -set launch_registers {*}$launch %% t:*dff* %i
puts "Keeping [llength [tee -q -s result.string select -list @launch_registers]] launch registers"
setattr -set keep 1 @launch_registers
