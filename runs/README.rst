Runs
====

Each row is one run of the flow that decided something. Setup figures are at
the slow corner (SS) with 5% OCV and 28 ps setup uncertainty, on the
parasitics of the stage reached (estimated after placement and global route,
extracted after detailed route). Hold is at the corner named. The DRC count
is the router's, and the sign-off row's is the kit deck's beyond a stock
block's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile H8 first
     - npd_tile
     - placement
     - -103.0
     - -6,429.6
     - not run
     - not run
     - not run
     - 5,381
     - tile-first-synthesis.rst
   * - tile H6
     - npd_tile
     - placement
     - -5.7
     - -8.8
     - not run
     - not run
     - not run
     - 3,034
     - tile-first-synthesis.rst
   * - top, merged launch flops
     - npd_top
     - placement
     - -206.0
     - -999.1
     - not run
     - not run
     - not run
     - 1,565
     - top-launch-copies.rst
   * - top, launch copies kept
     - npd_top
     - placement
     - +118.8
     - 0.0
     - not run
     - not run
     - not run
     - 1,586
     - top-launch-copies.rst
   * - tile, neighbor copies kept
     - npd_tile
     - placement
     - +16.4
     - 0.0
     - not run
     - not run
     - not run
     - 3,035
     - tile-first-synthesis.rst
   * - tile, routed
     - npd_tile
     - detailed route
     - -5.7
     - -5.7
     - -49.9 (FF)
     - 0
     - 0
     - not counted
     - tile-route.rst
   * - top, clock tree
     - npd_top
     - clock tree
     - +1.3
     - 0.0
     - +8.7 (FF)
     - not run
     - not run
     - not counted
     - top-route.rst
   * - top, global route
     - npd_top
     - global route, not converged
     - not read
     - not read
     - not read
     - 146,189 (2 iterations)
     - not run
     - not counted
     - top-route.rst
   * - tile, scan stitched
     - npd_tile
     - global route
     - -42.9
     - -180.8
     - -28.1 (FF)
     - 0
     - not run
     - not counted
     - scan-stitch.rst
   * - tile, stitched, fanout 16
     - npd_tile
     - detailed route
     - -8.4
     - -17.9
     - -24.1 (FF)
     - 0
     - 0
     - 3,391
     - tile-signoff.rst
   * - tile, after the ECO
     - npd_tile
     - sign-off (OPEN)
     - -4.4
     - -27.5
     - -14.5 (FF)
     - 0
     - 0
     - 3,392
     - tile-signoff.rst
   * - top, routing abstract
     - npd_top
     - global route, repaired
     - -38.2
     - -38.2
     - -38.8 (FF)
     - 0
     - not run
     - not counted
     - top-route.rst
   * - top, second pass
     - npd_top
     - global route, repaired and balanced
     - -26.5
     - -33.8
     - +9.6 (FF)
     - 0
     - not run
     - not counted
     - top-route.rst
   * - top, routed and finished
     - npd_top
     - sign-off (FAIL)
     - -29.4 (-267.0 at scan_out)
     - -112.3 (-664.8 at outputs)
     - -13.6 (FF)
     - 0
     - 35
     - not counted
     - top-route.rst
   * - top, second route (c069a6c)
     - npd_top
     - detailed route, stopped in its sixth pass
     - -9.3 (global route)
     - -9.3 (global route)
     - -37.5 (FF, global route)
     - 0
     - 427 (after pass 5)
     - not counted
     - top-second-route.rst
   * - clean rebuild (48765e9)
     - npd_tile
     - sign-off (OPEN), run by hand beside ``make signoff``
     - -4.0
     - -19.6
     - -16.1 (FF)
     - 0
     - 0
     - not counted
     - top-second-route.rst
   * - clean rebuild (48765e9), ``make signoff``
     - npd_top
     - sign-off (FAIL)
     - -28.9 (-274.5 at scan_out)
     - not read
     - -9.7 (FF, flow)
     - 0
     - 37
     - not counted
     - top-second-route.rst
   * - tile, flow of 87abac8
     - npd_tile
     - sign-off (FAIL)
     - +0.3
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 3,432
     - closure-first-pass.rst
   * - tile, flow of 6d67b15 (no ECO)
     - npd_tile
     - sign-off (FAIL)
     - -9.5
     - -21.5
     - +0.8 (FF, flow)
     - 0
     - 0
     - not counted
     - closure-first-pass.rst
   * - top, flow of 66f9718, finished from its route
     - npd_top
     - sign-off (FAIL)
     - met
     - 0
     - -62.3 (FF)
     - 0
     - 31
     - not counted
     - closure-first-pass.rst
   * - tile, flow of 02e9a2e
     - npd_tile
     - sign-off (PASS)
     - +4.7
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 3,452
     - closure-second-pass.rst
   * - top, route of 112982c, ECO of fe611c4
     - npd_top
     - sign-off (FAIL)
     - +34.8
     - 0
     - -11.7 (FF)
     - 0
     - 59
     - not counted
     - closure-second-pass.rst
   * - top, route of 112982c, ECO of fe611c4, second ECO of 6e47ac5
     - npd_top
     - sign-off (OPEN)
     - +34.3
     - 0
     - +0.7 (FF)
     - 0
     - 3
     - not counted
     - closure-third-pass.rst
   * - top, fourth pass: floorplan of 248c77b, second ECO of 657ade5
     - npd_top
     - sign-off subset, no ``--record``
     - +21.9
     - 0
     - -6.1 (SS)
     - 0
     - 7
     - not counted
     - closure-fourth-pass.rst
   * - top, fifth pass: tree and later stages of 8ff6e30 on the fourth pass's placement, second ECO of 00aad4c
     - npd_top
     - first ECO (the second ECO's route not finished: 4 violations after 44 passes)
     - +28.4
     - 0
     - -43.6 (SS), -8.8 (FF), before the second ECO
     - 0
     - 386 (first ECO)
     - not counted
     - closure-fifth-pass.rst
   * - whole build of 88f10a4 from a clean clone (``make signoff``)
     - npd_top
     - sign-off with ``--record``
     - +2.0
     - 0
     - -5.4 (SS), 3 endpoints
     - 0
     - 0 (router); sign-off routing clean
     - not counted
     - closure-clean-build.rst
   * - top, trial: tile clock nets of equal length (drivers on the strip's south edge), on the fifth pass's placement
     - npd_top
     - first global route
     - -33.9
     - -180.5
     - -193.1 (SS), -98.3 (FF), before repair
     - 0
     - not run
     - not counted
     - tile-clock-equal-wire-trial.rst
   * - top, trial: tile clock nets of rows 1 to 3 led through guided M6 detours, on the fifth pass's first ECO, no tile delay cell
     - npd_top
     - ECO detailed route, 2 passes, extracted
     - not read
     - not read
     - not read
     - not read
     - 362 (whole top)
     - not counted
     - tile-clock-detour-trial.rst
   * - whole build of fbefbf1 (tile of 88f10a4, top from synthesis, ``make signoff``)
     - npd_top
     - sign-off with ``--record``
     - +18.0
     - 0
     - +3.9 (SS), +0.1 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - not counted
     - closure-leaf-build.rst
   * - the same build carried on with the port skew ECO of 6444233 (``make gds-top``), run of record
     - npd_top
     - sign-off with ``--record``
     - +18.0
     - 0
     - +3.9 (SS), +0.1 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - not counted
     - closure-leaf-build.rst
   * - top, trial: port skew ECO on a copy of fbefbf1's ``11_touch.odb``
     - npd_top
     - ECO route, finish, sign-off of ``clocks``, ``slack`` and ``electrical``, 10 threads
     - +18.0
     - 0
     - +3.9 (SS), +0.1 (FF)
     - 0
     - 0 (router)
     - not counted
     - closure-leaf-build.rst
   * - top, trial: second round of the second ECO on a copy of 88f10a4's ``10_fix.odb``
     - npd_top
     - second ECO route and extraction, 4 threads
     - -0.8
     - -0.8
     - -1.5 (SS), +0.1 (FF)
     - 0
     - 0 (router)
     - not counted
     - closure-leaf-build.rst, R40
   * - release run of 5c08a43 (fresh clone, ``make signoff``, 12 threads), run of record
     - npd_tile
     - sign-off with ``--record``
     - +0.4
     - 0
     - +5.6 (FF)
     - 0
     - 321 (router, ECO; clock rule against rails); sign-off routing clean
     - 3,448 (sign-off)
     - ../doc/release-1.0.rst
   * - release run of 5c08a43, run of record
     - npd_top
     - sign-off with ``--record``
     - +10.1
     - 0
     - +1.9 (SS), +0.4 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - 2,079 (sign-off)
     - ../doc/release-1.0.rst
   * - build of ee0da38 (pin buffer, drivers beside the SRAMs, views)
     - npd_tile
     - sign-off, ECO not applied (R47)
     - -1.3
     - -1.3
     - +2.7 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - 3,448 (sign-off)
     - closure-clock-pin-build.rst
   * - build of ee0da38
     - npd_top
     - sign-off, FAIL on ``levels`` and a pending row that no longer fails
     - +23.8
     - 0
     - +7.1 (SS), +0.1 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - 2,084 (sign-off)
     - closure-clock-pin-build.rst
   * - hold release trial on the build of ee0da38 (R48)
     - npd_top
     - second ECO route (``10_fix.odb``)
     - +36.4
     - 0
     - +11.3 (SS), +8.8 (FF)
     - 0
     - 0 (router)
     - not measured
     - top-hold-release-trial.rst
   * - release run of d493912
     - npd_tile
     - sign-off, PASS (no ECO change)
     - +0.4
     - 0
     - +24.2 (SS), +1.1 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - 3,448 (sign-off)
     - ../doc/release-1.0.rst
   * - release run of d493912
     - npd_top
     - sign-off, FAIL on ``slack`` (hold at FF) and ``clocks``
     - +1.7
     - 0
     - +1.5 (SS), -1.4 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - 2,129 (sign-off)
     - ../doc/release-1.0.rst
   * - release run of f34e07c (9.984 um channels)
     - npd_tile
     - sign-off, PASS (no ECO change)
     - +0.4
     - 0
     - +24.2 (SS), +1.1 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - 3,448 (sign-off)
     - top-channel-width.rst
   * - release run of f34e07c (9.984 um channels), stopped
     - npd_top
     - second ECO (``10_fix.odb``)
     - +12.1
     - 0
     - +12.2 (SS), +7.6 (FF)
     - 0
     - 16 (router), all on tie nets (R53)
     - not measured
     - top-channel-width.rst
   * - run of 5ce9cfd from global route (tie-edge obstructions)
     - npd_top
     - first ECO (``9_eco.odb``)
     - +38.5
     - 0
     - -3.5 (SS), -8.9 (FF)
     - 0
     - 0 (router)
     - not measured
     - top-channel-width.rst
   * - run of 5ce9cfd from global route, stopped
     - npd_top
     - second ECO's route, not converged
     - not read
     - not read
     - not read
     - 0
     - 187 (router)
     - not measured
     - top-channel-width.rst
   * - second ECO of 5ce9cfd, route stopped after 2 passes for its report
       (nets over the pad columns routed again)
     - npd_top
     - second ECO's route, 2 passes
     - not read
     - not read
     - not read
     - 0
     - 223 (router), 123 among the capture flops
     - not measured
     - top-channel-width.rst
   * - trial: second ECO of 5ce9cfd with a 5 ps hold margin at FF
     - npd_top
     - second ECO's route, 2 passes
     - not read
     - not read
     - not read
     - 0
     - 105 (router), 63 among the capture flops
     - not measured
     - top-channel-width.rst
   * - run of 6f3d4a6 from global route (pad obstructions at global route)
     - npd_top
     - first ECO (``9_eco.odb``)
     - +8.8
     - 0
     - -12.9 (SS), -15.7 (FF)
     - 0
     - 0 (router)
     - not measured
     - top-channel-width.rst
   * - run of 6f3d4a6 from global route, second ECO's route
     - npd_top
     - second ECO (``10_fix.odb``), 9 router passes
     - +9.1
     - 0
     - +11.9 (SS), +2.4 (FF)
     - 0
     - 0 (router)
     - not measured
     - top-channel-width.rst
   * - release run of 6f3d4a6
     - npd_tile
     - sign-off, PASS (no ECO change)
     - +0.4
     - 0
     - +24.2 (SS), +1.1 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - 3,448 (sign-off)
     - ../doc/release-1.0.rst
   * - release run of 6f3d4a6 (9.984 um channels)
     - npd_top
     - sign-off, FAIL on three pending rows with no miss; OPEN on the
       over-array slew alone when run again at af5cc25
     - +4.4
     - 0
     - +11.9 (SS), +5.0 (FF)
     - 0
     - 0 (router); sign-off routing clean
     - 2,077 (sign-off)
     - top-channel-width.rst

Cell counts at synthesis are in ``cell-counts.rst``. The pictures
``npd_tile_placed.png`` and ``npd_top_placed.png`` are the flow's
``build/LEVEL/5_place.png`` (``flow/layout_image.py``, run by
``make place-tile`` and ``make place-top``), reduced with ImageMagick
(``convert -resize 360x360 -colors 32`` for the tile, ``-resize 420x -colors
64`` for the top). ``npd_tile_routed.png`` is ``build/npd_tile/final.png``
(``flow/gds_image.py``, drawn from the tile's GDS), reduced with ``convert
-filter point -resize 480x480 -colors 16``; ``npd_top_routed.png`` is drawn
and reduced the same way from ``build/npd_top/final.png``. Cell area at the top counts standard cells only, without
the tiles and the SRAMs. ``npd_top_nets.png`` is ``make
build/npd_top/final_nets.png`` (``flow/net_image.py``, drawn from the DEF)
of the release run of 6f3d4a6, as are ``npd_top_routed.png`` and
``npd_tile_routed.png``: tiles, SRAMs and strip as boxes, the tile clock nets in
red and the M7 of every other net in blue.
