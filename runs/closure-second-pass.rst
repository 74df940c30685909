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

Top
---

Changes against the top of the run before (flow of commit 66f9718):

- The tile clock nets take five times the minimum width on M7, a centre
  buffer feeds both halves of the distribution, the global-route stage
  balances the tiles with M7 at the wide wire's values, and a column's four
  drivers stand 6 um apart (R22, R28).
- The register trees keep the tile's buffer list with BUFx16f inside the
  tree (R24), the scan_en and test_mode column trees have a buffer for
  each half of the array, and each tile has its own tie cells.
- The ECO balances the tiles once on extraction and repairs hold in the
  same pass, with one detailed route; its router recovered from DRT-1231 as
  in the tile.

Tile clock pins, spread between the earliest and the latest tile:

==============================  ===========  ===========
Stage                           SS           FF
==============================  ===========  ===========
global route, balanced (est.)   18.9 ps      11.5 ps
detailed route, extracted       64.9 ps      62.2 ps
after the ECO, extracted        32.1 ps      21.6 ps
==============================  ===========  ===========

The global route's estimate, with M7 at a fifth of its resistance, did not
hold: the extraction (OpenRCX with the kit's rules, as in sign-off) gave
row 0's 279 um net 3,665 ohm, against 3,556 ohm for the double-width net
of the run before, so it takes every wire at the default width's
resistance. Row 0 then came out 45 to 60 ps late at both corners.

Sign-off figures of this top (``make signoff``'s checks on these
databases):

========================  ===================  ===================
Figure                    run before           this build
                          (66f9718)            (fe611c4)
========================  ===================  ===================
setup WNS, func SS        +21.9 ps             +34.8 ps
hold WNS, SS / FF         -28.9 / -62.3 ps     -6.7 / -11.7 ps
port skew, SS             125.8 ps (fail)      42.5 ps (pass,
                                               limit 47.2 ps)
clock-pin slew, TT        90.3 ps (fail)       48.3 ps (pass)
slew, SS                  138 pins, 609 ps     154 pins, 571 ps
IR drop VDD / VSS         3.28% / 2.06%        1.37% / 0.87% (pass)
routing markers           31                   59
LVS                       pass                 fail: one short of
                                               VSS, rmap_bits[779]
                                               and test_mode_column_1
levels                    fail (tile FAIL)     pass
========================  ===================  ===================

The slew misses are now all on over-array ``rmap_bits`` nets at the
compactor's capture flops. The routing markers are 44 shorts of the east
tiles' tie nets (R23, the M5 obstruction did not change the router's
access), 12 shorts and spacings of ``test_mode_column`` and
``rmap_bits[779]`` nets against VSS vias on M7 over the tiles, one M6
spacing and the two M4 spacings at the queue SRAMs' pins.

The layout picture is ``npd_top_routed.png``.

The router left its M7 shorts against VSS vias over the tiles in the
database, and LVS traces them as one short joining VSS, ``rmap_bits[779]``
and ``test_mode_column_1_net``. The run before had no such marker. Whether
the wider tile clock nets pushed these nets onto the tracks of the tiles'
M6-to-M9 via stacks was not examined.

Own checks on the same databases:

======================  ==========================================
Check                   Result
======================  ==========================================
SLVT share              tile 17.8%, top 5.1% (pass)
utilization             tile 64.5% (pass)
slice bands             1,422 of 1,422 (pass)
inter-tile skew         32.1 ps SS, 12.9 ps TT, 21.6 ps FF (fail at
                        SS)
over-array nets         5 kinds of miss on 1,544 nets (fail): 360
                        without a flop at the strip end, 202 over
                        the far-end slew ceiling, 1,156 off M7 over
                        the tiles, 113 over the length ceiling, one
                        with two cells at the strip end
flat timing             func SS setup -3.9 ps, hold -39.4 ps (row 3
                        to the strip); func FF hold -25.7 ps;
                        neighbor paths +552.4/+82.0 ps at SS and
                        +709.9/+23.4 ps at FF; shift met (fail)
scan shift              pass at both levels
reset-x                 pass at both levels
======================  ==========================================
