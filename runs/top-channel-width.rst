Top: channels of 9.984 um
=========================

The specification allows channels between tiles of 10 um at most. The top's
floorplan had 10.08 um (210 tracks of 0.048 um), and the floorplan check
measured no channel, so nothing caught it. The channels and the keep-out
ring, which share one setting in ``flow/floorplan_top.tcl``, are now
9.984 um (208 tracks), the widest width on the 0.048 um grid within the
limit. This record covers the check, the placed top, the release run of
f34e07c, which rebuilt both levels with the new outline, the fix of the
router shorts that it met (R53), and the run of the fix from global route.

Outline
-------

=======================  ======================  ======================
Figure                   10.08 um channels       9.984 um channels
=======================  ======================  ======================
tile pitch               85.68 um                85.584 um
array                    332.64 um square        332.352 um square
array's lower edge       y 102.192 um            y 102.096 um
die                      352.8 x 444.912 um      352.32 x 444.432 um
die area                 156,964.95 um2          156,582.28 um2
=======================  ======================  ======================

The die area goal of the top is 156,961 um2 at most. The strip, the SRAMs
of the syndrome buffer, and the west, east and supply pins keep their
places. The queue SRAMs move 0.48 um west with the east edge, and the
south pins of the tile scan groups and of the middle group move with the
tile columns (``clk`` from x 140.892 to 140.652 um).

Check
-----

``scripts/check_floorplan.tcl`` now measures on the placed top the gap
between every pair of neighboring tiles (24 channels) and fails on one over
10 um. On a placed top of commit c258db7 (``make place-tile abstract-tile
place-top`` in a clean clone, 3 threads), which has the old channels::

    FAIL 24 of 24 channels between tiles over 10 um, widest 10.080 um (east of 10.08,359.232)
    8 passed, 1 failed

In the CI run of e0f7819, on the new placement::

    PASS 24 channels between tiles, widest 9.984 um, at most 10 um
    9 passed, 0 failed

``make check-floorplan-bad`` moves the placed top's tiles to a pitch of
85.68 um (``tests/cases/floorplan_bad/wide_channels.tcl``) and requires
the failure::

    FAIL 24 of 24 channels between tiles over 10 um, widest 10.080 um (east of 9.984,359.136)
    check_floorplan failed on the wide channels, as it must

Release run of f34e07c
----------------------

``make signoff`` from a fresh clone of f34e07c, 12 threads, started at
17:34 UTC on 2026-12-26. The tile does not change with the outline, and
its sign-off gave SIGNOFF PASS with 26 checks, as in the run of d493912
(setup +0.4 ps at SS, hold +1.1 ps at FF).

The top's stages:

==========================  ===================================================
Stage                       Result
==========================  ===================================================
tree, after repair          setup +6.8 ps at SS, hold -22.5 ps at SS
global route, after repair  setup -0.1 ps at SS, no overflow (M7 at 11.8%)
detailed route              52 router violations; extracted setup -1.4 ps at
                            SS, hold -16.4 ps at SS and -15.1 ps at FF
first ECO                   241 cells; 79 router violations; setup +13.2 ps
                            at SS, hold -9.9 ps at SS and -10.0 ps at FF
second ECO                  16 router violations; setup +12.1 ps at SS, hold
                            +12.2 ps at SS and +7.6 ps at FF
==========================  ===================================================

Every router violation of the detailed route, and every one left after the
second ECO, lies on the tie nets of the tiles in columns 1 and 2
(``tile_tie_1_net``, ``_2``, ``_5``, ``_6``, ``_9``, ``_10``, ``_13`` and
``_14``). These nets hold the neighbor inputs on the edges between the two
columns, where the X half of the grid meets the Z half and no tile has a
neighbor. From the detailed route's report::

    violation type: Short
        srcs: inst:u_tile_2_2 net:tile_tie_5_net
        bbox = (181.2480, 213.3490) - (181.2720, 213.4330) on Layer M5
    violation type: Short
        srcs: obstruction:  net:tile_tie_5_net
        bbox = (181.2370, 213.3760) - (181.3060, 213.4080) on Layer M6

The pin is ``u_tile_2_2/west_event_in[6]``, an M4 pin from x 181.152 to
181.44 um at the tile's west edge. The router reached it through a via up
to M5 on the last M5 track inside the tile (x 181.26 um), against the
tile's M5 and the top's M6 obstructions. This is the fault that the route
stage already mended for the east column's east edge with a 0.3 um M5
obstruction inside that edge. With 10.08 um channels the edges between
columns 1 and 2 routed clean; with 9.984 um they do not.

Trial of a fix
--------------

The route stage's fix for the east column was extended, in a trial, to
every tile edge that holds a tied input, found by the pins of the
``tile_tie_*`` nets: the 0.3 um M5 obstruction inside the west edges of
columns 0 and 2 and the east edges of columns 1 and 3, 16 edges in all::

    == M5 obstruction along 16 tile edges with tied inputs: {u_tile_0_0 west} {u_tile_0_1 east} ...

The obstructions were added to a copy of this run's ``8_route.odb``, and
the second ECO's route step (``flow/top_fix.tcl`` with
``NPD_FIX_STEP=route``, 12 threads) routed again the nets of the route's
violations, the eight tie nets. Its first attempt stopped on DRT-1231 at
``u_dealer/g_lane[2].lane[25]$_DFF_P_/SE``, as the first ECO of the run
had, and the second attempt went from 188 violations after the first pass
to 120, 99 and 80, to 72 after 31 passes and to 55 after 52, more than
the 52 that the route stage had left without the extra obstructions. The
trial was stopped there, before its report of violations was written, so
where the 55 lie was not read. The change is not in the flow.

Fix: obstructions before pin access
-----------------------------------

The trial's obstructions were added after the global route stage had run
``pin_access``, whose access points are kept in the database and read
again by every later route, so the via up from each pin stayed a valid
access point for the router. The global route stage
(``flow/top_grt.tcl``) now finds every tile edge that holds a pin of a
``tile_tie_*`` net and, before ``pin_access``, obstructs M5 and M7 over
the inner 1 um of that edge::

    == M5 and M7 obstructions 1 um inside 16 tile edges with tied inputs

The M5 obstruction covers each tied pin (0.288 um long), so that its only
access point is the planar one on M4 from the channel, and the M7
obstruction keeps the tie nets' trunks out of the tiles' edges. M6 stays
open, since the over-array wires in the reserved bands cross these edges.
The route stage's 0.3 um M5 strip on the east edge and the second ECO's
M5 to M7 strip there are taken out, as the new obstructions include both
edges. The second ECO's obstructions between the power via pads are now
marked by a block property, since an M7 obstruction in the database no
longer means that they are made.

Run of 5ce9cfd from global route
--------------------------------

The fix changes the top's stages from global route on, so the clone of
the release run of f34e07c was brought to 5ce9cfd and ``make signoff``
run again in it (12 threads, from 01:10 UTC on 2026-12-27). Synthesis,
the floorplan, placement and the tree of that run stand, since their
inputs did not change. The tile's sign-off ran again beside the top and
gave SIGNOFF PASS with the same figures.

==========================  ================================  ================================
Stage                       f34e07c                           5ce9cfd
==========================  ================================  ================================
global route, after repair  setup -0.1 ps at SS, no overflow  setup +19.3 ps at SS, no
                                                              overflow (M7 at 11.9%)
detailed route              52 router violations; setup       0 router violations after 7
                            -1.4 ps at SS, hold -16.4 ps at   passes; setup +38.4 ps at SS,
                            SS and -15.1 ps at FF             hold -12.4 ps at SS and
                                                              -14.3 ps at FF
first ECO                   241 cells, 79 router violations;  233 cells, 0 router violations;
                            setup +13.2 ps at SS              setup +38.5 ps at SS, hold
                                                              -3.5 ps at SS and -8.9 ps at FF
second ECO, hold sessions   not read                          160 cells; hold +3.8 ps at FF,
                                                              +10.0 ps at TT, +11.2 ps at SS
                                                              (estimates on the new cells)
second ECO, route           16 router violations              stopped in its second attempt,
                                                              187 router violations after 61
                                                              passes
==========================  ================================  ================================

The tie nets now route clean: no violation of the detailed route or of
the first ECO lies on them.

The second ECO's route (``top_fix_route.log``) did not converge. Its
first attempt stopped after two passes (695 and 197 violations)::

    [ERROR DRT-1231] Pin u_compactor/g_capture\[2\].bits\[38\]$_DFF_P_/SE does not have access point
    == ECO route attempt 1 stopped: DRT-1231
    == wires of u_compactor/net7102 dropped for pin u_compactor/g_capture\[2\].bits\[38\]$_DFF_P_/SE, routing again

The second attempt went from 887 violations to 387, 364 and 246, reached
208 after ten passes, and stayed at 186 or 187 from the 20th pass to the
61st. The run was stopped in the 62nd, three passes short of the router's
limit. By layer, at 187::

    Viol/Layer          M2     M3     M4     V4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      7      0      0      9      0
    EOL                  5      4      3      0      0      1      0      1
    Metal Spacing        5      9      1      0      0      0      0      5
    Short               48      9      3      0      1      5      0     15
    eolKeepOut          24     12     14      0      0      3      0      3

The router writes its report of violations only at its end, so where they
lie was not read. Two differences from the run of f34e07c were found by
reading the route's input, not by measuring their effect. The first ECO
left no violation, so this route routed no net again from a new global
route (``== 0 nets routed again``), where that of f34e07c routed again
the nets of the first ECO's 79 violations. And 10 M7 segments of eight
nets that the detailed route laid between the power via pads over the
tiles, where the second ECO then puts its obstructions, cross those
obstructions in the route's input (a DEF of ``10_fix_ss.odb``):
``dist_data[0]``, ``rmap_bits[267]``, ``rmap_bits[590]``,
``rmap_bits[779]``, ``rmap_sel[5]``, ``rmap_sel[9]``,
``scan_en_column_0_net`` and ``test_mode_column_0_net``. The M2 shorts
and end-of-line markers may instead lie among the compactor's capture
flops, where the pin without an access point is and where the hold
sessions put most of their 160 cells. Which of these holds is open
(R54).

What was not run
----------------

The run was stopped at 06:11 UTC in the second ECO's route, 5 h 1 min
after it started, since the router's last passes would have ended after
the session. The second round of the second ECO, the port skew ECO,
the GDS, the top's sign-off, the project checks and the hand-off views on
the new outline were not run. The router's report of R54, its fix and a
whole run with it are the next work.
