Hachioji-NPD 1.0 release notes
==============================

Release 1.0 of the neural predecoder partition is ``npd_top`` with sixteen
copies of the hardened tile ``npd_tile`` and six SRAMs, in ASAP7 at a
943 ps clock.

Release state: not released. The release run of commit 6f3d4a6 signed off
the tile (SIGNOFF PASS) and built the top on the outline with 9.984 um
channels. The top's sign-off left one check open, the slew on the
over-array nets (R7), which is in its pending list, and failed on three
pending rows under which nothing failed any more. Those rows are taken
out of the list. The project's checks of inter-tile clock skew, over-array
nets and flat timing still miss. There is no ``v1.0`` tag, because the top
is not signed off. The hand-off views in ``handoff/`` are those of this
run, and the top's manifest says that it is not signed off.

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

The run of record is a ``make signoff`` in the clone of the third
release run, of commit f34e07c, which was brought forward to 5ce9cfd and
then to 6f3d4a6 as the fixes of R53 and R54 landed. Each time ``make``
rebuilt the stages whose inputs had changed, which are the top's from the
global route on. Synthesis, the floorplan, placement and the tree of both
levels, and every tile stage, are of the run of f34e07c, whose inputs to
those stages are the same as at 6f3d4a6. The build used 12 threads on this
machine (15 cores, 48 GiB), on a local disk::

    taskset -c 0-14 make NUM_CORES=12 SIGNOFF_TILE_JOBS=3 SIGNOFF_JOBS=12 \
        SIGNOFF_FLAGS=--record signoff

The top's global route, detailed route, first ECO and second ECO's hold
sessions ran from 09:24 UTC on 2026-12-27 with 8 threads. The second ECO's
route ran once with 8 threads, was ended in its fifth pass when the
session that ran it ended, and ran again from its saved input with 12
threads (39 minutes, no violation). The ``make signoff`` above then ran
from 13:39 to 15:19 UTC: the second round of the second ECO, the port
skew ECO, the GDS, both sign-off runs beside and after the build, and the
project's checks. It ended with exit status 2, since the top's sign-off
and two of the project's checks (``checks`` and ``flat-timing``) failed.
``SIGNOFF_FLAGS=--record`` made each level's sign-off write its figures to
``runs/signoff.csv``, which is committed from this run. The stages and
their figures are in *Top: channels of 9.984 um*.

Verdicts
--------

Tile: SIGNOFF PASS, 26 checks passed; ``lock`` not applicable in the
clone, which has no copy of the locked limits beside it. The tile's
figures are those of the two release runs before it.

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

Top: SIGNOFF FAIL, 24 checks passed. Failed: ``slack``, ``clocks`` and
``goals``, each on its pending row alone; open: ``electrical``::

    fail pending/hold/*/FF: nothing fails under the pending row npd_top:slack:hold/*/FF: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row npd_top:clocks:slew/*/TT: remove the row
    fail pending/die_area_um2: nothing fails under the pending row npd_top:goals:die_area_um2: remove the row

- ``slack``: hold +5.0 ps at FF, where the run of d493912 had -1.4 ps on
  one over-array net (R49). The second round of the second ECO released
  two over-array nets here and added 8 buffers.
- ``clocks``: 35.8 ps of clock transition at TT, where the run of d493912
  had 66.1 ps at ``u_res_queue/res_marker`` (R51).
- ``goals``: the die area is 156,582 um2 against at most 156,961 um2.
- ``electrical``: 162 pins over the 320 ps slew limit at SS (86 at TT, 80
  at FF), worst 539.3 ps at ``u_compactor/g_capture[3].bits[49]`` D, on
  the over-array ``rmap_bits`` nets (R7, listed).

With those rows taken out (e802980) and this run's figures in
``runs/signoff.csv`` (af5cc25), ``signoff run signoff/npd_top.toml`` on
the same build, from a clone of af5cc25 with 8 jobs, gives::

    SIGNOFF OPEN npd_top (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

=============================  ==============================================
Figure                         Value
=============================  ==============================================
setup slack, func              SS +4.4 ps, TT +142.4 ps, FF +219.3 ps
hold slack, func and shift     SS +11.9 ps, TT +10.9 ps, FF +5.0 ps
port skew (``clk``)            40.3 ps at SS, 32.7 ps at TT, 30.2 ps at FF
                               (at most 47.15 ps)
clock-pin transition at TT     35.8 ps (at most 60 ps)
static IR drop                 VDD 0.92% (6.5 mV), VSS 0.80% (at most 2%)
power at TT                    91.2 mW
die area                       156,582 um2 (at most 156,961 um2)
routing, DRC, LVS, levels      pass
=============================  ==============================================

Neither the hold repair of R49 nor the tree of R51 was changed, so both
passes depend on this build's placement and repair.

Project checks
--------------

From the same ``make signoff``, on the release run's build:

=========================  ==================================================
Check                      Result
=========================  ==================================================
``make checks``            FAIL on two of seven. Inter-tile clock skew
                           27.2 ps at SS, 20.5 ps at TT and 32.5 ps at FF
                           (at most 25 ps, R22). Over-array nets: 5 kinds
                           of miss on 1,544 nets, among them 798 of 1,024
                           ``rmap_bits`` nets, worst far-end slew 578.4 ps
                           on a scan net and 539.3 ps on ``rmap_bits``,
                           longest net 319.2 um (R7). SLVT share 17.8%
                           (tile) and 5.4% (top), at most 28%; tile
                           utilization 64.4%; 1,422 of 1,422 slice
                           registers in their bands: pass
``make flat-timing``       FAIL in three of six runs. Func: SS setup
                           -15.0 ps from the ``res_ready`` port into the
                           output gate's clock gate enable; hold from row
                           3's ``rmap_bits`` into the strip +6.9 ps at SS,
                           +3.7 ps at TT and -0.5 ps at FF. Shift: the FF
                           hold miss again, SS and TT pass. Neighbor
                           crossings met at every corner (worst hold
                           +14.3 ps at FF); no register without a clock
``make reset-x``           PASS at both levels
``make scan-shift``        PASS at both levels: the tile's 5 chains
                           (longest 609 flops) and the top's 84 (longest
                           841), every scan input reaching only scan
                           inputs
=========================  ==================================================

The flat setup miss at SS is on a port path that the top's sign-off meets
by 4.4 ps. Flat timing reads the top's constraints on the whole netlist,
so each port budget counts from the register nearest the mean clock
arrival of every register, the tiles' included, where sign-off takes one
of the strip's own registers (R50, not yet fixed in the script).

The row 3 hold miss at FF is R48's. This is the first whole run with its
unit fix (8b03f17), and the miss went from -5.0 ps to -0.5 ps, at
``u_compactor/g_capture[14].bits[2]`` from tile 3_2.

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
- Neighbor crossings: worst setup +554.8 ps (SS, southward), worst hold
  +14.3 ps (FF, northward), from the release run's flat timing.
- Latency: 137 cycles (129.2 ns, 40.8 ns inside the matcher's 170 ns
  window) on paced input and one round per 64 cycles, on the RTL bench and
  on both levels' sign-off bench and gate-level runs. Rounds closer than 64
  cycles make the marker later (see *Hachioji-NPD integration*, section
  "Latency to the matcher").
- Limits by rail: the tile's and the top's static drop add up to 1.14% on
  VDD and 1.03% on VSS, within the 3% budget.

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
commit 6f3d4a6 with one uncommitted change, ``runs/signoff.csv``, which
the run's ``--record`` wrote. The top's GDS is ``fc96e359...``
(68,514,028 bytes) and the tile's ``365007cf...`` (35,344,820 bytes).

``make check-top-liberty`` on these views: PASS at SS and at FF, 1,598
arcs each within 5 ps or 3% of flat timing of the top's netlist and SPEF;
the largest difference is -2.4 ps at SS and -1.1 ps at FF, both on
``syn_ready``.

Earlier release runs
--------------------

The first release run, of commit 5c08a43 on 2026-12-25 (5 h 2 min, exit
status 2), signed off the tile. The top failed there on the ``scan_in``
crossings (R45) and on the static drop on VDD, 2.07% against 2% at column
0's tile clock drivers (R46), and flat timing missed setup by 12.2 ps at
SS inside the row 0 tiles (R44). All three were fixed in commit d493912.

The second release run, ``make signoff`` from a fresh clone of commit
d493912 on 2026-12-26 (4 h 45 min, exit status 2), signed off the tile
with the figures above and confirmed those three fixes. Its top had
channels of 10.08 um between the tiles, over the 10 um of the
specification (R52), and its sign-off failed on hold at FF (-1.4 ps on
one over-array net, R49) and on the clock-pin transition at TT (66.1 ps,
R51), both listed since. Its flat timing missed hold from row 3 by 5.0 ps
at FF (R48) and port setup by 12.6 ps at SS (R50).

The third release run, of commit f34e07c on 2026-12-26, was the first with
9.984 um channels. It built the top through the second ECO with 16 router
violations on the tie nets between tile columns 1 and 2 (R53) and was
stopped there. Its clone, brought forward, holds the run of record.

Open items
----------

Each miss below is in the top's pending list of sign-off or in the
project's own checks, and the design review gives its case and fix.

=====================================  ======================================
Item                                   State
=====================================  ======================================
over-array slew (R7)                   162 pins over 320 ps at SS, worst
                                       539.3 ps; three attempts recorded
inter-tile clock skew (R22)            27.2 ps at SS, 32.5 ps at FF against
                                       25 ps
flat timing from row 3 (R48)           hold -0.5 ps at FF with the unit fix
flat timing of the top's ports (R50)   -15.0 ps at SS, a wrong port
                                       reference in the flat script
hold repair of released nets (R49)     met in this build (+5.0 ps at FF);
                                       the repair still times a released
                                       net on its global-route estimate
clock-pin transition at TT (R51)       met in this build (35.8 ps); the
                                       tree builder can still hang a
                                       register on a distant leaf
capture flop block (R54)               the second ECO's route converged,
                                       but its buffers crowd the block
SRAM views                             typical only, so the SRAMs' timing
                                       and power are estimates
=====================================  ======================================
