# Hachioji-NPD tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at the RTL freeze: square tile at 58% starting utilization on the
# placement and track grids (75.6 um square)
[[goal]]
figure = "die_area_um2"
max = 5716
