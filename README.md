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

Neither level is signed off. The runs of record are the whole sign-off runs
of this build (`runs/closure-first-pass.rst`, recorded in
`runs/signoff.csv`): the tile built with the flow of commit 87abac8, verdict
FAIL; the top built on that tile with the flow of commit 66f9718 up to its
detailed route and finished from it, verdict FAIL. Every miss of those runs
is in `signoff/pending` with its figure and cause, except where the pending
row that they replace is said below to fail as unused.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, `signoff run` |
| marker latency, worst cycles | at most 160 | 137 | bench `workload`, `signoff run` |
| bench on RTL and final netlists (gatesim) | all pass | pass at both levels | `signoff run` |
| mutants, coverage | as locked | pass at both levels | `signoff run` |
| SLVT share | at most 28% | tile 18.0%, top 5.2% | `make check-vt` |
| tile utilization | 58% at the start | 64.1% routed | `make check-utilization` |
| tile slice bands | every scripted register in its band | 1,422 of 1,422 | `make check-slices` |
| tile setup slack | 0 at every corner | SS +0.3 ps (met) | tile sign-off |
| tile hold slack | 0 at every corner | FF +6.8 ps (met) | tile sign-off |
| tile electrical | no slew miss | 111 SE pins over at SS (378 ps), `scan_out` without port buffer | tile sign-off |
| tile clock-pin slew | 60 ps at TT | 78.2 ps at one pin | tile sign-off |
| top setup slack, func | 0 at every corner | met at SS, TT and FF (the `scan_out` and inside rows fail as unused) | top sign-off |
| top hold slack | 0 at every corner | SS -28.9 ps, FF -62.3 ps, strip scan inputs (`u_dealer/lane_source` to `u_syn_ingress`) | top sign-off |
| top port skew | 30 ps of the mean | 125.8 ps at SS (131 of 207 port registers) | top sign-off |
| top slew | 320 ps | 138 pins over at SS, worst 609 ps on the `test_mode` column tree | top sign-off |
| LVS, equivalence, macros | clean | pass, pass, pass (macros' pending row fails as unused) | top sign-off |
| routing | clean | 31: 29 shorts of the east tiles' tie nets, 2 spacings at SRAM pins | top sign-off |
| static IR drop | tile 1%, top 2% | tile 0.26% (VDD), top 3.28% (VDD) and 2.06% (VSS) | sign-off `ir` |
| DRC | no class beyond a stock block's | pass: M6.W.3 and M7.W.2 are clean (their rows fail as unused) | top sign-off |
| scan chains | at most 900 (tile) and 1,000 flops | every chain shifts as traced; gated outputs hold 0 in func | `make scan-shift` |
| no unknown control output after reset | none | none at both levels (RTL) | `make reset-x` |
| inter-tile clock skew | 25 ps at every corner | 54.4 ps SS, 49.1 ps TT, 49.4 ps FF (routed, no ECO) | `make check-clock-skew` |
| flat timing | 0 | func SS setup -10.7 ps, hold -45.3 ps; FF hold -62.3 ps; neighbor paths met at SS (+528.6/+52.3 ps), FF hold -4.6 ps | `make flat-timing` |
| over-array nets | flops at both ends, far-end slew under 288 ps | 5 kinds of miss on 1,544 nets (199 too slow) | `make check-over-array` |

Closed since the last runs of record, each measured by sign-off:

- The tile's neighbor budget (R16): the tile's setup and hold are met at
  every corner, and its two pending slack rows fail as unused.
- The tile's gated scan outputs (R15): the top's `scan_out` miss of
  -274.5 ps is gone, and so is the inside setup miss at SS.
- The tile abstract (R19): `macros` passes on the routing abstract.
- LVS of the top passes, and the tie net round the array is gone (R18).
- IR drop of the top fell from 17.4% to 3.28% (VDD) with the new grid.

Open, each with its record (`runs/closure-first-pass.rst` unless named):

- Tile clock distribution (R22): balanced by delay cells against wire, the
  tiles stay 49 to 54 ps apart routed, and the ECO's balance on extraction
  reached 31.5 ps (SS) and 26.1 ps (FF) before its router stopped. Equal
  wire to every tile is not yet built.
- Strip tree (R24): the build's buffer list doubled the registers' clock
  spread, which gives the hold, port skew and clock slew misses of the top.
  The flow now keeps the tile's list with BUFx16f inside the tree (spread
  127 ps at SS at the tree stage), not yet routed or signed off.
- The router's ECO pass stops with DRT-1231 (a pin without access point)
  at both levels; the ECO stages now keep the routed database, so no ECO
  reached a signed-off database this time.
- Tile: slew on the scan enable (111 SE pins), a port buffer after each
  `scan_out` gate, one clock pin at 78.2 ps. A second tile with fixes for
  these (commit 6d67b15) cleared the port buffers and the clock pin, but
  not the SE slew (96 pins, 471 ps), and missed setup by 9.5 ps at SS
  without its ECO.
- Top slew: the `test_mode` column tree's pin buffer net (609 ps); a buffer
  for each half of the array is in the flow, not yet routed.
- Top routing (R23): the east column tiles' tie nets short against the M6
  obstructions at those tiles' east pins.
- Top IR drop: 3.28% on VDD at the tile clock column buffers, against 2%.
- Over-array nets: 360 nets without a flop at the strip end and 199 over
  the far-end slew ceiling.
- The surviving mutants that no port-level test can reach are listed, each
  with its reason, in `tb/README.rst`.

Routed outline for the limits: the tile is 75.6 x 75.6 um (5,715.36 um2),
and the top 352.8 x 444.912 um (156,964.95 um2), over the locked goal of
156,961 um2, which takes the height as 444.9 um (listed in `signoff/pending`).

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
| `make handoff`, `check-top-liberty` | the hand-off views of both levels with their manifest (`mk/handoff.mk`), and the check of the top's Liberty against the flat top; not yet run on a top final database |
| `make closure` | the figures of `doc/closure.rst` (weight nets and the M6 bands, window select, neighbor crossings, latency, limits by level) |
| `python3 model/test_model.py` | the model's self-test |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |

`FINAL_FROM=8_route.odb` finishes a level from its detailed route instead of
the ECO. `build/` is a work folder and is never committed. You can make it a
link to a larger disk.
