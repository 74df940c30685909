# Stage setup with the tile on the top's layers

# The tile would route to M7, over the top's own layer
if {$level eq "npd_tile"} {
    set max_layer M7
} else {
    set max_layer M7
}
