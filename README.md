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
of commit 02e9a2e (`runs/closure-second-pass.rst`), and the whole build
below gave it the same PASS and the same slack.

The top is not signed off. Its run of record is a whole build of commit
fbefbf1 carried on with the port skew ECO of commit 6444233
(`runs/closure-leaf-build.rst`): the tile as built at 88f10a4, whose flow
has not changed since but for its timing views, which were rebuilt; the
top from synthesis; `make signoff` at 12 threads, 3 h 7 min for the top
and sign-off, exit status 2; then, in the same clone, `make gds-top` for
the new ECO stage and its finish. It is not a clean-clone run. The top's
sign-off of the ECO's database with `--record` and the misses listed in
`signoff/pending` is SIGNOFF OPEN with 27 checks passed:

- Open: `electrical`, over-array slew (R7, three attempts); `goals`, the
  die area that the locked limit misstates.
- Closed by this build: hold at every corner (SS +3.9 ps), the clock-pin
  transition at TT (35.5 ps, R39), the port skew (33.0 ps at SS after the
  ECO of R43; 47.8 ps before it), the `scan_out` crossings and ports
  (R38), and the first ECO's router violations (42 against 359, R37).
- Routing, DRC, LVS, IR, levels and the rest pass.

The figures below are of this run unless a row names another. The
whole build of 88f10a4 (`runs/closure-clean-build.rst`) was the run of
record before it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, `signoff run` |
| marker latency, worst cycles | at most 160 | 137 | bench `workload`, `signoff run` |
| bench on RTL and final netlists (gatesim) | all pass | pass at both levels | `signoff run` |
| mutants, coverage | as locked | pass at both levels | `signoff run` |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | tile sign-off, whole build of fbefbf1 |
| tile setup and hold slack | 0 at every corner | SS setup +4.7 ps, FF hold +4.9 ps | tile sign-off |
| SLVT share | at most 28% | tile 17.8%, top 5.5% | `make check-vt`, whole build of fbefbf1 |
| tile utilization | 58% at the start | 64.5% routed | `make check-utilization` |
| tile slice bands | every scripted register in its band | 1,422 of 1,422 | `make check-slices` |
| top setup slack, func | 0 at every corner | SS +18.0 ps, TT +163.2 ps, FF +240.3 ps | top sign-off, whole build of fbefbf1 |
| top hold slack | 0 at every corner | SS +3.9 ps, TT +4.9 ps, FF +0.1 ps, func and shift | top sign-off, whole build of fbefbf1 |
| top port skew and clock-pin slew | 5% of the period (47.15 ps), 60 ps at TT | port skew 33.0 ps at SS, 27.2 ps at TT, 24.5 ps at FF; clock-pin slew 35.5 ps at TT | top sign-off, whole build of fbefbf1 |
| top slew | 320 ps | 133 pins over at SS (83 at TT, 73 at FF), worst 557 ps, over-array `rmap_bits` nets | top sign-off, whole build of fbefbf1 |
| routing | clean | clean | top sign-off, whole build of fbefbf1 |
| static IR drop | tile 1%, top 2% | top 1.47% on VDD (10.3 mV), 1.03% on VSS | sign-off `ir`, whole build of fbefbf1 |
| levels | the tile's PASS under the top | pass | top sign-off |
| LVS and DRC | clean | pass | top sign-off, whole build of fbefbf1 |
| scan chains | at most 900 (tile) and 1,000 flops | every chain shifts as traced; gated outputs hold 0 in func | `make scan-shift`, whole build of fbefbf1 |
| no unknown control output after reset | none | none at both levels | `make reset-x`, whole build of fbefbf1 |
| inter-tile clock skew | 25 ps at every corner | SS 36.1 ps, TT 10.0 ps, FF 23.0 ps | `make check-clock-skew`, whole build of fbefbf1 |
| flat timing | 0 | func: SS setup -73.9 ps from `scan_in[5]` to a scan input of `u_tile_0_1`, -6.8 ps inside the row 0 tiles; hold -0.0 ps at TT (`rmap_bits` into the strip), -5.3 ps at FF (scan inputs inside the row 0 tiles); neighbor crossings met at every corner (worst hold +18.5 ps at FF); shift met | `make flat-timing`, whole build of fbefbf1 |
| over-array nets | flops at both ends, far-end slew under 288 ps | 5 kinds of miss on 1,544 nets (775 of 1,024 `rmap_bits` nets, worst 557.0 ps; a 348.9 um scan net at 837.5 ps) | `make check-over-array`, whole build of fbefbf1 |
| closure figures | reported | all five reports written (`doc/closure.rst`) | `make closure`, whole build of fbefbf1 before its port skew ECO |
| hand-off views | both levels | written for both; the top's are marked not signed off; top Liberty against flat: SS and FF pass (largest difference +5.4 ps), with the output pin fix of R41 | `make handoff HANDOFF_ALLOW_UNSIGNED=1`, `make check-top-liberty`, whole build of fbefbf1 before its port skew ECO |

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

Closed by the whole build of 88f10a4 (`runs/closure-clean-build.rst`):
the top's routing (the third pass's 3 markers; the 0.96 um gap between the
stacked queue SRAMs, R31, and the tile clock nets at minimum width, R35)
and its port skew (R34).

Closed by the whole build of fbefbf1 and its port skew ECO
(`runs/closure-leaf-build.rst`): the `scan_out` crossings and ports
(R38), the top's hold at SS (-5.4 ps in the build of 88f10a4; the second
ECO's second round, R40, had nothing to repair in this build, so the gain
is not its own), the clock-pin transition at TT (R39), the port skew that
R39 pushed over (R43), and the first ECO's router violations on the root
nets' rule (R37).

Open:

- Top slew on the over-array `rmap_bits` nets (R7): 133 pins over at SS,
  worst 557 ps, after three attempts (see `doc/design_review.rst`).
- The tile's timing views that the top's flow reads give each output pin
  the capacitance of the net inside the tile, which the view's tables
  already carry (R41), so the top counts that net twice on every tile
  output (2.64 fF on `rmap_bits[6]` at SS). The hand-off views are
  written without it; the flow's views wait for a build that measures
  the change.
- Tile clock distribution (R22): the tiles' clock pins are 36.1 ps apart
  at SS, 10.0 ps at TT and 23.0 ps at FF (`make check-clock-skew`, limit
  25 ps). Two trials of equal wire by construction are recorded. Drivers
  on the strip's south edge (`runs/tile-clock-equal-wire-trial.rst`) put
  the 16 clock pins within 6.4 ps at the tree, but the router took the
  nets of rows 2 and 3 onto M2 to M4, since it keeps clock nets that drive
  a register clock pin out of the clock layer range (R36). Guides that the
  flow writes itself (`runs/tile-clock-detour-trial.rst`) kept rows 1 to
  3 on M6 detours of row 0's length; routed on the fifth pass with no
  delay cell, the pins spread over 55.1 ps at SS and 52.6 ps at FF, the
  same tiles early and late at both corners, since nets of equal length
  carry 62 to 117 ps of wire. That spread calls for a balance with wire
  in place of delay cells; the flow does not have it yet.
- Flat timing: setup -73.9 ps at SS from the port `scan_in[5]` over a
  348.9 um net into a scan input of `u_tile_0_1`, which the func
  constraints time although `scan_en` is 0 there (R42); 6.8 ps of setup at SS
  and 5.3 ps of hold at FF inside the row 0 tiles, whose clock pin sees
  the slow edge of about 270 um of M7 (the tile is not signed off with
  that edge); -0.0 ps of hold at TT from row 3 into the strip.
- Release: no release run yet. The run of record is not a clean-clone
  run: its tile was copied from the build of 88f10a4, its top's placement
  was made before commit fbefbf1 (whose changes do not touch it), and its
  last stage was added after the rest had run. Every flow file that it
  ran is that of commit 6444233, at 12 threads, so a clean-clone `make
  signoff` of the same flow should give the same figures and the misses
  listed above; that is the release run, not yet made. There is no
  `v1.0` tag, and the hand-off views are not committed, since the top is
  not signed off.
- The surviving mutants that no port-level test can reach are listed, each
  with its reason, in `tb/README.rst`.

Routed outline for the limits: the tile is 75.6 x 75.6 um (5,715.36 um2),
and the top 352.8 x 444.912 um (156,964.95 um2), over the locked goal of
156,961 um2, which takes the height as 444.9 um (listed in `signoff/pending`).

![routed top by net class](runs/npd_top_nets.png)

The routed top of the whole build of fbefbf1, before its port skew ECO
(one cell more), by net class
(`flow/net_image.py`): tiles, SRAMs and the strip as boxes, the tile clock
nets in red and the M7 of every other net in blue.
`runs/npd_top_routed.png` is the same build drawn from its GDS.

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
| the same with `-top` | the top's stages (`cts-top`, `grt-top`, `route-top` for the tree and routing, `eco-top`, `fix-top` for the second ECO and its second round on the first round's extraction, and `skew-top` for the port skew ECO, from which the top is finished) |
| `make checks`, `reset-x`, `scan-shift`, `flat-timing` | the project's own checks, described in `scripts/README.rst` and `tb/README.rst`; each has a `-bad` target that must fail |
| `make handoff`, `check-top-liberty` | the hand-off views of both levels with their manifest (`mk/handoff.mk`), and the check of the top's Liberty against the flat top at SS and FF |
| `make closure` | the figures of `doc/closure.rst` (weight nets and the M6 bands, window select, neighbor crossings, latency, limits by level) |
| `python3 model/test_model.py` | the model's self-test |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |

`FINAL_FROM=8_route.odb` finishes a level from its detailed route instead of
the ECO. `build/` is a work folder and is never committed. You can make it a
link to a larger disk.
