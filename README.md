# Hachioji-NPD

Hachioji-NPD is the neural predecoder partition of a surface-code decoder.
Every 1 us code cycle it takes one 1,024-bit syndrome round of a distance-31
patch, removes pairs of detection events that a small network (3x3x3 window,
6 hidden units, INT8 weights) judges to be local, and sends the remaining
events to the global matcher as 16-bit records. It is built in ASAP7 for a
943 ps clock as sixteen copies of one hardened tile (`npd_tile`) under a
control top (`npd_top`) with six SRAM macros.

![routed tile](runs/npd_tile_routed.png)

The routed tile of the release run of 6f3d4a6 (75.6 um square), M2 to M6,
drawn from its GDS.

The specification is `doc/plan.rst`, the ports, registers and protocols are
in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The RTL is frozen at commit 325a177. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

Release 1.0 is not made yet. The sign-off figures below are of the
release run of commit 6f3d4a6, `make signoff` with `SIGNOFF_FLAGS=--record`
on 12 threads (exit status 2, `doc/release-1.0.rst`), unless a row names
another run. Its top has channels of 9.984 um between the tiles. Its
stages up to the tree are of the release run of f34e07c in the same clone,
whose inputs to them are the same, and the top was rebuilt from the
global route on (`runs/top-channel-width.rst`).

- The tile is signed off: SIGNOFF PASS with `--record`, 26 checks passed
  (setup +0.4 ps at SS, hold +1.1 ps at FF), in the release runs of
  d493912, f34e07c and 6f3d4a6.
- The top is not signed off. Its sign-off gave SIGNOFF FAIL with 24
  checks passed, where `slack`, `clocks` and `goals` failed only because
  three pending rows no longer had a miss under them: hold at FF is met
  (+5.0 ps, R49), the clock-pin transition at TT is 35.8 ps (R51), and the
  die area is 156,582 um2 (R52). Those rows are taken out of
  `signoff/pending`. The same build's sign-off, run again from a clone of
  af5cc25 with that list and this run's `runs/signoff.csv`, gives SIGNOFF
  OPEN with 28 checks passed. The one open check is `electrical`, the
  slew on the over-array nets (R7).
- Routing (no router violation after the second ECO, R53 and R54), DRC,
  LVS, levels, setup and hold at every corner in both modes, port skew,
  IR drop and the die area pass at the top.
- The project's checks: `reset-x` and `scan-shift` pass; `checks` fails on
  the inter-tile skew (R22) and the over-array nets (R7); `flat-timing`
  fails on the hold from row 3 into the strip at FF (-0.5 ps, R48) and on
  a port path that it times against the wrong reference (R50).

There is no `v1.0` tag. The hand-off views in `handoff/` are of the
release run of 6f3d4a6; the top's manifest says that it is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, mean cycles between end markers | at most 64 | 64 | bench `workload`, release run |
| marker latency, worst cycles, for round t+1's last beat at least 41 cycles after round t's, and the rounds before it at least 64 cycles apart | at most 160 | 137 at one round per 1,060 cycles; 160 at 41 cycles apart | bench `workload`, release run; `runs/marker-latency-spacing.rst` |
| bench on RTL and final netlists (gatesim) | all pass | pass at both levels | release run |
| mutants, coverage | as locked | pass at both levels | release run |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks | release run |
| tile setup and hold slack | 0 at every corner | SS setup +0.4 ps, FF hold +1.1 ps | release run |
| SLVT share | at most 28% | tile 17.8%, top 5.4% | `make check-vt`, release run |
| tile utilization | 58% at the start | 64.4% routed | `make check-utilization`, release run |
| tile slice bands | every scripted register in its band | 1,422 of 1,422 | `make check-slices`, release run |
| channels between tiles | at most 10 um | 9.984 um (24 of 24) | `make check-floorplan`, CI of e0f7819 |
| top die area | at most 156,961 um2 | 156,582 um2 | sign-off `goals`, release run |
| top sign-off | SIGNOFF PASS | OPEN, 28 checks passed; open: `electrical` (R7). The release run itself gave FAIL with 24 passed, on three pending rows with no miss left under them, taken out since | release run; sign-off run again on its build at af5cc25 |
| top setup slack, func | 0 at every corner | SS +4.4 ps, TT +142.4 ps, FF +219.3 ps | release run |
| top hold slack | 0 at every corner | SS +11.9 ps, TT +10.9 ps, FF +5.0 ps, func and shift | release run |
| top port skew and clock-pin slew | 5% of the period (47.15 ps), 60 ps at TT | port skew 40.3 ps at SS, 32.7 ps at TT, 30.2 ps at FF; clock-pin slew 35.8 ps at TT; tile 57.3 ps | release run |
| top slew | 320 ps | 162 pins over at SS (86 at TT, 80 at FF), worst 539.3 ps, over-array `rmap_bits` nets | release run |
| routing | clean | clean | release run |
| static IR drop | tile 1%, top 2% | tile 0.21% on VDD, 0.24% on VSS; top 0.92% on VDD (6.5 mV), 0.80% on VSS | release run |
| levels | the tile's PASS under the top | pass | release run |
| LVS and DRC | clean | pass | release run |
| scan chains | at most 900 (tile) and 1,000 flops | tile 609, top 841; every chain shifts as traced; gated outputs hold 0 in func | `make scan-shift`, release run |
| no unknown control output after reset | none | none at both levels | `make reset-x`, release run |
| inter-tile clock skew | 25 ps at every corner | SS 27.2 ps, TT 20.5 ps, FF 32.5 ps | `make check-clock-skew`, release run |
| flat timing | 0 | func: SS setup -15.0 ps from `res_ready` against a tile register as port reference (R50); hold from row 3 into the strip +6.9, +3.7 and -0.5 ps at SS, TT and FF (R48); shift the same FF hold miss; no miss inside a tile; neighbor crossings met (worst hold +14.3 ps at FF) | `make flat-timing`, release run |
| over-array nets | flops at both ends, far-end slew under 288 ps | 5 kinds of miss on 1,544 nets (798 of 1,024 `rmap_bits` nets, worst 578.4 ps on a scan net and 539.3 ps on `rmap_bits`; longest net 319.2 um) | `make check-over-array`, release run |
| closure figures | reported | all five reports written: no signal net in the M6 bands, window select +149.8 ps at SS, neighbor crossings met (worst setup +554.8 ps at SS, worst hold +14.3 ps at FF), marker latency 137 cycles (129.2 ns of the 170 ns window), one round per 64 cycles, IR drop by rail VDD 1.14% and VSS 1.03% of 3% | `make closure`, release run's build |
| hand-off views | both levels | written for both; the top's are marked not signed off; top Liberty against flat: SS and FF pass (largest difference -2.4 ps at SS) | `make handoff HANDOFF_ALLOW_UNSIGNED=1`, `make check-top-liberty`, release run's build |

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

Closed by the release run of 6f3d4a6 (`runs/top-channel-width.rst`): the
channels between tiles and the die area (R52, 10.08 um to 9.984 um,
156,964.95 um2 to 156,582 um2), the tie-net shorts on the new channels
(R53), and the second ECO's route that did not converge (R54, no router
violation after nine passes). The second round of the second ECO (R40)
repaired hold for the first time in a build (8 buffers at FF, +2.4 ps to
+5.0 ps).

Open:

- Top slew on the over-array `rmap_bits` nets (R7): 162 pins over at SS,
  worst 539.3 ps, after three attempts (see `doc/design_review.rst`).
- Tile clock distribution (R22): the tiles' clock pins are 27.2 ps apart
  at SS, 20.5 ps at TT and 32.5 ps at FF (`make check-clock-skew`, limit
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
- Flat timing from row 3 into the strip (R48): hold -0.5 ps at FF, at
  `u_compactor/g_capture[14].bits[2]`, in the first whole run with the
  unit fix of 8b03f17 (-5.0 ps before it).
- Flat timing of the top's ports (R50): the script picks each port
  budget's reference register from every register of the flat netlist,
  the tiles' included, and so missed setup by 15.0 ps at SS on a port
  path that sign-off meets by 4.4 ps. No fix yet.
- Hold repair of released over-array nets (R49): met in this build (+5.0
  ps at FF), but the second ECO still times a released net on its
  global-route estimate, not on its extraction, so a build can miss again.
- Clock-pin transition at TT (R51): 35.8 ps in this build, but the tree
  builder can still hang a register on a leaf far away, as it did with
  `u_res_queue/res_marker` (66.1 ps in the run of d493912).
- Compactor capture flops (R54): the second ECO's route converged, but
  its hold buffers still crowd the block of capture flops, where the
  global route reports its only congested cells.
- Tile ECO route (R47): the fallback that routes every net again after a
  second stop on a pin without an access point has not run on a build;
  the release run's tile needed no ECO.
- Release: the `v1.0` tag is not made, since the top is not signed off.
- The project's own misses stand in `signoff/pending` under keys without
  a colon: `check-clock-skew`, `check-over-array` and `flat-timing`.
- The surviving mutants that no port-level test can reach are listed, each
  with its reason, in `tb/README.rst`.
- The bench after the release run (commit 7a318ff): the top's `boundary`
  run starts from random values, so that a neighbor input of a tile that
  `npd_top` leaves undriven changes the residual beats, and the `framing`
  case has three more segments, one of them a beat without `syn_first`
  after a complete round and many idle cycles, as its only framing error.
  `signoff run --only lock,design,bench,coverage,mutants` passes at both
  levels on that commit (top: 28 of 30 and 20 of 20 mutants caught; tile:
  28 of 30 and 16 of 20). The netlist simulations (`gatesim`) have not run
  with these two changes; the release run's figures are of the bench
  before them.

Outline for the limits: the tile is 75.6 x 75.6 um (5,715.36 um2), and
the top 352.32 x 444.432 um (156,582 um2, goal at most 156,961 um2), with
channels of 9.984 um between the tiles.

![routed top by net class](runs/npd_top_nets.png)

The routed top of the release run of 6f3d4a6, by net class (`flow/net_image.py`): tiles, SRAMs and the strip as boxes, the tile clock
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
