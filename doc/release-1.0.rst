Hachioji-NPD 1.0 release notes
==============================

Release 1.0 of the neural predecoder partition is ``npd_top`` with sixteen
copies of the hardened tile ``npd_tile`` and six SRAMs, in ASAP7 at a
943 ps clock.

Release state: not released. The second release run, of commit d493912,
signed off the tile (SIGNOFF PASS). The top's sign-off failed on two
misses that were not on its pending list when the run started: hold at FF
on one over-array endpoint (-1.4 ps) and the clock-pin transition at TT
on one register (66.1 ps against 60 ps). A release run fails on such
misses, so there is no ``v1.0`` tag. Both misses are now in the pending
list with their cause, and a third release run is needed once they are
fixed. The hand-off views in ``handoff/`` are those of this run, and the
top's manifest says that it is not signed off. The top's outline has
changed since (see "Third release run"), so its views are of the old
outline.

What the release contains
-------------------------

=========================  ==================================================
Part                       Where
=========================  ==================================================
RTL, frozen at 325a177     ``rtl/``
testbench, SRAM models,    ``tb/``, ``model/``, ``tests/cases/``
reference model and cases
constraints of both        ``constraints/``
levels, func and shift
flow from synthesis to     ``flow/``, ``Makefile``, ``mk/``
GDS, with the ECO stages
sign-off configuration     ``signoff/``, ``designs/``
and pending list
project checks             ``scripts/``, ``tb/scan_shift/``, ``tb/reset_x/``
hand-off text views        ``handoff/npd_tile/``, ``handoff/npd_top/``
specification and notes    ``doc/plan.rst``, ``doc/interface.rst``,
                           ``doc/integration.rst``, ``doc/closure.rst``,
                           ``doc/design_review.rst``
run records and pictures   ``runs/``
=========================  ==================================================

The layout, the netlists and the SPEF of both levels are not committed.
``make signoff`` and then ``make handoff HANDOFF_ALLOW_UNSIGNED=1``
rebuild them from the committed files, and the manifests in ``handoff/``
give the checksums that the release run's build produced.

The release run
---------------

On this machine (15 cores, 48 GiB), in a fresh clone of commit d493912
with an empty ``build/`` on a local disk, every file of the clone given
the same modification time first, so that ``make`` takes no committed
file for newer than another::

    taskset -c 0-11 make NUM_CORES=12 SIGNOFF_TILE_JOBS=3 SIGNOFF_JOBS=12 \
        SIGNOFF_FLAGS=--record signoff

It started at 06:01:28 UTC on 2026-12-26 and ended at 10:46:34 UTC, after
17,106 s (4 h 45 min), with exit status 2: the top's sign-off and two of
the project's checks (``checks`` and ``flat-timing``) failed. The tile's stages ran from
synthesis to GDS by 06:51, and its sign-off ended at 07:19. The top's
stages ran from 06:51 (synthesis) to 10:10 (GDS), with the tile's
sign-off beside them, and the top's sign-off and the project's checks
followed.
``SIGNOFF_FLAGS=--record`` made each level's sign-off write its figures to
``runs/signoff.csv``, which is committed from this run.

Commit d493912 holds, beyond the first release run's commit 5c08a43, the
fixes of R41 (tile views without the output nets counted twice), R44 (one
clock buffer at the tile's pin), R45 (the ``scan_in`` crossings listed in
the sign-off configuration), R46 (the tile clock drivers beside the SRAMs)
and R47 (a full reroute when the tile's ECO route stops twice on a pin
without an access point). The tile's routed database met setup and hold
at SS and FF, so its ECO changed no cell, and R47 was not exercised.

Verdicts
--------

Tile: SIGNOFF PASS, 26 checks passed; ``lock`` not applicable in the
clone, which has no copy of the locked limits beside it.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
setup slack, func              SS +0.4 ps, TT +168.2 ps, FF +196.5 ps
hold slack, func and shift     SS +24.2 ps, TT +8.2 ps, FF +1.1 ps
port skew                      26.5 ps at SS, 19.1 ps at TT, 15.0 ps at FF
                               (at most 47.15 ps)
clock-pin transition at TT     57.3 ps (at most 60 ps)
static IR drop                 VDD 0.21%, VSS 0.24% (at most 1%)
power at TT                    2.58 mW
utilization                    64.4%
=============================  ==============================================

Top: SIGNOFF FAIL, 24 checks passed. Failed: ``slack`` and ``clocks``;
open: ``electrical`` and ``goals``. The top's own ``ir`` check, which
failed in the first release run, passes.

- ``slack``: hold -1.4 ps at FF in func and shift, from
  ``u_tile_1_3/rmap_bits[61]`` into ``u_compactor/g_capture[7].bits[61]``,
  the only endpoint below 0. The second ECO released this over-array net
  for its hold repair in both rounds, but the repair then timed it on an
  estimate from its global route (31.6 fF and 30.1 ps of wire against the
  extraction's 18.9 fF and 18.3 ps), read +11.1 ps and added nothing.
  Listed since.
- ``clocks``: 66.1 ps of clock transition at TT on
  ``u_res_queue/res_marker``. The tree builder gave this register, at x
  287.3 um, the leaf of the output gate's tree at x 350.0 um, which drives
  eight ``res_data`` port registers at the east edge, so 63 um of leaf
  wire reach it. Listed since.
- ``electrical``: 125 pins over the 320 ps slew limit at SS (64 at TT, 60
  at FF), worst 553.8 ps at ``u_compactor/g_capture[3].bits[46]`` D, on
  the over-array ``rmap_bits`` nets (R7, listed).
- ``goals``: the die area that the locked bound misstates (listed).

=============================  ==============================================
Figure                         Value
=============================  ==============================================
setup slack, func              SS +1.7 ps, TT +141.8 ps, FF +217.7 ps
hold slack, func and shift     SS +1.5 ps, TT +0.6 ps, FF -1.4 ps (fails)
port skew (``clk``)            40.7 ps at SS, 32.8 ps at TT, 27.8 ps at FF
                               (at most 47.15 ps)
clock-pin transition at TT     66.1 ps (fails; at most 60 ps)
static IR drop                 VDD 0.96% (6.7 mV), VSS 0.92% (at most 2%)
power at TT                    91.4 mW
routing, DRC, LVS, levels      pass
=============================  ==============================================

Project checks
--------------

From the same ``make signoff``, on the release run's build:

=========================  ==================================================
Check                      Result
=========================  ==================================================
``make checks``            FAIL on two of seven. Inter-tile clock skew
                           34.9 ps at SS, 19.9 ps at TT and 31.8 ps at FF
                           (at most 25 ps, R22). Over-array nets: 5 kinds
                           of miss on 1,544 nets, among them 801 of 1,024
                           ``rmap_bits`` nets, worst far-end slew 553.8 ps
                           on them, longest net 325.6 um (R7). SLVT share
                           17.8% (tile) and 5.1% (top), at most 28%; tile
                           utilization 64.4%; 1,422 of 1,422 slice
                           registers in their bands: pass
``make flat-timing``       FAIL in five of six runs. Func: SS setup -12.6 ps
                           from the ``syn_data[115]`` port into its ingress
                           register; hold from row 3's ``rmap_bits`` into
                           the strip +1.1 ps at SS, -0.4 ps at TT and
                           -5.0 ps at FF. Shift: the same holds, SS passes.
                           Neighbor crossings met at every corner (worst
                           hold +10.1 ps at FF); no register without a
                           clock
``make reset-x``           PASS at both levels
``make scan-shift``        PASS at both levels: the tile's 5 chains
                           (longest 609 flops) and the top's 84 (longest
                           841), every scan input reaching only scan
                           inputs
=========================  ==================================================

The flat setup miss at SS is on a port path that the top's sign-off meets.
Flat timing reads the top's constraints on the whole netlist, so each
port budget counts from the register nearest the mean clock arrival of
every register, the tiles' included. Here that is
``u_tile_3_2/u_hidden[3].u_unit/sum_q[4]``, whose clock arrives at
705.2 ps at SS with the late derate on its whole path through the tile
clock distribution, where sign-off takes one of the strip's own
registers. The
flat check then times the port against another reference than the
specification's, which makes its port figures wrong. This was found after
the run and is not yet fixed in the script.

The row 3 hold misses are the two causes of R48: the second ECO released
only the over-array nets below 0 for its hold repair, and the tile's view
gives those paths a few ps more than the tile's own netlist does. The unit
fix came after this run (8b03f17); on a copy of the build of ee0da38 it
took the flat row 3 hold at FF from -5.1 ps to +4.0 ps.

Closure figures
---------------

``make closure`` in the release run's clone, after the run, passed with
all five reports written; ``doc/closure.rst`` gives their tables:

- Weight fan-out: no signal net, and no weight net, uses a reserved M6
  band; 1,512 weight and bias registers. The worst path through the
  weight registers' outputs has +0.4 ps at SS, which is the tile's worst
  setup path.
- Window select: worst setup slack into the taps +149.8 ps at SS, from the
  site counter; 1,585 cells in ``u_window``.
- Neighbor crossings: worst setup +549.0 ps (SS, southward), worst hold
  +10.1 ps (FF, northward), from the release run's flat timing.
- Latency: 137 cycles (129.2 ns, 40.8 ns inside the matcher's 170 ns
  window) on paced input and one round per 64 cycles, on the RTL bench and
  on both levels' sign-off bench and gate-level runs. Rounds closer than 64
  cycles make the marker later (see *Hachioji-NPD integration*, section
  "Latency to the matcher").
- Limits by rail: the tile's and the top's static drop add up to 1.18% on
  VDD and 1.15% on VSS, within the 3% budget.

Hand-off views
--------------

``make handoff-tile`` after the tile's verdict and ``make -o handoff-tile
HANDOFF_ALLOW_UNSIGNED=1 handoff-top`` after the top's wrote the views of
both levels from the release run's databases, in the same clone: HANDOFF
PASS for both, the tile's on its PASS, the top's marked not signed off,
since its run's verdict is FAIL. ``make handoff-commit-views`` copied the
text views into ``handoff/``:

=========================  ==================================================
Level                      Views
=========================  ==================================================
``npd_tile``               LEF abstract, Liberty at SS, TT and FF, func and
                           shift SDC, scan description (5 chains, 3,044
                           flops, longest 609), manifest
``npd_top``                the same (84 chains, 51,317 flops, longest 841,
                           80 held low in func), manifest
=========================  ==================================================

Each manifest gives every file's sha256 and size, the commit, the
database and the sign-off run with its verdict. The manifests name
commit d493912 with one uncommitted change, ``runs/signoff.csv``, which
the run's ``--record`` wrote. The top's GDS is ``363f5519...``
(69,180,214 bytes) and the tile's ``e9a3b35d...`` (35,344,820 bytes).

``make check-top-liberty`` on these views: PASS at SS and at FF, 1,598
arcs each within 5 ps or 3% of flat timing of the top's netlist and SPEF;
the largest difference is -6.6 ps at SS and -3.0 ps at FF, both on
``syn_ready`` (within 3% of the flat value).

First release run
-----------------

The first release run, of commit 5c08a43 on 2026-12-25 (5 h 2 min, exit
status 2), also signed off the tile. The top failed there on the
``scan_in`` crossings (R45) and on the static drop on VDD, 2.07% against
2% at column 0's tile clock drivers (R46), and flat timing missed setup by
12.2 ps at SS inside the row 0 tiles (R44). All three were fixed in commit
d493912, and this run confirms each: ``crossings`` and ``ir`` pass, and
no flat path inside a tile misses.

Third release run
-----------------

The second release run's top had channels of 10.08 um between the tiles,
over the 10 um of the specification. The outline now has 9.984 um channels
(R52, 352.32 x 444.432 um). The third release run, of commit f34e07c on
2026-12-26, signed off the tile again with the same figures, and built the
top through the second ECO: setup +12.1 ps at SS, hold +12.2 ps at SS and
+7.6 ps at FF, and 16 router violations, all on the tie nets of the edges
between tile columns 1 and 2 (R53). It was stopped there. With the fix
of R53 in 5ce9cfd, the same build run again from global route had no
router violation after the detailed route or the first ECO, but the
second ECO's route did not converge (R54), mostly on the hold buffers
among the compactor's capture flops. With the obstructions between the
power via pads made at global route and a 5 ps FF hold margin in the
second ECO (6f3d4a6), the same build run again from global route left
140 violations after two passes of that route, against 197, and the route
had not ended when this was written. The new outline has no top sign-off
yet (*Top: channels of 9.984 um*). The figures above remain
those of the second release run.

Open items
----------

Each miss below is in the top's pending list of sign-off or in the
project's own checks, and the design review gives its case and fix.

=====================================  ======================================
Item                                   State
=====================================  ======================================
hold at FF on one over-array net       -1.4 ps; the second ECO's repair
                                       times a released net on its
                                       global-route estimate, not on its
                                       extraction; no fix yet
clock-pin transition at TT             66.1 ps at ``u_res_queue/
                                       res_marker``, on a leaf 63 um away;
                                       no fix yet
flat timing from row 3 (R48)           hold -5.0 ps at FF; the unit fix is
                                       in 8b03f17, measured on a trial
flat timing of the top's ports         -12.6 ps at SS, a wrong port
                                       reference in the flat script
over-array slew (R7)                   125 pins over 320 ps at SS, worst
                                       553.8 ps; three attempts recorded
inter-tile clock skew (R22)            34.9 ps at SS, 31.8 ps at FF against
                                       25 ps
die area                               the locked bound misstates the
                                       frozen outline's height
SRAM views                             typical only, so the SRAMs' timing
                                       and power are estimates
=====================================  ======================================
