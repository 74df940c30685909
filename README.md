# Hachioji-NPD

Hachioji-NPD is the neural predecoder partition of a surface-code decoder.
Every 1 us code cycle it takes one 1,024-bit syndrome round of a distance-31
patch, removes pairs of detection events that a small network (3x3x3 window,
6 hidden units, INT8 weights) judges to be local, and sends the remaining
events to the global matcher as 16-bit records. It is built in ASAP7 for a
943 ps clock as sixteen copies of one hardened tile (`npd_tile`) under a
control top (`npd_top`) with six SRAM macros.

![routed tile](runs/npd_tile_routed.png)

The routed tile of the release run (75.6 um square), M2 to M6, drawn from
its GDS.

The specification is `doc/plan.rst`, the ports, registers and protocols are
in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The RTL is frozen at commit 325a177. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

Release 1.0 is not made yet. Its release run, `make signoff` from a fresh
clone of commit 5c08a43 with `SIGNOFF_FLAGS=--record`, ran from 18:02 to
23:05 UTC on 2026-12-25 (5 h 2 min, 12 threads) and exited with status 2
(`doc/release-1.0.rst`). It is the run of record, and the figures below
are of it unless a row names another.

- The tile is signed off: SIGNOFF PASS with `--record`, 26 checks passed
  (setup +0.4 ps at SS, hold +5.6 ps at FF).
- The top is not signed off: SIGNOFF FAIL, 24 checks passed. Failed:
  `crossings`, on the 80 crossings of the `scan_in` ports into the tiles
  that the constraints of R42 made asynchronous to the check (R45; the
  configuration lists them since, and `--only crossings` on this build
  passes), and `ir`, VDD 2.07% against 2% at column 0's tile clock
  drivers (R46, fixed since, see below). Open as listed: `electrical`,
  the over-array slew (R7), and `goals`, the die area that the locked
  limit misstates.
- Routing, DRC, LVS, levels, setup and hold at every corner in both
  modes, the port skew and the clock-pin slew pass at the top.
- The project's checks: `reset-x` and `scan-shift` pass; `checks` fails
  on the inter-tile skew (R22) and the over-array nets (R7);
  `flat-timing` fails inside the row 0 tiles (R44) and from row 3 into
  the strip (cause not yet found; the build of ee0da38 ruled out R41).

A later build of commit ee0da38 (`runs/closure-clock-pin-build.rst`),
restarted from the release run's tile placement and top synthesis and run
without `--record`, measured three fixes:

- R46, the tile clock drivers of columns 0 and 3 placed beside the SRAMs:
  the top's `ir` check passes, VDD 0.98% and VSS 0.91%. The row is gone
  from `signoff/pending`.
- R44, one clock buffer at the tile's pin: the flat setup miss inside the
  row 0 tiles fell from -12.2 ps to -1.7 ps at SS, which is the tile's own
  miss in that build, and no tile register is among the ten worst flat
  holds at FF.
- R41, tile views without the output nets counted twice: the top's
  routed setup at SS rose from +10.2 ps to +36.4 ps, but the flat hold
  misses from row 3 into the strip stayed (-5.1 ps at FF), so R41 was not
  their cause.

In that build the tile's ECO was not applied (R47): the router stopped
four times on pins without an access point, and the tile missed setup at
SS by 1.3 ps. The ECO route now drops every wire and routes again after
a second such stop (de93dcc), which no build has measured yet.

There is no `v1.0` tag: a second release run, from a clean clone of a
commit that holds these fixes, is needed. The hand-off views in
`handoff/` are of the release run of 5c08a43; the top's manifest says
that it is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, release run |
| marker latency, worst cycles | at most 160 | 137 | bench `workload`, release run |
| bench on RTL and final netlists (gatesim) | all pass | pass at both levels | release run |
| mutants, coverage | as locked | pass at both levels | release run |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks | release run |
| tile setup and hold slack | 0 at every corner | SS setup +0.4 ps, FF hold +5.6 ps | release run |
| SLVT share | at most 28% | tile 17.8%, top 5.4% | `make check-vt`, release run |
| tile utilization | 58% at the start | 64.4% routed | `make check-utilization`, release run |
| tile slice bands | every scripted register in its band | 1,422 of 1,422 | `make check-slices`, release run |
| top sign-off | SIGNOFF PASS | FAIL, 24 checks passed; `crossings` (R45, since listed) and `ir` (R46) | release run |
| top setup slack, func | 0 at every corner | SS +10.1 ps, TT +148.0 ps, FF +226.8 ps | release run |
| top hold slack | 0 at every corner | SS +1.9 ps, TT +3.6 ps, FF +0.4 ps, func and shift | release run |
| top port skew and clock-pin slew | 5% of the period (47.15 ps), 60 ps at TT | port skew 39.6 ps at SS, 29.0 ps at TT, 23.0 ps at FF; clock-pin slew 33.7 ps at TT | release run |
| top slew | 320 ps | 146 pins over at SS (78 at TT, 68 at FF), worst 577.5 ps, over-array `rmap_bits` nets | release run |
| routing | clean | clean | release run |
| static IR drop | tile 1%, top 2% | tile 0.24%; top 2.07% on VDD (14.5 mV, fails), 1.30% on VSS; build of ee0da38: top 0.98% and 0.91% | release run; build of ee0da38 |
| levels | the tile's PASS under the top | pass | release run |
| LVS and DRC | clean | pass | release run |
| scan chains | at most 900 (tile) and 1,000 flops | tile 609, top 841; every chain shifts as traced; gated outputs hold 0 in func | `make scan-shift`, release run |
| no unknown control output after reset | none | none at both levels | `make reset-x`, release run |
| inter-tile clock skew | 25 ps at every corner | SS 37.8 ps, TT 14.4 ps, FF 31.4 ps; build of ee0da38: 30.0, 9.3 and 20.9 ps | `make check-clock-skew`, release run; build of ee0da38 |
| flat timing | 0 | func: SS setup -12.2 ps inside `u_tile_0_2`, hold -3.2 ps from row 3 into the strip; TT hold -1.4 ps (row 3); FF hold -4.8 ps inside `u_tile_0_2`, -3.1 ps (row 3); shift the same holds; neighbor crossings met (worst hold +5.4 ps at FF); build of ee0da38: SS setup -1.7 ps (the tile's own miss), hold from row 3 -1.2, -1.8 and -5.1 ps at SS, TT and FF | `make flat-timing`, release run; build of ee0da38 |
| over-array nets | flops at both ends, far-end slew under 288 ps | 5 kinds of miss on 1,544 nets (782 of 1,024 `rmap_bits` nets, worst 577.5 ps, longest 333.7 um) | `make check-over-array`, release run |
| closure figures | reported | all five reports written: no signal net in the M6 bands, window select +142.2 ps at SS, neighbor crossings met (worst hold +5.4 ps at FF), marker latency 137 cycles (129.2 ns of the 170 ns window), one round per 64 cycles, IR drop by rail VDD 2.29% and VSS 1.54% of 3% (`doc/closure.rst` still gives the whole build of fbefbf1) | `make closure`, release run's build |
| hand-off views | both levels | written for both; the top's are marked not signed off; top Liberty against flat: SS and FF pass (largest difference +1.2 ps) | `make handoff HANDOFF_ALLOW_UNSIGNED=1`, `make check-top-liberty`, release run's build |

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

Closed by the release run: the flat setup miss at SS from the `scan_in`
ports (R42, -73.9 ps in the whole build of fbefbf1), whose setup the func
constraints no longer check, as the scan chain tracer proves that no
register samples them in func.

Open:

- Top IR drop on VDD (R46): 2.07% in the release run, at column 0's tile
  clock drivers and their 27 delay cells, packed between the two syndrome
  SRAMs. The drivers now stand beside the SRAMs, and the build of ee0da38
  passes at 0.98%; a whole run has yet to confirm it.
- Top slew on the over-array `rmap_bits` nets (R7): 146 pins over at SS,
  worst 577.5 ps, after three attempts (see `doc/design_review.rst`).
- Flat timing inside the row 0 tiles (R44): setup -12.2 ps at SS and hold
  -4.8 ps at FF in `u_tile_0_2` in the release run, since the tile's clock
  pin drove two tree roots and flat timing credited no reconvergence on
  the over-array net into the tile. One buffer at the pin now feeds both,
  and the build of ee0da38 shows only the tile's own -1.3 ps (R47) there;
  a whole run has yet to confirm it.
- Tile ECO route (R47): the router's ECO pass stopped four times on pins
  without an access point in the build of ee0da38, so the tile kept its
  routed database and missed setup at SS by 1.3 ps. The fallback that
  routes every net again from the guides is not yet measured.
- Flat timing from row 3 into the strip: hold -3.2 ps at SS, -1.4 ps at
  TT and -3.1 ps at FF in the release run, and -1.2, -1.8 and -5.1 ps in
  the build of ee0da38, which the top's sign-off on the tiles' views
  meets. The double-counted output nets of the tile's views (R41) were
  not the cause: the build of ee0da38 has views without them. The cause
  is not yet found.
- Tile clock distribution (R22): the tiles' clock pins are 37.8 ps apart
  at SS, 14.4 ps at TT and 31.4 ps at FF (`make check-clock-skew`, limit
  25 ps; 30.0, 9.3 and 20.9 ps in the build of ee0da38). Two trials of
  equal wire by construction are recorded. Drivers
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
- Release: the release run failed on R45 and R46 (`doc/release-1.0.rst`);
  a second one is needed, and the `v1.0` tag waits for it.
- The project's own misses stand in `signoff/pending` under keys without
  a colon: `check-clock-skew`, `check-over-array` and `flat-timing`.
- The second round of the top's second ECO (R40) had nothing to repair in
  the whole build of fbefbf1, the release run or the build of ee0da38, so
  it has not yet been seen to work on a build.
- The surviving mutants that no port-level test can reach are listed, each
  with its reason, in `tb/README.rst`.

Routed outline for the limits: the tile is 75.6 x 75.6 um (5,715.36 um2),
and the top 352.8 x 444.912 um (156,964.95 um2), over the locked goal of
156,961 um2, which takes the height as 444.9 um (listed in `signoff/pending`).

![routed top by net class](runs/npd_top_nets.png)

The routed top of the release run, by net class (`flow/net_image.py`): tiles, SRAMs and the strip as boxes, the tile clock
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
| `handoff/` | hand-off text views of both levels with their manifests, from the release run (`make handoff-commit-views`) |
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
