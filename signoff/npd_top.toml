# Hachioji-NPD top sign-off configuration
include = "signoff/npd_top.limits.toml"
design = "designs/npd_top.json"
patience = 4

[files]
synth = "build/npd_top/1_synth.v"
odb = "build/npd_top/final.odb"
gds = "build/npd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the tile as the top's database holds it: the routing abstract, whose M6
# rows the top's floorplan blocks as obstructions of its own
[[macro]]
name = "npd_tile"
lef = "build/npd_tile/views/npd_tile.route.lef"
gds = "build/npd_tile/final.gds"
lib = { slow = "build/npd_tile/views/npd_tile_slow.lib", fast = "build/npd_tile/views/npd_tile_fast.lib", typical = "build/npd_tile/views/npd_tile_typical.lib" }

# asynchronous pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.front_request", "u_reg_port.core_ack"]
reason = "request and acknowledge of the register port's handshake, each into a two-flop synchronizer in the other clock's domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
reason = "the synchronized core reset into the register port's own reset synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_address", "u_reg_port.held_data"]
to = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_data"]
reason = "held from before the request is sent until the acknowledge returns, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.cfg_rdata"]
reason = "held from the access until after the acknowledge is synchronized, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*_*.scan_in"]
modes = ["func"]
reason = "scan inputs in func: the constraints time their hold only, since each port reaches only scan flops' scan inputs, which a flop ignores with scan_en at 0, and the tiles' scan inputs, as tb/scan_shift/trace_chains.py proves on the final netlists"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
