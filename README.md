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

The tile is signed off: SIGNOFF PASS with `--record`, built with the flow
of commit 02e9a2e (`runs/closure-second-pass.rst`). The top is not: its
run of record, built on that tile with the flow of commit 112982c up to its
detailed route and the ECO of commit fe611c4, fails on hold, slew,
routing and LVS, and on the die-area goal that the locked limit
misstates. Every miss of that run is now in `signoff/pending` with its
figure and cause; the LVS row was added after the run, which found that
short unlisted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, `signoff run` |
| marker latency, worst cycles | at most 160 | 137 | bench `workload`, `signoff run` |
| bench on RTL and final netlists (gatesim) | all pass | pass at both levels | `signoff run` |
| mutants, coverage | as locked | pass at both levels | `signoff run` |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile sign-off |
| tile setup and hold slack | 0 at every corner | SS setup +4.7 ps, FF hold +4.9 ps | tile sign-off |
| SLVT share | at most 28% | tile 17.8%, top 5.1% | `make check-vt` |
| tile utilization | 58% at the start | 64.5% routed | `make check-utilization` |
| tile slice bands | every scripted register in its band | 1,422 of 1,422 | `make check-slices` |
| top setup slack, func | 0 at every corner | SS +34.8 ps, met at TT and FF | top sign-off |
| top hold slack | 0 at every corner | SS -6.7 ps, TT -6.8 ps, FF -11.7 ps (4 to 52 endpoints) | top sign-off |
| top port skew and clock-pin slew | 5% of the period, 60 ps at TT | 42.5 ps at SS, 48.3 ps (pass) | top sign-off |
| top slew | 320 ps | 154 pins over at SS, worst 571 ps, over-array `rmap_bits` nets | top sign-off |
| routing | clean | 59 markers: 44 on the east tiles' tie nets, 12 on M7 against VSS vias | top sign-off |
| static IR drop | tile 1%, top 2% | top 1.37% (VDD) and 0.87% (VSS) | sign-off `ir` |
| levels | the tile's PASS under the top | pass | top sign-off |
| LVS | clean | one short of VSS with two over-array nets on M7 | top sign-off |
| scan chains | at most 900 (tile) and 1,000 flops | every chain shifts as traced; gated outputs hold 0 in func | `make scan-shift` |
| no unknown control output after reset | none | none at both levels | `make reset-x` |
| inter-tile clock skew | 25 ps at every corner | SS 32.1 ps, TT 12.9 ps, FF 21.6 ps | `make check-clock-skew` |
| flat timing | 0 | func SS setup -3.9 ps, hold -39.4 ps (row 3 to the strip); FF hold -25.7 ps; neighbor paths met; shift met | `make flat-timing` |
| over-array nets | flops at both ends, far-end slew under 288 ps | 5 kinds of miss on 1,544 nets (202 too slow) | `make check-over-array` |

Closed since the runs before, each measured by sign-off:

- The tile: the scan enable's slew (R25, a fanout limit in the repair) and
  setup at SS through an ECO that now routes (R26).
- The top's port skew and clock-pin slew, with the tile's buffer list in
  the strip's trees (R24), and its IR drop (1.37%), with a column's tile
  clock drivers spread along the strip (R28).
- The top's `levels` check, on the tile's PASS.

Open, each with its record in `runs/closure-second-pass.rst`:

- Tile clock distribution (R22): cells against wire leave the tiles 32 ps
  apart at SS after the ECO. Widening the nets does not help, since the
  extraction takes every wire at the default width's resistance.
- Top hold: -6.7 ps at SS and -11.7 ps at FF after one ECO pass.
- Top slew on the over-array `rmap_bits` nets (R7): 154 pins at SS.
- Top routing (R23): the east tiles' tie nets short at those tiles' pins;
  an M5 obstruction there did not change the router's access.
- Top LVS: the router's M7 shorts of `rmap_bits[779]` and
  `test_mode_column_1_net` against the tiles' VSS via stacks stayed in the
  database (new in this build).
- Over-array nets and flat timing, see the record.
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
