# Hachioji-NPD tile sign-off configuration
include = "signoff/npd_tile.limits.toml"
design = "designs/npd_tile.json"

[files]
synth = "build/npd_tile/1_synth.v"
odb = "build/npd_tile/final.odb"
gds = "build/npd_tile/final.gds"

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

# neighbor ports: 300 ps from the sender's flop to its pin, 100 ps for the
# channel and the inter-tile skew, and the rest from the receiver's pin to
# its flop
[[timing.port]]
name = ["north_event_in", "north_claim_in", "north_claim_parity_in", "south_event_in", "south_state_in", "east_event_in", "east_state_in", "west_event_in", "west_claim_in", "west_claim_parity_in"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["north_event_out", "north_state_out", "south_event_out", "south_claim_out", "south_claim_parity_out", "east_event_out", "east_claim_out", "east_claim_parity_out", "west_event_out", "west_state_out"]
modes = ["func"]
output_ns = [0.0, 0.643]

# top-facing ports: strip flop and up to 270 um of over-array wire
[[timing.port]]
name = ["dist_data", "dist_load", "dist_start", "wgt_we", "wgt_addr", "wgt_data", "rmap_sel", "rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["rmap_bits"]
modes = ["func"]
output_pct = [0.0, 50.0]
load_ff = 60.0

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 25.0]
load_ff = 60.0

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
