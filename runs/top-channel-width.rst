Top: channels of 9.984 um
=========================

The specification allows channels between tiles of 10 um at most. The top's
floorplan had 10.08 um (210 tracks of 0.048 um), and the floorplan check
measured no channel, so nothing caught it. The channels and the keep-out
ring, which share one setting in ``flow/floorplan_top.tcl``, are now
9.984 um (208 tracks), the widest width on the 0.048 um grid within the
limit. This record covers the check, the placed top and the release run
of f34e07c, which rebuilt both levels with the new outline.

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

What was not run
----------------

The release run was stopped in the second ECO's second round, after
5 h 2 min, because its routing could no longer come out clean and the
top's sign-off would not have finished inside the session. The top's
sign-off, the project checks and the hand-off views on the new outline
were not run. A fix of the tie-net shorts and a whole build with it are
the next work.
