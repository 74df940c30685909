# Hachioji-NPD

Hachioji-NPD is the neural predecoder partition of a surface-code decoder.
Every 1 us code cycle it takes one 1,024-bit syndrome round of a distance-31
patch, removes pairs of detection events that a small network (3x3x3 window,
6 hidden units, INT8 weights) judges to be local, and sends the remaining
events to the global matcher as 16-bit records. It is built in ASAP7 for a
943 ps clock as sixteen copies of one hardened tile (`npd_tile`) under a
control top (`npd_top`) with six SRAM macros.

![placed tile](runs/npd_tile_placed.png)

The placed tile (75.6 um square), with each unit in its own colour.

The specification is `doc/plan.rst`, the ports, registers and protocols are
in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

These figures come from the commit that this README was last changed in,
with the runs named in the last column. The design is not signed off. The
top has been taken through placement and the tile through one routed run,
and the routed, extracted sign-off of both levels is the next work.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, `signoff --only bench` |
| marker latency, worst cycles | at most 160 | 137 | bench `workload`, `signoff --only bench` |
| bench runs on the RTL | all pass | 12 of 12 at both levels | `signoff --only lock,design,bench` |
| mutants | 26 of 30 and 14 of 20 | tile 28/30, 16/20; top 28/30, 20/20 | `signoff --only mutants` |
| tile cells (synthesis) | about 23,000 planned | 21,159 | `make synth-tile` |
| tile SLVT share | at most 28% | 23.1% | `make synth-tile` |
| tile placed setup WNS at SS | within 47 ps (5%) | +16.4 ps | `make place-tile` |
| top cells (synthesis, tiles and SRAMs as macros) | about 15,000 planned | 8,534 | `make synth-top` |
| top placed setup WNS at SS | within 47 ps (5%) | +118.0 ps | `make place-top` |
| tile routed (one run) | no DRC, timing met | 0 router violations, setup -5.7 ps at SS, hold -49.9 ps at FF | `make route-tile` |
| top routed, DRC, LVS, IR drop, power, sign-off | sign-off | not run | |

Closed: the specification and interface description, the reference model
and its cases, the full RTL at both levels (6 hidden units per tile), the
self-checking testbench (12 runs, passing at both levels), mutants and
coverage of the RTL (lines 100% at both levels, branches 98.8% at the top
and 100% at the tile, from `signoff --only coverage`), the constraints of
both modes at both levels, and the flow through placement with both levels
within 5% of the period.

Open: scan stitching, the top's clock tree and routing, GDS, hand-off views
and the full sign-off run of both levels. The tile has been taken once
through its clock tree and detailed routing (`make route-tile`, record in
`runs/tile-route.rst`): 0 router violations and 0 overflow, but setup misses
by 5.7 ps at SS and 70 neighbor-input flops miss hold by up to 49.9 ps at
FF, because the neighbor input budget leaves too little setup slack for the
hold delay. That budget is the next item to settle. The surviving
mutants that no port-level test can reach are listed, each with its reason,
in `tb/README.rst`. The tile's `test_mode` input is unused and listed under
`[[allow]]`. The top's placed slack rests on the tile's early views, written
from its placed database with ideal clocks, so it does not yet count the
tile's clock insertion delay. Netlist simulations (gatesim) and coverage in
CI are not run yet.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the project's SRAM simulation models |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configuration and limits |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface and review table |

## Tools

You need the tools of this machine on `PATH`: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

The test command, which `.ci/run` runs on a clean checkout:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the tile flow through placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, `signoff run --early` at both levels, and the floorplan and scan
target script. Other targets:

| Target | Result |
|---|---|
| `make place` | both levels through placement (`build/npd_tile/5_place.odb`, `build/npd_top/5_place.odb`) |
| `make synth-tile`, `floorplan-tile`, `pdn-tile`, `scan-tile`, `place-tile` | one tile stage, restarting from the saved database of the one before |
| the same with `-top` | the top's stages |
| `python3 model/test_model.py` | the model's self-test |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |

`build/` is a work folder and is never committed. You can make it a link to
a larger disk.
