# Hachioji-NPD tile sign-off configuration
include = "signoff/npd_tile.limits.toml"
design = "designs/npd_tile.json"

[files]
synth = "build/npd_tile/1_synth.v"
odb = "build/npd_tile/6_final.odb"
gds = "build/npd_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npd_tile.shift.sdc"]

# scan chains are stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# the tile has no reset synchronizer or clock source to bypass in test
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept for a uniform scan interface across the levels; nothing in the tile needs it"
