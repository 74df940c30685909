Closure: whole build of fbefbf1 (leaf buffers, second round of the second ECO)
==============================================================================

The run of record from this point. It measures, in one build of the top,
the flow fixes that the whole build of 88f10a4 called for (run record
"Closure: whole build of 88f10a4 from a clean clone"):

- R37: the register trees' 97 root nets on a rule with double spacing on
  M4 to M7 only (commit 43d697a).
- R38: the tile's timing views written with ``scan_en`` free (43d697a).
- R39: leaf clock buffers of the top's register trees moved beside their
  registers when more than 25 um from their centroid (fbefbf1).
- R40: a second round of the second ECO, on the first round's own
  extraction (fbefbf1).

The build was then carried on, in the same clone, with the port skew ECO
of commit 6444233 (R43; section "Port skew ECO" below), and that last
stage's database is the run of record: the sections up to "Project
checks" are of the build of fbefbf1 as it first stood, and the section
"Port skew ECO" gives what changed.

How it was built
----------------

On this machine, in a fresh clone with an empty ``build/``:

1. The tile was taken from the whole build of 88f10a4: its databases,
   GDS, SPEF and abstract, copied. The tile's flow has not changed since
   that commit except for ``flow/tile_view.tcl`` (R38), so its timing
   views were deleted and rebuilt, from the copied ``final.odb``. That
   build had repeated the tile's record to the tenth of a picosecond.
2. ``make NUM_CORES=12 TILE_VIEW_DB=final.odb build/npd_top/5_place.odb``
   at commit 37a5a3c: the tile's three timing views and the top's
   synthesis, floorplan, grid, scan and placement, 549 s. The flow
   files of these stages are the same at fbefbf1.
3. ``make NUM_CORES=12 SIGNOFF_TILE_JOBS=3 SIGNOFF_JOBS=12 signoff`` at
   commit fbefbf1, from 09:39 to 12:47 UTC, 11,235 s (3 h 7 min), exit
   status 2: the top's tree to its GDS, the tile's sign-off beside it,
   the top's sign-off and the project's checks.

So this is not a clean-clone run: a release run has to repeat it from a
clean clone in one ``make signoff``. The top's sign-off was then run again
from the checkout at 5c61e61, on this build, with ``--record`` and the
misses below in ``signoff/pending``.

Tile
----

SIGNOFF PASS, 27 checks passed, as recorded.

Top stages
----------

Logs in ``build/npd_top/logs/``, 12 threads.

=========================  ==================================================
stage                      figures
=========================  ==================================================
placement                  setup -82.2 ps at SS (the compactor's work
                           registers; -4.1 ps in the build of 88f10a4, on
                           views without the arcs to ``scan_out`` and the
                           checks at ``scan_en``, and with one table
                           template on another load index)
tree                       41 leaf buffers moved beside their registers
                           (R39), among them the dealer's
                           ``clkbuf_4_5_0`` (89.8 um) and ``clkbuf_4_4_0``
                           (75.1 um) and the res_queue's gated leaves (28
                           to 56 um); after repair setup +7.6 ps at SS,
                           hold -36.4 ps at SS and -25.2 ps at FF
global route, after        setup -3.8 ps at SS; hold -11.8 ps at SS and
repair                     -16.1 ps at FF
detailed route             4,655 violations after the first pass, 42 after
                           30 passes; extracted: setup +18.0 ps at SS, hold
                           -8.9 ps at SS and -14.5 ps at FF
first ECO                  155 hold cells; 42 router violations; setup
                           +18.0 ps at SS, hold -2.2 ps at SS and -15.1 ps
                           at FF. The build of 88f10a4 left 359 here, 233 of
                           them on the root nets' rule (R37)
second ECO, repair         44 cells at FF, none at TT or SS
second ECO, route          1,851, 24, 22, 9, 9 and 0 violations (the build
                           of 88f10a4: 2,395 down to 0 in 17 passes)
after the second ECO       setup +18.0 ps at SS; hold +3.9 ps at SS, +0.1
                           ps at FF (the flow's own timing)
second round (R40)         nothing to repair at FF, TT or SS with the 5 ps
                           margin (RSZ-0064 at FF: the paths under it give
                           no setup); its route pass found 0 violations
=========================  ==================================================

Sign-off of the top
-------------------

From ``make signoff`` (``build/signoff/npd_top.log``): SIGNOFF FAIL, 23
checks passed. Failed: ``slack``, ``crossings``, ``constrained`` and
``clocks``; open: ``electrical`` and ``goals``.

- ``slack``, ``crossings`` and ``constrained`` failed only on pending
  rows that matched nothing: hold now passes at every corner (SS +3.9 ps,
  TT +4.9 ps, FF +0.1 ps), and the 80 ``scan_out`` crossings and ports
  are timed (R38). Setup: +18.0 ps at SS, +163.5 ps at TT and +240.5 ps
  at FF.
- ``clocks``: the clock-pin transition at TT is 35.5 ps, within 60 ps
  (72.4 ps in the build of 88f10a4, R39). Port skew at SS fails: 47.8 ps
  (at most 47.15 ps) at ``u_res_queue/res_data[32]`` CLK, at 629.5 ps
  against the port registers' mean of 677.3 ps, 18 of 207 port registers
  over. The res_data registers were already the earliest port registers
  in the build of 88f10a4 (43.9 ps), and R39 moved the res_queue's output
  leaves 28 to 43 um nearer their registers, which made these clocks
  earlier. TT (33.8 ps) and FF (25.7 ps) pass. Read from this build's
  ``final.odb`` and SPEF at SS (``report_checks -format
  full_clock_expanded`` through ``res_data[32]``): these registers hang
  two buffers below the res_queue's output gate (``clkbuf_0`` with fanout
  8, then the moved leaf ``clkbuf_3_0_0`` with fanout 9), and the gate
  hangs from ``clkbuf_leaf_8_clk`` through two delay buffers that the tree
  builder added; the ungated trees of the other port registers are deeper.
  The tree stage does not balance the port registers against their mean.
- ``electrical``: 133 pins over the 320 ps slew limit at SS, 83 at TT and
  73 at FF, worst 557 ps at ``u_compactor/g_capture[2].bits[16]`` D, on
  the over-array nets (R7).
- ``goals``: the die area against the locked bound, as before.
- ``routing``, ``lvs`` and ``drc`` pass; ``ir``: 1.47% on VDD (10.3 mV)
  and 1.03% on VSS (7.2 mV); ``levels``, ``macros``, ``record`` and the
  rest pass.

With ``--record`` from the checkout at 5c61e61, on this build and with
these misses in ``signoff/pending``: SIGNOFF OPEN, 26 checks passed (the
locked limits compared, ``lock`` passes); open: ``clocks``, ``electrical``
and ``goals`` (``runs/signoff.csv``).

Project checks
--------------

=========================  ==================================================
check                      result
=========================  ==================================================
``make checks``            FAIL on two. Inter-tile clock skew 36.1 ps at
                           SS, 23.0 ps at FF and 10.0 ps at TT (limit 25
                           ps; 38.0, 31.9 and 22.0 ps in the build of
                           88f10a4). Over-array nets: 5 kinds of miss on
                           1,544 nets (775 of 1,024 ``rmap_bits`` nets,
                           worst far-end slew 557.0 ps; the longest net,
                           348.9 um, is a scan net to
                           ``u_tile_0_1/scan_in[0]`` with 837.5 ps). SLVT
                           share 17.8% (tile) and 5.5% (top), tile
                           utilization 64.5% and the 1,422 slice registers
                           pass
``make flat-timing``       FAIL in func at every corner; shift passes at
                           every corner. SS: setup -74.9 ps from the port
                           ``scan_in[5]`` to a scan input of
                           ``u_tile_0_1`` (the func constraints time the
                           scan inputs; 389 ps on the 348.9 um net), -30.0
                           ps on a second such path, -6.8 ps inside the row
                           0 tiles (``u_output/positive[1]``). TT: hold
                           -0.0 ps (rounded) from ``u_tile_3_2`` into the
                           compactor. FF: hold -5.3 ps at scan inputs inside
                           the row 0 tiles. Neighbor crossings are met at
                           every corner (worst hold +18.5 ps at FF)
``make reset-x``           PASS at both levels
``make scan-shift``        PASS at both levels
=========================  ==================================================

Closure figures and hand-off views
---------------------------------

On this build, in the clone, at 3 threads:

- ``make closure`` at fbefbf1: PASS, all five reports written; the
  neighbor and limit tables of ``doc/closure.rst`` now come from it.
- ``make handoff HANDOFF_ALLOW_UNSIGNED=1``: HANDOFF PASS for both levels;
  the top's manifest names its sign-off verdict (FAIL in the clone's
  ``make signoff``, before the pending list was brought up to date).
- ``make check-top-liberty``: on the views of fbefbf1, FAIL at SS, one of
  1,598 arcs outside the tolerance (``cfg_ack`` from ``cfg_clk``, +8.4 ps
  against 7.9 ps), and PASS at FF. The cause was the views' output pin
  capacitance (R41). With the hand-off views of f5824a9, which set it to
  zero, and the rest of this build unchanged: PASS at SS (largest
  difference +5.4 ps, ``syn_ready``) and at FF (+5.0 ps).

Port skew ECO
-------------

``runs/trials/port_skew_eco.tcl`` ran first on a copy of this build's
``11_touch.odb`` at 10 threads: one BUFx2 between the output gate's GCLK
and ``clkbuf_0_u_res_queue/output_clk``, at (318.38, 45.36) um, the
router's pass over the die (0 violations, 30 minutes), extraction, the
finish stage, and ``signoff run --only clocks,slack,electrical``: port
skew 33.0 ps at SS (``res_data[32]`` at 644.6 ps against a mean of 677.7
ps), 27.2 ps at TT and 24.5 ps at FF, 0 of 207 port registers over;
setup and hold as before to the tenth of a picosecond; the same 133 slew
pins.

The same script became the flow's stage ``flow/top_skew.tcl``
(``12_skew.odb``, commit 6444233). In this clone, ``make NUM_CORES=12
TILE_VIEW_DB=final.odb gds-top`` ran it and the finish and GDS stages on
this build, from 14:04 to 14:29 UTC: the same cell at the same place, 0
router violations, and the flow's timing as before (setup +18.0 ps at SS,
hold +3.9 ps at SS and +0.1 ps at FF). Then, on that database:

- The top's sign-off with ``--record`` from the checkout at f632a93, with
  the port skew row gone from ``signoff/pending``: SIGNOFF OPEN, 27
  checks passed (``lock`` passes); open: ``electrical`` (the same 133
  slew pins at SS, R7) and ``goals`` (die area). ``clocks`` passes: port
  skew 33.0 ps at SS, 27.2 ps at TT and 24.5 ps at FF, clock-pin
  transition 35.5 ps at TT. Setup +18.0 ps at SS, +163.2 ps at TT and
  +240.3 ps at FF; hold +3.9 ps at SS, +4.9 ps at TT and +0.1 ps at FF.
  IR drop 1.47% on VDD and 1.03% on VSS. Routing, LVS and DRC pass
  (``runs/signoff.csv``).
- ``make checks``: the same figures as before (inter-tile skew 36.1 ps at
  SS, 23.0 ps at FF, 10.0 ps at TT; the same over-array misses; SLVT,
  utilization and slices pass). ``make reset-x scan-shift``: PASS at both
  levels.
- ``make flat-timing``: FAIL in func at every corner, shift passes. SS:
  setup -73.9 ps at the same scan input of ``u_tile_0_1`` from
  ``scan_in[5]`` (the port budget counts from the new mean), -6.8 ps
  inside the row 0 tiles; TT: hold -0.0 ps from ``u_tile_3_2``; FF: hold
  -5.3 ps at scan inputs inside the row 0 tiles. Neighbor crossings as
  before.

Trial: the second round on the build of 88f10a4
------------------------------------------------

Before this build, the second round (R40) ran by hand at 4 threads on a
copy of the build of 88f10a4's ``10_fix.odb`` and ``10_fix.spef``, with
the settings of ``mk/top.mk``. FF and TT: nothing repaired (FF hold +0.1
ps, TT +2.5 ps before the repair). SS: hold -5.4 ps before, 4 hold
buffers, +1.9 ps on the estimate (RSZ-0064: not all within the 5 ps
margin). The route step found 141 violations after the router's first
pass over the whole die and 0 at the end, in 82 minutes; after its
extraction the flow's timing read SS setup -0.8 ps and SS hold -1.5 ps on
one endpoint, FF hold +0.1 ps. The round took -5.4 ps to -1.5 ps there
and did not close it.

The tree stage with R39 ran the same way on a copy of that build's
placement, through global route: 34 leaves moved, and the tree and
global-route figures stayed within the flow's spread (worst tile
registers against the strip's 29.7 ps at SS and 26.7 ps at FF at global
route, against 31.5 and 33.3 ps; setup -12.2 ps at SS against -3.9 ps, on
the compactor's work registers in both).

Pictures
--------

``npd_top_routed.png`` and ``npd_top_nets.png`` are of this build
(``build/npd_top/final.png`` and ``final_nets.png``).
