# Hachioji-NPD

Hachioji-NPD is the neural predecoder partition of a surface-code decoder.
Every 1 us code cycle it takes one 1,024-bit syndrome round of a distance-31
patch, removes pairs of detection events that a small network (3x3x3 window,
6 hidden units, INT8 weights) judges to be local, and sends the remaining
events to the global matcher as 16-bit records. It is built in ASAP7 for a
943 ps clock as sixteen copies of one hardened tile (`npd_tile`) under a
control top (`npd_top`) with six SRAM macros.

![routed tile](runs/npd_tile_routed.png)

The routed tile of the release run of d493912 (75.6 um square), M2 to M6, drawn from
its GDS.

The specification is `doc/plan.rst`, the ports, registers and protocols are
in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The RTL is frozen at commit 325a177. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

Release 1.0 is not made yet. The sign-off figures below are of the
second release run, `make signoff` from a fresh clone of commit d493912
with `SIGNOFF_FLAGS=--record` (4 h 45 min on 12 threads, exit status 2,
`doc/release-1.0.rst`), unless a row names another run. That run built
the top with channels of 10.08 um between the tiles, over the 10 um that
the specification allows. The outline now has 9.984 um channels (R52).

- The tile is signed off: SIGNOFF PASS with `--record`, 26 checks passed
  (setup +0.4 ps at SS, hold +1.1 ps at FF), in the run of d493912 and
  again in the release run of f34e07c. The tile does not change with the
  top's outline.
- The top is not signed off on either outline. On the 10.08 um channels
  (d493912): SIGNOFF FAIL, 24 checks passed. Failed, and listed in
  `signoff/pending` since: `slack`, hold -1.4 ps at FF on one over-array
  net (R49); and `clocks`, 66.1 ps of clock transition at TT at
  `u_res_queue/res_marker` (R51). Open as listed: `electrical`, the
  over-array slew (R7), and `goals`, the die area of that outline.
- On the 9.984 um channels, the release run of f34e07c
  (`runs/top-channel-width.rst`) built the top through the second ECO
  with 16 router violations left, all on the tie nets of the edges
  between tile columns 1 and 2 (R53). With the fix of 5ce9cfd, M5 and M7
  obstructions inside every tied tile edge before pin access, the run of
  5ce9cfd from global route had no router violation after the detailed
  route or the first ECO, but the second ECO's route did not converge
  (R54): 123 of its violations lie among the compactor's capture flops,
  where its hold buffers crowd, and 27 against the obstructions between
  the power via pads that it added. Those obstructions are now made in
  the global-route stage, and its FF hold margin is 5 ps. The run of
  6f3d4a6 from global route reached the second ECO's route with no
  router violation before it (setup +8.8 ps at SS after the first ECO).
  Its second ECO's route left 672 violations after the first pass and
  140 after the second (197 in the run of 5ce9cfd), and was still
  running when these figures were written. The new outline has no top
  sign-off and no project checks yet.
- Routing, DRC, LVS, levels, setup at every corner and the port skew
  pass at the top of d493912.
- The project's checks on d493912: `reset-x` and `scan-shift` pass;
  `checks` fails on the inter-tile skew (R22) and the over-array nets
  (R7); `flat-timing` fails on the hold from row 3 into the strip (R48,
  fixed after the run in 8b03f17 and measured on a trial) and on a port
  path that it times against the wrong reference (R50).

There is no `v1.0` tag. The hand-off views in `handoff/` are of the run
of d493912, with the 10.08 um channels; the top's manifest says that it is
not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, release run |
| marker latency, worst cycles, for round t+1's last beat at least 41 cycles after round t's, and the rounds before it at least 64 cycles apart | at most 160 | 137 at one round per 1,060 cycles; 160 at 41 cycles apart | bench `workload`, release run; `runs/marker-latency-spacing.rst` |
| bench on RTL and final netlists (gatesim) | all pass | pass at both levels | release run |
| mutants, coverage | as locked | pass at both levels | release run |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks | release run |
| tile setup and hold slack | 0 at every corner | SS setup +0.4 ps, FF hold +1.1 ps | release run |
| SLVT share | at most 28% | tile 17.8%, top 5.1% | `make check-vt`, release run |
| tile utilization | 58% at the start | 64.4% routed | `make check-utilization`, release run |
| tile slice bands | every scripted register in its band | 1,422 of 1,422 | `make check-slices`, release run |
| channels between tiles | at most 10 um | 9.984 um (24 of 24) | `make check-floorplan`, CI of e0f7819 |
| top die area | at most 156,961 um2 | 156,582 um2 on the new outline, not yet measured by sign-off (156,964.95 um2 in the release run) | floorplan of f34e07c |
| top sign-off | SIGNOFF PASS | FAIL, 24 checks passed; `slack` (R49) and `clocks` (R51), both listed since | release run |
| top setup slack, func | 0 at every corner | SS +1.7 ps, TT +141.8 ps, FF +217.7 ps | release run |
| top hold slack | 0 at every corner | SS +1.5 ps, TT +0.6 ps, FF -1.4 ps (one endpoint), func and shift | release run |
| top port skew and clock-pin slew | 5% of the period (47.15 ps), 60 ps at TT | port skew 40.7 ps at SS, 32.8 ps at TT, 27.8 ps at FF; clock-pin slew 66.1 ps at TT (one pin, fails); tile 57.3 ps | release run |
| top slew | 320 ps | 125 pins over at SS (64 at TT, 60 at FF), worst 553.8 ps, over-array `rmap_bits` nets | release run |
| routing | clean | clean | release run |
| static IR drop | tile 1%, top 2% | tile 0.21% on VDD, 0.24% on VSS; top 0.96% on VDD (6.7 mV), 0.92% on VSS | release run |
| levels | the tile's PASS under the top | pass | release run |
| LVS and DRC | clean | pass | release run |
| scan chains | at most 900 (tile) and 1,000 flops | tile 609, top 841; every chain shifts as traced; gated outputs hold 0 in func | `make scan-shift`, release run |
| no unknown control output after reset | none | none at both levels | `make reset-x`, release run |
| inter-tile clock skew | 25 ps at every corner | SS 34.9 ps, TT 19.9 ps, FF 31.8 ps | `make check-clock-skew`, release run |
| flat timing | 0 | func: SS setup -12.6 ps from `syn_data[115]` against a tile register as port reference (R50); hold from row 3 into the strip +1.1, -0.4 and -5.0 ps at SS, TT and FF (R48); shift the same holds; no miss inside a tile; neighbor crossings met (worst hold +10.1 ps at FF); trial of the R48 fix on the build of ee0da38: row 3 hold -5.1 to +4.0 ps at FF | `make flat-timing`, release run; `runs/top-hold-release-trial.rst` |
| over-array nets | flops at both ends, far-end slew under 288 ps | 5 kinds of miss on 1,544 nets (801 of 1,024 `rmap_bits` nets, worst 553.8 ps; longest net 325.6 um) | `make check-over-array`, release run |
| closure figures | reported | all five reports written: no signal net in the M6 bands, window select +149.8 ps at SS, neighbor crossings met (worst hold +10.1 ps at FF), marker latency 137 cycles (129.2 ns of the 170 ns window), one round per 64 cycles, IR drop by rail VDD 1.18% and VSS 1.15% of 3% | `make closure`, release run's build |
| hand-off views | both levels | written for both; the top's are marked not signed off; top Liberty against flat: SS and FF pass (largest difference -6.6 ps at SS, within 3%) | `make handoff HANDOFF_ALLOW_UNSIGNED=1`, `make check-top-liberty`, release run's build |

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

Closed by the first release run (5c08a43): the flat setup miss at SS from
the `scan_in` ports (R42, -73.9 ps in the whole build of fbefbf1), whose
setup the func constraints no longer check, as the scan chain tracer
proves that no register samples them in func.

Closed by the second release run (d493912): the `scan_in` crossings
(R45), the top's static drop on VDD (R46, 2.07% to 0.96%) and the flat
misses inside the row 0 tiles (R44, -12.2 ps of setup at SS to none).

Open:

- Top on the 9.984 um channels (R52, R54): the floorplan check passes on
  the new placement, and the tie-net shorts of the release run of
  f34e07c (R53) are gone from the detailed route and the first ECO. The
  second ECO's route has not converged (`runs/top-channel-width.rst`).
  Its hold buffers crowd the block of compactor capture flops, which the
  strip script packs at the strip's north edge under the tile pins and
  where the global route reports its only congested cells, and each
  route with those buffers that reached its third pass stopped there on
  DRT-1231 at a scan-enable pin. The top's
  sign-off, the project checks and the hand-off views on the new outline
  wait for that route and a whole run.
- Top hold at FF (R49): -1.4 ps from `u_tile_1_3/rmap_bits[61]` into its
  capture flop. The second ECO releases such a net for its hold repair,
  and the repair then times it on a global-route estimate (31.6 fF and
  30.1 ps of wire) where the extraction has 18.9 fF and 18.3 ps, so it
  reads the path as met. No fix yet.
- Clock-pin transition at TT (R51): 66.1 ps at `u_res_queue/res_marker`,
  which the tree builder hung on a leaf 63 um away among the `res_data`
  port registers at the east edge. The tile's worst pin (57.3 ps) has a
  leaf of the same form. No fix yet.
- Flat timing from row 3 into the strip (R48): hold -5.0 ps at FF. The
  second ECO passed its hold margin in seconds to a session in ps, so it
  released only the over-array nets below 0. Fixed in 8b03f17; on a copy
  of the build of ee0da38 the flat hold went from -5.1 ps to +4.0 ps at
  FF. A whole run has yet to confirm it.
- Flat timing of the top's ports (R50): the script picks each port
  budget's reference register from every register of the flat netlist,
  the tiles' included, and so missed setup by 12.6 ps at SS on a port
  path that sign-off meets. No fix yet.
- Top slew on the over-array `rmap_bits` nets (R7): 125 pins over at SS,
  worst 553.8 ps, after three attempts (see `doc/design_review.rst`).
- Tile clock distribution (R22): the tiles' clock pins are 34.9 ps apart
  at SS, 19.9 ps at TT and 31.8 ps at FF (`make check-clock-skew`, limit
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
- Tile ECO route (R47): the fallback that routes every net again after a
  second stop on a pin without an access point has not run on a build;
  the release run's tile needed no ECO.
- The second round of the top's second ECO (R40) has not yet been seen to
  repair anything on a build.
- Release: the `v1.0` tag waits for a release run whose only misses are
  listed ones.
- The project's own misses stand in `signoff/pending` under keys without
  a colon: `check-clock-skew`, `check-over-array` and `flat-timing`.
- The surviving mutants that no port-level test can reach are listed, each
  with its reason, in `tb/README.rst`.

Outline for the limits: the tile is 75.6 x 75.6 um (5,715.36 um2), and
the top 352.32 x 444.432 um (156,582 um2, goal at most 156,961 um2), with
channels of 9.984 um between the tiles. Sign-off has not yet measured the
top's new outline.

![routed top by net class](runs/npd_top_nets.png)

The routed top of the release run of d493912 (10.08 um channels), by net class (`flow/net_image.py`): tiles, SRAMs and the strip as boxes, the tile clock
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
