Top: second route, with the tile clock balance in the ECO
==========================================================

The top was built again from its floorplan on the tile of commit dadb492
(``make gds-top``, 8 threads), with the flow of commit c069a6c, and stopped
in detailed route (below). The
tile's ECO script has changed since dadb492 (buffer removal left out, after
a crash), but the tile was not rebuilt in this build folder: its final
database and views were touched, not remade. A clean clone of commit
48765e9 rebuilt both levels with ``make signoff`` (see "Clean rebuild"
below).

Changes against the first route (commit ef7e951):

- The top's power grid feeds each SRAM through M6 straps over its M5
  straps from the strip's M7, the strip's M8 pitch is halved to 10.8 um, and
  the tiles' M6 to M9 via stacks are capped at four columns, so that no M7
  pad is wider than 0.630 um (M7.W.2).
- The tile clock rule gives M6 three times its minimum width (M6.W.3 bars
  the 64 nm of double width).
- Every net that the clock stages add is named apart from its driver
  (suffix ``_net``), so the route stage's SPEF now holds the tile clock nets.
- The 80 tile ``scan_out`` nets have three times the minimum width on M7.
  On all 1,380 over-array nets the global route still ended with no
  overflow (M7 at 11.7%), but the detailed route's first pass ran four
  times slower with five times the violations, and was stopped. The rule
  on the 80 nets alone was taken out again after this run (below).
- The flow repairs hold from ``rst_n`` and ``cfg_rst_n``, which shift mode
  times as ordinary inputs, and ``rst_n`` is bounded by two clk periods.
- The ECO stage balances the tiles' clocks again on the route stage's
  extracted parasitics before its timing repair.

Clock tree and global route
---------------------------

The tree stage now adds no tile delay cells at the root (118 in the first
route) and 13 register delay cells. After repair at global route:

==================================  ============  ============
Figure (global route, after repair)  SS            FF
==================================  ============  ============
setup WNS                           -9.3 ps       +152.6 ps
hold WNS                            +10.8 ps      -37.5 ps
strip register mean arrival         713.2 ps      436.7 ps
tile clk pins                       458 to 487    307 to 329
worst tile against strip            27.7 ps       30.0 ps
overflow                            0
==================================  ============  ============

The hold miss at FF is on eight scan inputs in the strip, such as
``u_dealer/lane_source[9]`` (launch at 391.5 ps, capture at 500.1 ps,
three hold buffers in the path); the repair stopped with RSZ-0064.

Detailed route
--------------

The detailed route of this build did not converge and was stopped in its
sixth pass, so no routed database, SPEF or sign-off run came from it. The
router's counts after each pass:

======  ==========  ===============================================
Pass    Violations  Largest kinds
======  ==========  ===============================================
0       7,164
1       1,349
3       506         M7 short 159, M6 short 135, M7 spacing 95
5       427         M7 short 154, M6 short 137, M7 spacing 87,
                    M7 "Rect Only" 12
======  ==========  ===============================================

The router writes its marker file only at the end, so the shapes behind
these counts were not read. To find their cause, the same tree database was
routed again in a scratch folder with one change, the wide rule taken off
the ``scan_out`` nets (new grid kept). The first pass of each:

==============  ==============  ===============  ==========================
Kind, layer     Wide scan_out   Without the      Clean rebuild (old grid,
                                rule             no wide nets)
==============  ==============  ===============  ==========================
all             7,164           5,731            5,616
M7 short        462             11               8
M7 spacing      287             7                20
M7 Rect Only    110             3                3
V6 cut spacing  238             29               34
M6 short        184             192              108
==============  ==============  ===============  ==========================

The wide ``scan_out`` nets caused the M7 markers, and the rule is taken out
of the flow again (commit a0638c2). The M6 shorts grow by about 80 with the
new grid's M6 straps over the SRAMs, which the next route must watch. The
scratch route without the rule was stopped in its second pass, to free the
machine for the clean rebuild's sign-off.

Clean rebuild
-------------

``make signoff NUM_CORES=6 SIGNOFF_JOBS=6`` was started in a fresh clone of
commit 48765e9, whose build folder began empty. The tile went from
synthesis to GDS and views in 91 minutes, the ECO with buffer removal left
out ran through without the crash of the last clean rebuild (30 cells
added or resized, 0 router violations; SS setup -0.2 ps, hold -11.6 ps; FF
hold -18.7 ps in the flow's own timing). The top's route ended with 37
violations, and its extracted timing read -338.9 ps of setup at SS and
-23.3 ps of hold at FF, with the tiles' clocks 63.3 ps (SS) and 85.9 ps
(FF) from the strip's registers before the ECO of that commit.

A sign-off run of that clone's tile (``signoff run signoff/npd_tile.toml
-j 3``, started by hand beside ``make signoff`` with its own output folder,
17 minutes) gave the verdict OPEN: 25 checks passed, among them DRC, LVS,
equiv, gatesim (24 of 24) and mutants, and only slack is open, with the
same neighbor-input paths as the tile of record (R14):

==========================  ===========================  =====================
Check                       Clean rebuild (48765e9)      Tile of record (dadb492)
==========================  ===========================  =====================
setup, func SS              -4.0 ps, 11 endpoints        -4.4 ps, 14 endpoints
hold, FF                    -16.1 ps, 68 endpoints       -14.5 ps, 66 endpoints
hold, TT                    -9.9 ps, 50 endpoints        -9.7 ps
hold, SS                    -7.0 ps, 16 endpoints        -7.5 ps
==========================  ===========================  =====================

The top of that clone went on through its ECO (the repair-only ECO of that
commit, 99 cells added or resized, 37 router violations after 30 passes),
finish and GDS. Its finish stage renamed no net, since the clock stages
now name their nets apart. The flow's own figures for that final top:

====================  ===============  ===============
Figure (final)        SS               FF
====================  ===============  ===============
setup WNS             -313.1 ps        -153.5 ps
hold WNS              +15.0 ps         -9.7 ps
worst tile to strip   63.1 ps          85.8 ps
====================  ===============  ===============

The ECO of that commit has no tile clock balance, so the tiles stay as far
apart as the route left them. ``make signoff`` then ran the tile's sign-off
(OPEN, 25 passed, as above) and started the top's.

The top's sign-off run of that clone (``-j 6``):

- Passed: design, placement, size, structure, equiv, crossings,
  parasitics, grid, corners, constrained, exceptions, sdc, rtl, bench,
  coverage, power, gatesim (24 of 24), mutants, and clocks apart from its
  pending row (port skew and clock slew now pass, so the row
  ``npd_top:clocks:*`` fails as unused).
- LVS failed on one short, VSS to ``rmap_bits[522]`` on M7 at (286.224,
  121.656) um, over a tile where the old grid's 1.542 um M7 pads stand. The
  router's 37 violations include it (three M7 shorts on that net).
- Slack: ``rst_n`` to its synchronizer missed the one-period bound by
  28.9 ps at SS (now two periods in the flow); ``scan_out[16]`` missed its
  port by 274.5 ps at SS, 179.4 ps at TT and 119.2 ps at FF (R15).
- Electrical: 316 pins over the slew limit at SS, worst 1.316 ns at
  ``wire10184/A`` (over-array nets).
- Routing: the tie net's 33 shorts at the array's edge, 2 spacings at SRAM
  pins, and the M7 short above.
- IR: 17.4% on VDD and 7.5% on VSS, as before (old grid).
- macros: the routing abstract's M6 obstructions, as before.
- DRC: M6.W.3 is clean, so the three-times-width M6 of the tile clock rule
  cleared it (and its pending row fails as unused). Left: 71 markers of
  M7.W.2 from the old grid's via pads, and 4 of M7.AUX.3 ("M7 may not
  bend") at (286.21, 157.53) um, on the shorted net.

The verdict was FAIL (19 passed; failed drc, lvs, clocks; open macros,
routing, ir, slack, electrical, levels, record).

``make signoff`` then ran the own checks and ended, 307 minutes after it
began, with exit status 2, since some of its steps failed:

===============  =============================================================
Step             Result
===============  =============================================================
checks           Vt share (tile 18.7%, top 5.8%), utilization (63.4%) and
                 slice bands (1,422 of 1,422) pass; inter-tile skew fails
                 (86.5 ps SS, 77.5 ps TT, 72.8 ps FF); over-array nets fail
                 (6 kinds of miss on 1,544 nets)
flat-timing      fails: func SS setup -259.0 ps, hold -24.9 ps; func FF
                 setup -81.3 ps, hold -38.3 ps; neighbor hold -9.3 ps (SS)
                 and -38.3 ps (FF); shift hold -49.1 ps (SS)
reset-x          passes at both levels
scan-shift       passes at both levels
===============  =============================================================

So ``make signoff`` has run to its end from a clean clone, and each of its
failures is a miss of the design that is also listed above or in the
pending list, not a failure of the target.
