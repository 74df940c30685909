# Hachioji-NPD

Hachioji-NPD is the neural predecoder partition of a surface-code decoder.
Every 1 us code cycle it takes one 1,024-bit syndrome round of a distance-31
patch, removes pairs of detection events that a small network (3x3x3 window,
6 hidden units, INT8 weights) judges to be local, and sends the remaining
events to the global matcher as 16-bit records. It is built in ASAP7 for a
943 ps clock as sixteen copies of one hardened tile (`npd_tile`) under a
control top (`npd_top`) with six SRAM macros.

![routed tile](runs/npd_tile_routed.png)

The routed tile (75.6 um square), M2 to M6, drawn from its GDS.

The specification is `doc/plan.rst`, the ports, registers and protocols are
in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The RTL is frozen at commit 325a177. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

Neither level is signed off. Both levels have GDS and a whole `signoff run`.
The tile's figures come from builds of commit dadb492 (verdict OPEN, every
miss on the pending list). The top's come from its route of commit ef7e951,
finished and streamed with the finish stage of commit 9558278 (verdict
FAIL, every miss listed in `signoff/pending` and `runs/top-route.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, `signoff run` |
| marker latency, worst cycles | at most 160 | 137 | bench `workload`, `signoff run` |
| bench runs on the RTL | all pass | 12 of 12 at both levels | `signoff run` |
| bench on the final netlists (gatesim) | all pass | 24 of 24 at both levels | `signoff run` |
| mutants | 26 of 30 and 14 of 20 | tile 28/30, 16/20; top 28/30, 20/20 | `signoff run` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`, also in CI |
| tile cells | about 23,000 planned | 21,159 synthesized, 24,674 placed | `signoff run signoff/npd_tile.toml` |
| SLVT share | at most 28% | tile 18.8%, top 5.6% | `make check-vt` |
| tile utilization | 58% at the start | 56.5% at the start, 63.3% routed | `make check-utilization` |
| tile slice bands | every scripted register in its band | 1,422 of 1,422 | `make check-slices` |
| tile setup slack, func | 0 at every corner | SS -4.4 ps, TT +31.6 ps, FF +50.1 ps | `signoff run signoff/npd_tile.toml` |
| tile hold slack, func and shift | 0 at every corner | SS -7.5 ps, TT -9.7 ps, FF -14.5 ps | `signoff run signoff/npd_tile.toml` |
| top setup slack, func | 0 at every corner | SS -29.4 ps inside, -267.0 ps at `scan_out`; TT -157.4 ps and FF -89.4 ps at `scan_out` | `signoff run signoff/npd_top.toml` |
| top hold slack | 0 at every corner | func FF -13.6 ps (neighbor input); shift SS -45.9 ps, FF -31.0 ps (`rst_n`) | `signoff run signoff/npd_top.toml` |
| flat timing, top and 16 tiles | 0 | func SS setup -253.4 ps, hold -36.2 ps; neighbor hold SS -17.7 ps, FF -42.0 ps | `make flat-timing` |
| DRC, LVS, routing, equivalence | clean | tile: pass, pass, pass, pass; top: 98 markers in 2 rules beyond a stock block's (M6.W.3, M7.W.2), pass, 35 router violations, pass | `signoff run` |
| static IR drop | tile 1%, top 2% | tile 0.32%; top 17.4% (VDD) and 7.5% (VSS) at the queue SRAMs | `signoff run` |
| scan chains | at most 900 (tile) and 1,000 flops | tile 5 of 608 to 609; top 3 of 841 on clk, 1 of 90 on cfg_clk; every chain shifts as traced on the final netlists | `make scan-shift` |
| no unknown control output after reset | none | none at both levels (RTL) | `make reset-x` |
| inter-tile clock skew | 25 ps at every corner | 89.7 ps SS, 81.9 ps TT, 78.4 ps FF (routed) | `make check-clock-skew` |
| over-array nets (R7) | flops at both ends, double-width M7, 270 um | 6 kinds of miss on 1,544 nets | `make check-over-array` |

The flow has changed since those runs, and the changes are not yet
measured by sign-off, because the top's second detailed route (flow of
commit c069a6c) did not converge and was stopped
(`runs/top-second-route.rst`). The flow as it stands (commit a0638c2):

- The top's grid feeds each SRAM through M6 straps from the strip's M7,
  with M8 at half the pitch in the strip, and caps the tiles' via stacks at
  four columns (widest M7 pad 0.630 um). OpenROAD's own static analysis of
  the grid, at 14 mW an SRAM, reads 1.23% on VDD and 1.18% on VSS, against
  33.5% and 13.9% for the old grid under the same load.
- The tile clock rule's M6 is three times the minimum width (M6.W.3).
- Every net that the top's clock stages add has a name of its own, so the
  route stage's SPEF holds the tile clock nets.
- The flow repairs hold from `rst_n` and `cfg_rst_n`, and `rst_n` is
  bounded by two clk periods, since its input delay counts the reference
  register's clock arrival.
- The top's ECO stage balances the tiles' clocks on extracted parasitics
  before its repair. A trial on the first route's database brought the
  tiles to within 22 ps (SS) and 19 ps (FF) of the strip's registers before
  the new cells were routed.
- The tile's ECO leaves buffer removal out, after a crash in it.

Closed: the specification and interface description, the reference model
and its cases, the full RTL at both levels (6 hidden units per tile), the
self-checking testbench, mutants and coverage (coverage runs in CI), the
constraints of both modes at both levels, scan stitching at both levels,
the tile from synthesis to GDS with its hand-off views, and the top from
synthesis to GDS on those views. Both levels pass LVS, equivalence, gatesim,
bench, coverage and mutants in their sign-off runs, and the top passes
crossings with its handshake entries (a run of that check alone after the
whole run).

Open, each with its record:

- Tile slack (`runs/tile-signoff.rst`): 66 neighbor-input flops miss hold
  by up to 14.5 ps at FF, and 14 of them setup by up to 4.4 ps at SS after
  the ECO's hold delay (R14).
- Top clock (`runs/top-route.rst`): the tiles were balanced at global route
  to within 25 ps, but on the routed database they spread over 78 to 90 ps,
  since the global route's estimate gave the short nets between the delay
  cells too much wire. The route stage's own SPEF lacked 158 clock nets
  (net and cell of one name), so no extracted balance was run. The strip's
  mean arrival is 654 ps at SS.
- Top timing: the north tiles' `scan_out` ports miss the plan's quarter
  period in func (up to -267 ps at SS), since each tile drives them through
  a BUFx2 over up to 300 um of M7; the neighbor paths miss hold at FF by
  the tile skew; `rst_n` misses hold in shift by 46 ps; 313 pins miss the
  slew limit (over-array nets).
- Top constraints: the top was built and signed off without the one-period
  max delay on `rst_n` and `cfg_rst_n` (commit c10de1e). The bound is now
  two clk periods on `rst_n`, so that the reference register's clock
  arrival, which the input delay counts, leaves about one period for the
  path; not yet measured.
- Top IR drop: 17.4% on VDD at the queue SRAMs, against 2%. The new grid
  is not yet measured by sign-off.
- Top `scan_out` in func (review row R15): the tile's and the top's
  quarter-period budgets leave nothing for the wire from the north tiles.
  The proposed fix needs a new tile build.
- Top second route: did not converge (427 violations after five passes,
  most of them M6 and M7 shorts), so it was stopped. A scratch route of the
  same database showed that a wide M7 rule on the 80 tile `scan_out` nets
  caused the M7 markers, and the rule is out of the flow again (commit
  a0638c2). The new grid adds about 80 M6 shorts in the router's first
  pass.
- Top DRC: 26 markers of M6.W.3 (the tile clock rule's 64 nm M6 is an
  even multiple of the minimum width, which the deck bars) and 72 of M7.W.2
  (horizontal M7 over 640 nm over the tiles: the pads of the grid's via
  stacks down to the tiles' M6), on 324 of the die's 1,620 windows. Both
  have a fix in the flow, not yet measured.
- Top routing: 35 router violations, 34 of them shorts of the tie net that
  feeds the array's edge inputs against the tiles' edge obstructions; the
  `macros` check reports the tile's M6 obstructions, which the top's
  routing abstract leaves out by design (`runs/top-route.rst`).
- Over-array nets (R7): an INVx4 beside each launch flop (the scan flop has
  only QN), default width, and 459 nets over 270 um.
- `make signoff` ran to its end from a clean clone of commit 48765e9 in
  307 minutes with 6 threads (`runs/top-second-route.rst`). Its tile
  sign-off was OPEN (slack only: setup -4.0 ps at SS, hold -16.1 ps at FF).
  Its top sign-off was FAIL. M6.W.3 and the clock port skew now pass there,
  but LVS found one short (VSS to `rmap_bits[522]` on M7, at an old-grid
  via pad over a tile), with 71 M7.W.2 markers left. Reset-x and scan-shift
  passed, and skew, over-array nets and flat timing failed as listed here.
- The surviving mutants that no port-level test can reach are listed, each
  with its reason, in `tb/README.rst`.

Routed outline for the limits: the tile is 75.6 x 75.6 um (5,715.36 um2),
and the top 352.8 x 444.9 um (156,965 um2).

![routed top](runs/npd_top_routed.png)

The routed top, drawn from its GDS.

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

It runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, both levels through
placement with the placement checks (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies), `signoff run --early` at
both levels, and the floorplan and scan target script.

The whole build and sign-off, outside CI:

    make signoff

It builds the tile to GDS and its views, then the top to GDS on those views,
runs `signoff run` on both configurations, and then the project's own
checks (`make checks flat-timing reset-x scan-shift`). It fails if any of
them fails. Other targets:

| Target | Result |
|---|---|
| `make place` | both levels through placement (`build/npd_tile/5_place.odb`, `build/npd_top/5_place.odb`) |
| `make synth-tile`, `floorplan-tile`, `pdn-tile`, `scan-tile`, `place-tile` | one tile stage, restarting from the saved database of the one before |
| `make cts-tile`, `grt-tile`, `route-tile`, `eco-tile`, `finish-tile`, `gds-tile` | the tile's clock tree, global route, detailed route, timing ECO, fill with final netlist, DEF, SPEF and SDC, and GDS |
| `make TILE_VIEW_DB=final.odb views-tile` | the tile's hand-off abstract and Liberty views (`build/npd_tile/views/`) |
| the same with `-top` | the top's stages (`cts-top`, `grt-top`, `route-top` for the tree and routing) |
| `make checks`, `reset-x`, `scan-shift`, `flat-timing` | the project's own checks, described in `scripts/README.rst` and `tb/README.rst`; each has a `-bad` target that must fail |
| `python3 model/test_model.py` | the model's self-test |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |

`FINAL_FROM=8_route.odb` finishes a level from its detailed route instead of
the ECO. `build/` is a work folder and is never committed. You can make it a
link to a larger disk.
