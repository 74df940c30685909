Closure: tile budgets, gated scan outputs and the top's third build
===================================================================

Both levels were built again on a new machine, from synthesis, in
``build/`` (8 threads). The tile was built with the flow of commit 87abac8
(placement at f04d1de, whose placement stage is the same) and signed off
with ``--record``. The top was built on that tile's views, its stages up to
detailed route with the flow of commit 66f9718, and finished from its
detailed route (``FINAL_FROM=8_route.odb``) because its ECO stopped (below),
then signed off with ``--record``. A second tile with the fixes of commit
6d67b15 was built beside it in a separate work tree (``Tile, second build``).

Tile
----

Changes against the clean rebuild of 48765e9:

- The neighbor period is split 300 ps (sender), 100 ps (channel with the
  25 ps skew) and 543 ps (receiver), instead of 150 ps at each end (R16).
- Each chain's ``scan_out`` is the AND of its last flop and ``scan_en``,
  inserted by the stitching, so func holds it at 0 (R15). Every top-facing
  output is loaded with 60 fF, and its driver takes the strongest size of
  its kind (BUFx16f, AND2x6).

========================  ===================  ===================
Figure (sign-off)         clean rebuild        this build
                          (48765e9)            (87abac8)
========================  ===================  ===================
setup WNS, func SS        -4.0 ps              +0.3 ps
hold WNS, FF              -16.1 ps             +6.8 ps
electrical                pass                 111 SE pins over the
                                               slew limit at SS
                                               (378 ps), port buffers
clocks                    pass                 one clock pin at 78.2 ps
                                               at TT (limit 60)
verdict                   OPEN                 FAIL (24 passed)
========================  ===================  ===================

The tile's slack is met at every corner and mode, so both pending slack
rows failed as unused. The new misses:

- ``slew/func/SS``: 111 pins over 320 ps, worst
  ``u_events/plane_b[24]$_SDFF_PN0_/SE`` at 378 ps. The scan enable reaches
  those flops through a chain of BUFx2 hold buffers (the shift paths' hold
  repair at global route) ahead of two BUFx24 stages that drive 85 and 98
  SE pins.
- ``port_buffers``: the five ``scan_out`` ports are driven by their gates
  with no buffer between.
- ``clocks``: ``u_ingress/north_event_out[7]$_SDFF_PN0_/CLK`` at 78.2 ps
  at TT, 1 of 3,044 clock pins.

The ECO stage of this build first stopped in the router's ECO pass with
DRT-1231 ("Pin ... weight_q[5]$_DFF_P_/SI does not have access point")
after the top-facing drivers were upsized on the routed database. With the
upsizing moved ahead of global route, the ECO changed no cell and stopped
again on the same pin. The stage now keeps the routed database when
nothing changes.

Tile, second build
------------------

Commit 6d67b15 puts a port buffer after each ``scan_out`` gate, upsizes
the top-facing drivers at placement, before the tree, and repairs slew a
second time with 15% margin after the hold repair at global route. Its
detailed route converged (0 violations), with SS setup -9.5 ps and FF hold
+0.8 ps on the route's extraction. Its ECO changed 4 cells, and the
router's ECO pass stopped with DRT-1231 on another weight flop's SI pin, so
the tile was finished from its detailed route and signed off without
``--record`` in its own work tree:

- The port buffers and the clock-pin slew pass (electrical 7 of 13 items,
  clocks 10 of 10).
- The scan enable still misses: 96 SE pins over the limit at SS, worst
  ``u_hidden[1]...weight_q[4]$_DFF_P_/SE`` at 471 ps. The second slew
  repair did not reach them, so the cause is still to be found.
- Setup misses by 9.5 ps at SS on 4 endpoints (``u_claim/step_q[0]`` to
  ``claim_q[42]``), which the ECO would have repaired.

Top
---

Changes against the second route (flow of c069a6c):

- The tile's scan outputs are gated, so the top's ``scan_out`` ports 0 to
  79 hold 0 in func.
- Global route estimates every net at its routed width (no half-resistance
  M7), and repairs outside the router's incremental mode, which stopped on
  a corrupted edge usage in a trial (GRT-0228, usage 65535).
- Held over-array nets are driven by INVx13 or BUFx16f, ``scan_en`` and
  ``test_mode`` get a BUFx16f for each tile column, and each edge tile has
  tie cells of its own.
- Each SRAM clock pin is on a copy of its nearest leaf buffer.
- The register trees' buffer list held BUFx16f and BUFx24 (R24).
- ``rst_n`` is bounded by one period past the mean clock arrival.
- Sign-off names the routing abstract of the tile, which the database
  holds.

Trials before the build, on views of the tile's clock-tree database and a
guessed tile insertion, at global route:

- Views written from the tile's placement carry its unbuffered clock net on
  ``clk``, and the tiles' clocks came out 1.4 ns late; those trials were
  stopped.
- 57 pins over the slew limit at SS: ``test_mode`` at 890 ps (its port
  drove all 16 tiles unbuffered, since repair leaves a constant net alone),
  the reset synchronizers on that net at 916 ps, leaf buffer inputs at
  412 ps (one BUFx8 driving 15 leaves over 125 um), and the compactor's
  inputs from the tiles' BUFx3 at about 400 ps.
- BUFx16f and BUFx24 in the tree's list cleared the leaf slews. That list
  went into this build. Measured afterwards on its tree, it had doubled
  the spread of the registers' clock arrivals:

  =============================  ==================  ==================
  Register clock arrival, tree   SS min to max       FF min to max
  =============================  ==================  ==================
  tile's list (second trial)     641.7 to 783.6 ps   382.9 to 514.3 ps
  BUFx16f and BUFx24 (build)     628.6 to 901.2 ps   379.9 to 640.3 ps
  tile's list, ``-tree_buf``     644.3 to 771.4 ps   390.1 to 505.6 ps
  BUFx16f (flow now)
  =============================  ==================  ==================

  The last tree also has no clock pin over the slew limit at global route,
  and SS setup +18.2 ps, hold -23.3 ps (SS) and -31.6 ps (FF) after repair
  there. It is in the flow now (commit c3816c2), with a buffer for each
  half of the array in the ``scan_en`` and ``test_mode`` trees (their pin
  buffer's net reached 835 ps). Neither was routed.

The build:

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
global route, setup WNS             -73.4 ps        +233.5 ps
global route, hold WNS              -31.4 ps        -88.4 ps
tile clk pins, global route         468.6 to 497.6  312.3 to 335.3
tile clk pins, routed (extracted)   393.6 to 448.0  259.9 to 309.3
tile clk pins, ECO balance          408.5 to 440.0  270.3 to 296.4
routed setup WNS (extracted)        +21.9 ps        +229.6 ps
routed hold WNS (extracted)         -28.9 ps        -62.3 ps
==================================  ==============  ==============

The worst hold at global route is ``rst_n`` into the core reset
synchronizer: its clock arrives 200 ps after the registers' mean (914 ps
against 716 ps at SS), through a leaf whose net spans the strip, and the
hold repair had already put 21 BUFx2 cells in the path, which its setup
bound leaves no room to extend (RSZ-0064). The setup miss at global route
is in the residual queue (``u_res_queue/marker_sent``).

Detailed route stalled at 30 violations from its seventh pass to its
thirtieth: 28 shorts of the four east column tiles' tie nets
(``tile_tie_0/4/8/12_net``) against the tiles' and the top's M6
obstructions at those tiles' east pins, and 2 metal spacings at the queue
SRAMs' read-data pins (R23). The tie net round the array is gone, and the
west column's tie nets route clean.

The ECO balanced the tiles on the extracted parasitics (14 delay cells)
to within 31.5 ps at SS and 26.1 ps at FF of each other, with row 0 the
earliest at SS and the latest at FF, the pattern of R22. Its router pass
then stopped with DRT-1231 on ``u_compactor/g_capture[6].bits[14]`` (SE
pin). The ECO stages now keep the routed database when the router stops
this way. The top was finished from its detailed route, so the balance and
the hold repair on extraction did not reach the signed-off database.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/npd_top.toml -j 10 --record``:

===========================  ====================  =========================
Check                        second route's        this build
                             clean rebuild
===========================  ====================  =========================
setup, func                  -274.5 ps at SS       met at SS, TT and FF
                             (``scan_out``),
                             -28.9 ps (``rst_n``)
hold                         FF -13.6 ps           SS -28.9 ps, FF -62.3 ps
                             (neighbor inputs)     (strip scan inputs)
port skew                    pass                  125.8 ps at SS
clock-pin slew at TT         pass                  90.3 ps at 9 pins
slew                         316 pins, 1.316 ns    138 pins, 609 ps
IR drop, VDD / VSS           17.4% / 7.5%          3.28% / 2.06%
LVS                          one short             pass
macros                       open                  pass
routing                      37 violations         31 violations
DRC                          M7.W.2 71, M7.AUX.3 4 clean
===========================  ====================  =========================

The ``scan_out`` row and the inside setup row of the pending list failed
as unused, and so did the ``macros`` row. The hold, port skew and clock
slew misses come from the register tree of this build (R24) with no ECO on
the database. The IR drop's worst point moved from the queue SRAMs to the
tile clock column buffers at the strip's north edge (306.8, 91.0 um).
The verdict was FAIL, 20 checks passed. Failed: slack (hold), levels (the
tile's FAIL), goals (``die_area_um2``, below), and macros, drc and record
only through pending rows that no longer match (the run read the pending
list of the runs before). Open: routing, ir, clocks and electrical.

The ``die_area_um2`` goal fails: the die is 352.8 x 444.912 um
(156,964.95 um2), the outline at the RTL freeze, whose height follows from
the array's bottom edge on the 0.048 um grid, while the locked bound of
156,961 um2 takes the height as 444.9 um.

Own checks on the same databases (``make checks scan-shift flat-timing
reset-x``):

======================  ==========================================
Check                   Result
======================  ==========================================
SLVT share              tile 18.0%, top 5.2% (pass)
utilization             tile 64.1% (pass)
slice bands             1,422 of 1,422 (pass)
inter-tile skew         54.4 ps SS, 49.1 ps TT, 49.4 ps FF (fail)
over-array nets         5 kinds of miss on 1,544 nets (fail): 360
                        without a flop at the strip end, 199 over
                        the far-end slew ceiling, 1,165 off M7
                        over the tiles
scan shift              pass at both levels, gated outputs at 0 in
                        func
reset-x                 pass at both levels
flat timing             func SS setup -10.7 ps, hold -45.3 ps;
                        neighbor +528.6/+52.3 ps at SS, hold
                        -4.6 ps at FF; shift FF hold -27.2 ps
                        (fail)
======================  ==========================================

Flat timing in the clean rebuild of 48765e9 read func SS setup -259.0 ps
and neighbor hold -9.3 ps (SS) and -38.3 ps (FF); the split budget and the
gated scan outputs account for the difference.

What was not run
----------------

The flow's state at the last commit (the tile of 6d67b15 with the top of
c3816c2) has not been built end to end. ``make signoff`` was not run from a
clean clone in this session; CI ran on a clean clone.
