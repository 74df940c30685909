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

Second ECO route: where the violations lie
------------------------------------------

The router writes its report only at its end, so the route step was run
again on the same input (``10_fix_ss.odb`` of the run of 5ce9cfd, 4
threads) with the router stopped after its second pass. That run already
held the second row of the trials below, the nets over the pad columns
routed again, and ended with 223 violations in three groups:

=============================================  ==========  ======================
Where                                          Violations  Main kinds
=============================================  ==========  ======================
strip, x 215 to 245 um, y 78 to 95 um          123         M2 shorts (42), M2
                                                           end-of-line keep-out
                                                           (27)
over the tiles, on M6 and M7 against the       27          shorts with the
obstructions between the power via pads                    obstructions and VDD
elsewhere                                      73          mixed
=============================================  ==========  ======================

The first group lies among the compactor's capture flops. The FF hold
session released 117 over-array nets (``rmap_bits``) and put 136 buffers at
their capture flops, 66 of them between x 220 and 245 um, most in the
three rows just below the block of capture flops (y 84.51 to 85.05 um,
filled from 18 to 40% before the session to 29 to 59% after). The shorts
are between the buffers' nets and the compactor's own nets and capture
clocks::

    Short M2 net:clknet_3_1_0_u_compactor\/g_capture\[2\].capture_clk net:u_compactor/net10386 223.1230 85.2660
    Short M2 net:u_compactor/_0300_ net:u_compactor/net10390 222.8350 84.8160

The global route of the later run of 6f3d4a6 (below) reports its only
congested cells in the same place, before any of these buffers exist::

    comment: capacity:24 usage:25 overflow:1
    bbox = (226.8600, 85.5000) - (227.4300, 86.0700) on Layer -

The second group is the one read from the route's input: over-array nets
whose wires and guides the detailed route stage had laid where the second
ECO then put its obstructions, for example::

    Short M7 obstruction:  obstruction:  net:rmap_sel\[9\] 134.3650 107.7650 134.3680 110.6350

The pin without an access point, ``u_compactor/g_capture[2].bits[38]``, is
in the block of capture flops (x 231.336 um, y 90.99 um), which is fully
packed. No cell next to it was added or moved by the second ECO.

Trials
------

Each trial runs the second ECO on the first ECO of the run of 5ce9cfd.
Counts are after the router's first and second passes.

=================================================  =======  ========  =====================
Trial                                              1st      2nd       Notes
=================================================  =======  ========  =====================
as in the flow of 5ce9cfd (12 threads)             695      197       48 M2 shorts
nets with M7 guides over the pad columns routed    959      223       M6 shorts 4 to 25;
again (71 nets; 12 threads)                                           the cluster as before
the same and one free site on each side of every   998      249       54 M2 shorts
new cell (8 threads)                                                  after the 2nd
the pad obstructions taken out (8 threads)         685      not run   79 M2 shorts, as with
                                                                      them; M7 shorts 22
                                                                      to 12
hold margin 5 ps at FF, no pad obstructions in     434      105       75 buffers at FF;
the second ECO (7 threads)                                            63 among the capture
                                                                      flops, 30 M2 shorts
=================================================  =======  ========  =====================

The padding spread the new cells (no two of them abut) but kept them in
the same rows, and the M2 shorts stayed. The route as in the flow, the
padding trial and the 5 ps trial (run on to its third pass with 7 threads)
stopped on DRT-1231 at the same pin in their third pass; the second trial
was stopped in its third pass. With a margin of 3 ps at FF
the session adds 42 buffers, and with none 25; neither was routed.

Fix
---

Two changes, neither of which removes every cause:

- The obstructions between the power via pads are made in the global
  route stage (``flow/top_grt.tcl``), before pin access, in place of the
  second ECO, so that every route lays its wires and guides around them::

      == 604 M7 obstructions between the power via pads over the tiles (2709 pads in all)

- The second ECO's hold margin at FF is 5 ps in place of 10 ps, which
  halves the buffers among the capture flops. Its second round still
  repairs, on the extracted result, what the route takes below 5 ps.

The trial of the route with the guides over the pad columns and the trial
of the padding are not in the flow.

Run of 6f3d4a6 from global route
--------------------------------

The obstructions change the top from global route on, so ``make
TILE_VIEW_DB=final.odb gds-top`` ran again in the same clone from 09:24 UTC
on 2026-12-27, with 8 threads. It started at c489657, and the second ECO's
sessions read the margin of 6f3d4a6, which changes only that stage.

==========================  ================================  ================================
Stage                       5ce9cfd (12 threads)              6f3d4a6 (8 threads)
==========================  ================================  ================================
global route, after repair  setup +19.3 ps at SS, no          setup +1.4 ps at SS, hold
                            overflow (M7 at 11.9%)            -20.7 ps at SS and -16.9 ps at
                                                              FF; no overflow in the layer
                                                              table (M7 at 12.4%)
detailed route              0 router violations after 7       0 router violations after 8
                            passes; setup +38.4 ps at SS,     passes; setup -6.2 ps at SS,
                            hold -12.4 ps at SS and           hold -23.9 ps at SS and
                            -14.3 ps at FF                    -21.8 ps at FF
first ECO                   233 cells, 0 router violations;   292 cells, 0 router violations
                            setup +38.5 ps at SS, hold        after 4 passes; setup +8.8 ps
                            -3.5 ps at SS and -8.9 ps at FF   at SS, hold -12.9 ps at SS and
                                                              -15.7 ps at FF
second ECO, hold sessions   136, 22 and 2 cells at FF, TT     83, 57 and 6 cells; hold -9.3
                            and SS                            ps at FF after its session
                                                              (RSZ-0064), +10.2 ps at TT,
                                                              +11.8 ps at SS (estimates on
                                                              the new cells)
==========================  ================================  ================================

The obstructions cost setup: the detailed route's extracted setup at SS
fell from +38.4 ps to -6.2 ps, and the first ECO brought it back to
+8.8 ps. The FF session did not reach its margin::

    [INFO RSZ-0046] Found 90 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and the TT session, with its 10 ps margin, then added 57 cells where the
run of 5ce9cfd had added 22, so the second ECO adds 146 cells in all
against 160. Why the FF repair stopped short was not read.

Second ECO's route
------------------

The route of the hold sessions' 146 cells ran with 8 threads until the
session that ran it ended, in its fifth pass. It ran again from the same
``10_fix_ss.odb`` with 12 threads, as ``mk/top.mk`` calls it
(``flow/top_fix.tcl`` with ``NPD_FIX_STEP=route``), and gave the same
counts in the four passes that both reached. It went through the third
pass, where every route with the 136 buffers of a 10 ps margin had stopped
on DRT-1231, and converged in 39 minutes:

=====================  ===  ===  ===  ==  ==  ==  =  =  =
Pass                   1    2    3    4   5   6   7  8  9
=====================  ===  ===  ===  ==  ==  ==  =  =  =
router violations      672  124  140  40  14  14  3  3  0
=====================  ===  ===  ===  ==  ==  ==  =  =  =

::

    [INFO DRT-0199]   Number of violations = 0.
    == 0 router violations
    == after the second ECO (10_fix) ss setup WNS 9.1 ps TNS 0.0 ps, hold WNS 11.9 ps TNS 0.0 ps
    == after the second ECO (10_fix) ff setup WNS 234.3 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps

Release run of 6f3d4a6
----------------------

``make signoff`` with ``SIGNOFF_FLAGS=--record`` and 12 threads then ran
on in the same clone from 13:39 UTC. Its stages up to the second ECO's
route are the ones above; the earlier ones stand from the release run of
f34e07c, since their inputs did not change. The tile's sign-off ran again
beside the top and gave SIGNOFF PASS with 26 checks and the same figures.

The second round of the second ECO had work in this build. Its FF session
released two over-array nets (``rmap_bits[68]`` and ``rmap_bits[56]``) and
added 8 buffers, seven among the capture flops of tile column 3 (x 315 to
336 um) and one at x 217 um, which took FF hold from +2.4 ps to +5.0 ps.
The TT and SS sessions added none. Its route left 22 violations after the
first pass (all on M2 and M3), 1 after the second and none after the
third. The port skew ECO's route ended with no violation after four
passes.

The top's sign-off (``build/signoff/npd_top.log``)::

    FAIL  slack        36 of 37 items passed, 49 s
            fail pending/hold/*/FF: nothing fails under the pending row npd_top:slack:hold/*/FF: remove the row
    FAIL  clocks       16 of 17 items passed, 163 s
            fail pending/slew/*/TT: nothing fails under the pending row npd_top:clocks:slew/*/TT: remove the row
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row npd_top:goals:die_area_um2: remove the row
    SIGNOFF FAIL npd_top (not signed off): 24 passed; failed: slack, clocks, goals; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The three failures are pending rows under which nothing fails any more,
and the rows were taken out of ``signoff/pending``. The one open check is
the over-array slew (R7).

==========================  ==================================  ==================================
Figure                      release run of d493912 (10.08 um)   release run of 6f3d4a6 (9.984 um)
==========================  ==================================  ==================================
die area                    156,964.95 um2, over 156,961        156,582 um2
setup, func                 SS +1.7, TT +141.8, FF +217.7 ps    SS +4.4, TT +142.4, FF +219.3 ps
hold, func and shift        SS +1.5, TT +0.6, FF -1.4 ps        SS +11.9, TT +10.9, FF +5.0 ps
clock-pin transition, TT    66.1 ps (fails, at most 60)         35.8 ps
port skew on clk            SS 40.7, TT 32.8, FF 27.8 ps        SS 40.3, TT 32.7, FF 30.2 ps
slew over 320 ps            125 pins at SS, worst 553.8 ps      162 pins at SS, worst 539.3 ps
static IR drop              VDD 0.96%, VSS 0.92%                VDD 0.92%, VSS 0.80%
routing, DRC, LVS           pass                                pass
standard cell area          2,129 um2                           2,077 um2
==========================  ==================================  ==================================

The hold miss at FF of R49 and the clock-pin transition at TT of R51 do
not recur in this build, but neither cause was changed: the first depends
on which over-array nets the second round finds below its margin, and the
second on the leaf that the tree builder gives ``u_res_queue/res_marker``.

Project checks
--------------

Run by ``make signoff`` after the sign-off runs, on the same build:

=====================  ======  =============================================
Check                  Result  Figures
=====================  ======  =============================================
``check-vt``           pass    SLVT tile 17.8%, top 5.4%
``check-utilization``  pass    tile 64.4%
``check-slices``       pass    1,422 of 1,422 registers in their bands
``check-clock-skew``   fail    tile clk pins 27.2 ps apart at SS, 20.5 ps
                               at TT, 32.5 ps at FF (R22)
``check-over-array``   fail    5 kinds of miss on 1,544 nets, 798 of 1,024
                               ``rmap_bits`` nets, worst far-end slew
                               578.4 ps on a scan net (R7)
``flat-timing``        fail    SS setup -15.0 ps from ``res_ready`` (R50);
                               hold from row 3 into the strip +6.9, +3.7
                               and -0.5 ps at SS, TT and FF (R48)
``reset-x``            pass    both levels
``scan-shift``         pass    every chain shifts as traced, longest tile
                               chain 609 flops, top 841
=====================  ======  =============================================

This is the first whole run with the unit fix of R48. Its flat hold miss
at FF is -0.5 ps at ``u_compactor/g_capture[14].bits[2]``, from tile 3_2,
against -5.0 ps in the release run of d493912. The flat setup miss is the port
path that sign-off meets by 4.4 ps, timed against the wrong reference
register (R50).

After the run
-------------

In the same clone and build, ``make handoff-tile``, ``make -o handoff-tile
HANDOFF_ALLOW_UNSIGNED=1 handoff-top``, ``make check-top-liberty`` and
``make closure`` passed (HANDOFF PASS at both levels, the top's views
marked not signed off; the top's Liberty within the tolerance at SS and
FF, largest difference -2.4 ps; all five closure reports written), and
``make handoff-commit-views`` and the pictures followed.

With the three rows taken out of the pending list (e802980) and this run's
figures committed to ``runs/signoff.csv`` (af5cc25), the top's sign-off
ran again on the same build from a clone of af5cc25 (8 jobs, 28 minutes)::

    PASS  slack        36 of 36 items passed, 84 s
    PASS  clocks       16 of 16 items passed, 258 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN npd_top (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

A run from the clone of e802980, before the new figures were committed,
failed only ``record`` (cell area 2,077.3 um2 against the 2,128.9 um2
recorded from the run of d493912).

What was not run
----------------

The build was not repeated from an empty ``build/``: the stages up to the
tree are those of the run of f34e07c. Still open for R54: the capture flop
blocks stay crowded, where the global route reports its only congested
cells and where the second round's route began with 22 M2 and M3
violations. The FF hold session's RSZ-0064 was not read. DRT-1231 did not
recur in this run.
