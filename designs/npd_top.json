{
 "top": "npd_top",
 "files": [
  "rtl/npd_pkg.sv",
  "rtl/npd_clock_gate.sv",
  "rtl/npd_tile_ingress.sv",
  "rtl/npd_event_store.sv",
  "rtl/npd_window.sv",
  "rtl/npd_hidden_unit.sv",
  "rtl/npd_output_layer.sv",
  "rtl/npd_claim.sv",
  "rtl/npd_tile_regs.sv",
  "rtl/npd_tile.sv",
  "rtl/npd_sync.sv",
  "rtl/npd_reset_sync.sv",
  "rtl/npd_sram_256x128.sv",
  "rtl/npd_sram_256x64.sv",
  "rtl/npd_syn_ingress.sv",
  "rtl/npd_dealer.sv",
  "rtl/npd_sequencer.sv",
  "rtl/npd_compactor.sv",
  "rtl/npd_res_queue.sv",
  "rtl/npd_reg_port.sv",
  "rtl/npd_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "npd_tb",
  "files": [
   "tb/models/fakeram_256x128.sv",
   "tb/models/fakeram_256x64.sv",
   "tb/npd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_both",
   "+test=reset_transfer",
   "+test=backpressure",
   "+test=dense",
   "+test=boundary +verilator+rand+reset+2 +verilator+seed+1",
   "+test=enable",
   "+test=weights",
   "+test=framing",
   "+test=balanced"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/npd_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "npd_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/npd_top/config.mk",
  "sdc": [
   "constraints/npd_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_round_cycles",
  "claimed": 64
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}