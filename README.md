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
detailed route, the ECO of commit fe611c4 and the second ECO of commit
6e47ac5 (`runs/closure-third-pass.rst`), is SIGNOFF OPEN with 26 checks
passed: timing, clocks, IR, LVS and DRC pass; slew on the over-array
nets, 3 routing markers and the die-area goal that the locked limit
misstates are open, each in `signoff/pending` with its figure and cause.
The figures below are of that run and of the project's checks on its
database, measured at commits 248c77b to 657ade5.

Flat timing of the third pass found a hold miss that its sign-off could
not see: the tile's timing views carried the tile's derates, and row 3's
`rmap_bits` paths into the strip miss hold by 32.1 ps at SS (R32). The
views are now written without derates. A fourth build of the top from
its floorplan on the corrected views, with a gap between the stacked
queue SRAMs (R31), is a trial and not a run of record
(`runs/closure-fourth-pass.rst`): flat timing there misses the row 3 paths
by 4.9 ps at SS, no routing marker is left at the SRAM pins, but a subset
of sign-off fails hold at SS by 6.1 ps on one endpoint, the port skew
(48.6 ps) and the clock-pin slew at TT (78.5 ps), and finds 7 M7 spacings
beside the wide tile clock nets. Its whole sign-off was not run. A fifth
build from the clock tree on, with the clock nets routed on M4 to M7 (R34),
the tile clock nets at minimum width with double spacing (R35) and a 10 ps
hold margin at every corner in the second ECO, had reached the second
ECO's detailed route when these figures were written
(`runs/closure-fifth-pass.rst`); no sign-off check has been run on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, `signoff run` |
| marker latency, worst cycles | at most 160 | 137 | bench `workload`, `signoff run` |
| bench on RTL and final netlists (gatesim) | all pass | pass at both levels | `signoff run` |
| mutants, coverage | as locked | pass at both levels | `signoff run` |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile sign-off |
| tile setup and hold slack | 0 at every corner | SS setup +4.7 ps, FF hold +4.9 ps | tile sign-off |
| SLVT share | at most 28% | tile 17.8%, top 5.1% | `make check-vt`, third pass |
| tile utilization | 58% at the start | 64.5% routed | `make check-utilization` |
| tile slice bands | every scripted register in its band | 1,422 of 1,422 | `make check-slices` |
| top setup slack, func | 0 at every corner | SS +34.3 ps, TT +167.8 ps, FF +223.2 ps | top sign-off, third pass |
| top hold slack | 0 at every corner | SS +1.9 ps, TT +3.1 ps, FF +0.7 ps, func and shift | top sign-off, third pass, on tile views with the tile's derates (R32) |
| top port skew and clock-pin slew | 5% of the period, 60 ps at TT | 42.3 ps at SS, 48.3 ps (pass) | top sign-off, third pass |
| top slew | 320 ps | 157 pins over at SS, worst 571 ps, over-array `rmap_bits` nets | top sign-off, third pass |
| routing | clean | 3 markers: 2 M4 spacings at stacked queue SRAM pins (R31), 1 M6 spacing of a tile clock net | top sign-off, third pass |
| static IR drop | tile 1%, top 2% | top 1.36% (9.5 mV, worst rail) | sign-off `ir`, third pass |
| levels | the tile's PASS under the top | pass | top sign-off |
| LVS and DRC | clean | pass | top sign-off, third pass |
| scan chains | at most 900 (tile) and 1,000 flops | every chain shifts as traced; gated outputs hold 0 in func | `make scan-shift`, third pass |
| no unknown control output after reset | none | none at both levels | `make reset-x`, third pass |
| inter-tile clock skew | 25 ps at every corner | SS 32.1 ps, TT 12.9 ps, FF 21.3 ps | `make check-clock-skew`, third pass |
| flat timing | 0 | func SS setup -3.9 ps (inside the row 0 tiles), hold -32.1 ps at SS, -22.4 ps at TT, -20.1 ps at FF (row 3 to the strip); neighbor crossings met at every corner (worst setup +555.4 ps at SS, hold +24.7 ps at FF); shift met | `make flat-timing`, third pass |
| over-array nets | flops at both ends, far-end slew under 288 ps | 5 kinds of miss on 1,544 nets (204 too slow) | `make check-over-array`, third pass |
| closure figures | reported | all five reports written (`doc/closure.rst`) | `make closure`, third pass |
| hand-off views | both levels | written for both; the top's are marked not signed off; top Liberty against flat: FF pass, SS one arc 0.3 ps over the tolerance | `make handoff HANDOFF_ALLOW_UNSIGNED=1`, `make check-top-liberty`, third pass |

Closed since the runs before, each measured by sign-off:

- The tile: the scan enable's slew (R25, a fanout limit in the repair) and
  setup at SS through an ECO that now routes (R26).
- The top's port skew and clock-pin slew, with the tile's buffer list in
  the strip's trees (R24), and its IR drop (1.37%), with a column's tile
  clock drivers spread along the strip (R28).
- The top's `levels` check, on the tile's PASS.

Closed by the second ECO of the top (R23, R29, R30), measured by sign-off
in `runs/closure-third-pass.rst`: hold at every corner in both modes, the
east tiles' tie shorts, and the M7 shorts against the power via pads with
the LVS short and DRC markers they caused.

Open:

- Top slew on the over-array `rmap_bits` nets (R7): 157 pins at SS.
- Top routing: 2 M4 spacings at the stacked queue SRAMs' `rd_out[0]`
  pins (R31; the floorplan now has a 0.96 um gap, and the fourth pass has
  no marker there) and 1 M6 spacing of `tile_clock_west_net` that the
  router's own check does not report. On the fourth pass, 7 M7 spacings
  beside the wide tile clock nets take their place; the fifth pass routes
  those nets at minimum width (R35), not yet measured by sign-off.
- The fourth pass's port skew and clock-pin slew misses (R34): traced to a
  strip clock net routed on M2 and M3 round the syndrome SRAMs; the fifth
  pass routes clock nets on M4 to M7, not yet measured by sign-off.
- Tile clock distribution (R22): the tiles' clock pins are 32.1 ps apart
  at SS on the third pass (`make check-clock-skew`, limit 25 ps; 12.9 ps
  at TT, 21.3 ps at FF), and 29.8 ps at FF on the fourth.
- Flat timing: the row 3 hold miss (R32) in the run of record, and 3.9 ps
  of setup inside the row 0 tiles, whose clock pin sees the slow edge of
  about 270 um of M7.
- The top's Liberty view at SS: one arc (`cfg_ack` from `cfg_clk`) 8.2 ps
  slower than flat timing, against a tolerance of 7.9 ps.
- Release: `make signoff` from a clean clone was not run, so there is no
  release run and no `v1.0` tag. `make handoff` (with
  `HANDOFF_ALLOW_UNSIGNED=1` for the top) and `make closure` ran on the
  third pass; the views are not committed, since the top is not signed off.
- The surviving mutants that no port-level test can reach are listed, each
  with its reason, in `tb/README.rst`.

Routed outline for the limits: the tile is 75.6 x 75.6 um (5,715.36 um2),
and the top 352.8 x 444.912 um (156,964.95 um2), over the locked goal of
156,961 um2, which takes the height as 444.9 um (listed in `signoff/pending`).

![routed top by net class](runs/npd_top_nets.png)

The routed top of the third pass by net class (`flow/net_image.py`): tiles,
SRAMs and the strip as boxes, the tile clock nets in red and the M7 of
every other net in blue. `runs/npd_top_routed.png` is the second pass
drawn from its GDS.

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

It builds the tile to GDS and its views, then the top to GDS on those
views while the tile's `signoff run` goes on beside it, then runs `signoff
run` on the top and the project's own checks (`make checks flat-timing
reset-x scan-shift`). It fails if any of them fails. The six flat timing
sessions run at once and need about 32 GB between them. Other targets:

| Target | Result |
|---|---|
| `make place` | both levels through placement (`build/npd_tile/5_place.odb`, `build/npd_top/5_place.odb`) |
| `make synth-tile`, `floorplan-tile`, `pdn-tile`, `scan-tile`, `place-tile` | one tile stage, restarting from the saved database of the one before |
| `make cts-tile`, `grt-tile`, `route-tile`, `eco-tile`, `finish-tile`, `gds-tile` | the tile's clock tree, global route, detailed route, timing ECO, fill with final netlist, DEF, SPEF and SDC, and GDS |
| `make TILE_VIEW_DB=final.odb views-tile` | the tile's hand-off abstract and Liberty views (`build/npd_tile/views/`) |
| the same with `-top` | the top's stages (`cts-top`, `grt-top`, `route-top` for the tree and routing, `eco-top`, and `fix-top` for the second ECO, from which the top is finished) |
| `make checks`, `reset-x`, `scan-shift`, `flat-timing` | the project's own checks, described in `scripts/README.rst` and `tb/README.rst`; each has a `-bad` target that must fail |
| `make handoff`, `check-top-liberty` | the hand-off views of both levels with their manifest (`mk/handoff.mk`), and the check of the top's Liberty against the flat top at SS and FF |
| `make closure` | the figures of `doc/closure.rst` (weight nets and the M6 bands, window select, neighbor crossings, latency, limits by level) |
| `python3 model/test_model.py` | the model's self-test |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |

`FINAL_FROM=8_route.odb` finishes a level from its detailed route instead of
the ECO. `build/` is a work folder and is never committed. You can make it a
link to a larger disk.
