# npd_top power grid

source flow/common.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies, tiles and SRAMs included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip grid and die mesh
# The core is the strip, with rails, M5 and M6 straps as in the tile, and
# an M8/M9 mesh. M9 runs over the whole die height, and over the array M8
# comes from the tiles' own grids below. M6 and M8 run the same way, so M7
# straps join them in the strip. The cut pitches keep the via arrays to
# the deck's spacing.
# M8 is at half the M9 pitch in the strip. At 21.6 um the top 20 um of the
# strip had no VDD strap on M8, and M8 carries no signals, so the denser
# mesh costs no routing.
define_pdn_grid -name strip -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid strip -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid strip -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# Tiles
# M8 straps over each tile complete the mesh, and M9 reaches the tile's M6
# power pins by stacked vias wherever it crosses them.
# Limit each stack to four columns of cuts. A full-width stack leaves an M7
# pad 1.542 um wide, and the deck allows at most 0.64 um of M7 in x, while
# four columns give 0.630 um.
define_pdn_grid -name tiles -macro -cells npd_tile -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid tiles -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# A ring on M5 and M6 round each SRAM, M5 straps across it over its M4
# supply pins, and M6 straps over those. The strip's M5 and M6 straps stop
# short of the ring, but its M7 straps cross the SRAMs, so every M6 strap
# takes current from them. Fed from the ring alone, the thin M5 straps
# carried each SRAM's current over its whole height, the grid's worst drop.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_ring -grid srams -layers {M5 M6} -widths {0.312 0.288} -spacings {0.192 0.192} -core_offsets {2.3 2.3}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0 -extend_to_core_ring
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 3_pdn.odb
