Closure: whole build of 88f10a4 from a clean clone
==================================================

The run of record from this point. ``make signoff`` ran once on a clean
clone of commit 88f10a4, on this machine, with::

    make NUM_CORES=12 SIGNOFF_TILE_JOBS=3 SIGNOFF_JOBS=12 signoff

It started at 03:13 UTC and ended at 08:20 UTC, 18,422 s (5 h 7 min), with
exit status 2: the top's sign-off and two of the project's checks failed.
The clone had no locked limits beside it, so sign-off's ``lock`` check
read N/A there. The top's sign-off was then run once more from the
checkout, on the same build, with ``--record`` and with ``signoff/pending``
listing the misses below (``runs/signoff.csv``).

The flow is that of the fifth pass (``closure-fifth-pass.rst``), now built
from synthesis in one go: clock nets routed on M4 to M7 (R34), tile clock
nets at minimum width with double spacing (R35), and a 10 ps hold margin
at every corner in the second ECO. The fifth pass's tree stage had started
from the fourth pass's placement; this build's placement, at 12 threads,
gave the same tree-stage figures to the tenth of a picosecond.

Tile
----

SIGNOFF PASS, 27 checks passed, with setup +4.7 ps at SS and hold +4.9 ps
at FF: the same figures as the tile's record (``closure-second-pass.rst``).

Top stages
----------

Logs in ``build/npd_top/logs/``, 12 threads.

=========================  ==================================================
stage                      figures
=========================  ==================================================
global route, after        setup -3.9 ps at SS; hold -53.8 ps at SS,
repair                     -7.1 ps at FF; no overflow
detailed route             46 router violations after 30 passes; extracted:
                           setup -0.2 ps at SS, hold -26.2 ps at SS and
                           -11.6 ps at FF
first ECO                  359 router violations after 12 passes: 233 M1
                           and M2 spacings between the register trees' root
                           nets and the supply rails (R37), 78 M5 and M6
                           shorts on the edge tiles' tie nets, the rest
                           scattered; setup +2.7 ps at SS, hold -46.7 ps at
                           SS and -9.6 ps at FF
second ECO, repair         98 cells at SS, 26 at FF, none at TT
second ECO, route          2,395 violations after the first pass, then
                           272, 249, 65, 21, 13, 12 for a while, 6, 4, 3,
                           1 and 0
after the second ECO       setup -0.6 ps at SS; hold -5.4 ps at SS, +0.1 ps
                           at FF (the flow's own timing)
=========================  ==================================================

Sign-off of the top
-------------------

From ``make signoff`` (``build/signoff/npd_top.log``): SIGNOFF FAIL, 21
checks passed. Failed: ``crossings``, ``routing``, ``slack``, ``clocks``,
``constrained`` and ``record``; open: ``electrical`` and ``goals``.

- ``routing`` is clean: it failed only because the pending row for the
  third pass's 3 markers matched nothing. The row is gone.
- ``slack``: hold -5.4 ps at SS in func and shift, 3 endpoints, from
  ``u_tile_0_1/rmap_bits[6]`` into ``u_compactor/g_capture[1].bits[6]``.
  The second ECO's repair at SS stopped at +0.7 ps, short of its 10 ps
  margin (RSZ-0064 in ``top_fix_ss.log``: the paths had no setup slack
  left to trade), and the route of its cells took these paths below zero
  (R40). Setup passes at every
  corner (+2.0 ps at SS).
- ``clocks``: the clock-pin transition at TT is 72.4 ps (limit 60 ps) at
  ``u_dealer/lane_source[3]``, on 5 of 2,613 clock pins, in the dealer's
  fetch-clock tree. Port skew passes. The pin's leaf net,
  ``clknet_4_5_0_u_dealer/fetch_clk``, is driven by a BUFx16f at
  (70.5, 46.2) um, east of the syndrome SRAMs, and reaches 7 flops at
  x 1.5 to 38 um and y 70 to 90 um, west of them and in the gap between
  them (read from ``final.odb``; the net's route was not read).
- ``crossings`` and ``constrained``: 80 crossings from the tiles'
  ``scan_out`` outputs, read as asynchronous, and the top's 80
  ``scan_out`` ports unconstrained in both modes. The tile's timing views
  for the top were written with the tile's func constraints, which hold
  ``scan_en`` at 0, so the gated ``scan_out`` outputs are constant and the
  views have no arc to them (R38). The fourth pass, the first on such
  views, ran only a subset of sign-off that leaves these checks out.
  ``flow/tile_view.tcl`` now frees ``scan_en`` as the hand-off views do;
  a view written that way from this build's tile has both arcs to
  ``scan_out`` (from ``clk`` and from ``scan_en``) and the same
  ``rmap_bits`` arcs as before.
- ``electrical``: 130 pins over the 320 ps slew limit at SS, 76 at TT and
  71 at FF, worst 530 ps at ``u_compactor/g_capture[2].bits[8]`` D, on
  the over-array nets (R7). The third pass had 157 at SS, worst 571 ps.
- ``goals``: the die area against the locked bound, as before.
- ``record``: setup slack +2.0 ps against +34.3 ps on the last recorded
  run (the third pass).
- ``lvs``, ``drc``, ``ir``, ``levels``, ``macros``, ``grid`` and the
  rest pass.

With ``--record`` from the checkout, on the same build and with these
misses in ``signoff/pending``: SIGNOFF OPEN, 23 checks passed (the locked
limits compared, ``lock`` passes); open: ``crossings``, ``slack``,
``clocks``, ``electrical``, ``constrained`` and ``goals``.

Project checks
--------------

=========================  ==================================================
check                      result
=========================  ==================================================
``make checks``            FAIL on two: inter-tile clock skew 38.0 ps at SS,
                           31.9 ps at FF, 22.0 ps at TT (limit 25 ps); 5
                           kinds of miss on 1,544 over-array nets (806 of
                           1,024 ``rmap_bits`` nets, worst far-end slew
                           530.3 ps). SLVT share 17.8% (tile) and 5.4%
                           (top), tile utilization 64.5% and the 1,422
                           slice registers pass
``make flat-timing``       FAIL in func at every corner. SS: setup -7.0 ps
                           inside the row 0 tiles (``u_output/positive[1]``
                           of ``u_tile_0_2``), hold -5.2 ps from row 3 into
                           the compactor. TT: hold -1.8 ps. FF: hold
                           -5.4 ps. Neighbor crossings are met at every
                           corner (worst hold +15.6 ps at FF). Shift passes
                           at every corner
``make reset-x``           PASS at both levels
``make scan-shift``        PASS at both levels
=========================  ==================================================

Not run on this build: ``make closure``, ``make handoff`` and
``make check-top-liberty``.

Trial on this build's first ECO
-------------------------------

``runs/trials/root_rule_route.tcl`` ran at 3 threads on a copy of this
build's ``9_eco.odb``: it moved the 97 root nets from the tree builder's
rules to one with double spacing on M4 to M7 only (R37), dropped their
wires and routed the top again in the router's ECO mode. After the first
pass the router counted 270 markers, none on M1 or M2 (80 M4 spacings,
51 M4 and M5 shorts, the rest on M3 to M7), against 359 before, of which
233 were these nets' M1 and M2 spacings to the rails. The second pass
ended at 46, and the router's final count was 41: 36 M5 and M6 shorts,
3 M7 spacings, 1 M4 and 1 M7 short, none on M1 or M2. The 41 markers were not traced net by net; the
shorts lie on the layers of the tie-net shorts of the ECO before.
