Closure: tile sign-off, and the top on the tile's routed views
==============================================================

The tile was built from its tree stage (the placement and tree of the
second tile build of commit 6d67b15, whose stages up to the tree are those
of this flow) with the global-route and ECO stages of commit 02e9a2e,
8 threads, and signed off with ``--record``. The top was built from its
floorplan with the flow of commit 112982c on the views of the second tile
build (the abstract is the same file as the new tile's, and the insertion
delays differ by 0.5 ps at most), 6 to 7 threads, and was given the new
tile's views before its ECO.

Tile
----

Changes against the second tile build:

- The global-route stage repairs with a fanout limit of 16 (R25). The
  scan enable had reached up to 100 SE pins a net over about 100 um of M2
  and M3, read 157 ps at the far pins on the global route's estimate and
  471 ps extracted.
- The ECO stage drops the wires of the net that the router's DRT-1231 names
  and routes again (R26). In this build the first pass stopped on the SI
  pin of ``u_hidden[4].u_unit/g_word[2].g_byte[1].g_weight.weight_q[5]``,
  and the second pass finished.

========================  ===================  ===================
Figure                    second tile build    this build
                          (6d67b15)            (02e9a2e)
========================  ===================  ===================
setup WNS, SS, routed     -9.5 ps              -12.4 ps
setup WNS, SS, sign-off   -9.5 ps (no ECO)     +4.7 ps (ECO: 4 cells)
hold WNS, FF, sign-off    met                  +4.9 ps
SE pins over 320 ps, SS   96 (471 ps)          0
router violations         0                    0 after the route,
                                               320 after the ECO
verdict                   FAIL (25 passed)     PASS (27 passed)
========================  ===================  ===================

The router's ECO pass routed the whole tile again and ended with 320
"Metal Spacing" markers between clock nets under the tree's non-default
rule and the rails, on M1 and M2, unchanged for its last 61 passes. Sign-off's
routing check holds such nets to the LEF's spacing and passed the tile
(6 of 6 items), as did the kit's DRC deck and LVS. The ECO stage now runs
the repair only on a tile that misses setup or hold, so that a tile that
meets timing keeps the route stage's wires.

Own checks on the same tile: utilization 64.5% (limit 75%, pass), slice
bands 1,422 of 1,422 registers (pass).

The layout picture is ``npd_tile_routed.png``.
