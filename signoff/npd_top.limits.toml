# Hachioji-NPD control top: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# syndrome stream from the readout aggregator across the die
[[timing.port]]
name = ["syn_valid", "syn_first", "syn_data"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["syn_ready"]
modes = ["func"]
output_ns = [0.0, 0.470]

# residual stream to the adjacent matcher
[[timing.port]]
name = ["res_valid", "res_data"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 0.420]

# register port on cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 5.0]

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_round_cycles"
max = 64

[[goal]]
figure = "bench_marker_latency"
max = 160

# outline: the 4x4 array of 75.6 um tiles with channels and keep-out of at
# most 10 um, above the south strip
[[goal]]
figure = "die_area_um2"
max = 156961
