Hachioji-NPD 1.0 release notes
==============================

Release 1.0 of the neural predecoder partition is ``npd_top`` with sixteen
copies of the hardened tile ``npd_tile`` and six SRAMs, in ASAP7 at a
943 ps clock.

Release state: not released. The release run of commit 5c08a43 signed off
the tile (SIGNOFF PASS), and the top's sign-off failed on two misses that
were not on its pending list when the run started: the crossings of the
``scan_in`` ports into the tiles (R45, since fixed in the sign-off
configuration) and the static drop on VDD (R46, 2.07% against 2%, open).
A release run fails on such misses, so there is no ``v1.0`` tag, and a
second release run from a clean clone is needed after R46. The hand-off
views in ``handoff/`` are those of this run, and the top's manifest says
that it is not signed off.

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

On this machine (15 cores, 48 GiB), in a fresh clone of commit 5c08a43
with an empty ``build/`` on a local disk, every file of the clone given
the same modification time first, so that ``make`` takes no committed
file for newer than another::

    taskset -c 0-11 make NUM_CORES=12 SIGNOFF_TILE_JOBS=3 SIGNOFF_JOBS=12 \
        SIGNOFF_FLAGS=--record signoff

It started at 18:02:33 UTC on 2026-12-25 and ended at 23:04:59 UTC, after
18,146 s (5 h 2 min), with exit status 2: the top's sign-off and two of
the project's checks (``checks`` and ``flat-timing``) failed. The top's
stages ran from 19:29 (synthesis) to 22:28 (GDS), with the tile's
sign-off beside them; the top's sign-off and the project's checks
followed. ``SIGNOFF_FLAGS=--record`` made each level's sign-off write its
figures to ``runs/signoff.csv``, which is committed from this run.

Commit 5c08a43 holds the changes of 40116a2 (R42: the func constraints
check no setup from the ``scan_in`` ports; R44: flat timing in shift
leaves ``scan_en`` free and fails on unclocked registers) and the
``SIGNOFF_FLAGS`` setting. The tile's flow has not changed since its
record (run record *Closure: tile sign-off, and the top on the tile's
routed views*), and yet this build of it differs: setup -15.1 ps at SS
after the detailed route (-12.4 ps in the record), an ECO of 3 cells
(4), and at the end +0.4 ps of setup at SS and +5.6 ps of hold at FF
(+4.7 and +4.9 ps). The machine had been replaced since the record's
build, and the cause of the difference was not looked for. The top
differs from the whole build of fbefbf1 in the same way.

Verdicts
--------

Tile: SIGNOFF PASS, 26 checks passed; ``lock`` not applicable in the
clone, which has no copy of the locked limits beside it.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
setup slack, func              SS +0.4 ps, TT +173.2 ps, FF +199.0 ps
hold slack, func and shift     SS +23.3 ps, TT +11.6 ps, FF +5.6 ps
port skew                      25.8 ps at SS (at most 47.15 ps)
clock-pin transition at TT     50.9 ps (at most 60 ps)
static IR drop                 VDD 0.22%, VSS 0.24% (at most 1%)
power at TT                    2.56 mW
=============================  ==============================================

Top: SIGNOFF FAIL, 24 checks passed. Failed: ``crossings`` and ``ir``;
open: ``electrical`` and ``goals``.

- ``crossings``: 80 crossings from the ``scan_in`` ports into the tiles'
  ``scan_in`` pins with no entry (R45). The func constraints of R42 time
  only the hold from these ports, and the check takes an input with a
  false path as asynchronous. The configuration now lists them as
  ``static`` with the scan chain tracer's proof as the reason, and
  ``signoff run --only crossings`` on this build passes.
- ``ir``: VDD 2.07% (14.5 mV) at ``tile_clock_column_0`` (39.9, 88.3) um,
  over the 2% limit (R46; 1.47% in the whole build of fbefbf1). VSS
  1.30%. Listed in the pending list after the run.
- ``electrical``: 146 pins over the 320 ps slew limit at SS (78 at TT, 68
  at FF), worst 577.5 ps at ``u_compactor/g_capture[0].bits[13]`` D, on
  the over-array ``rmap_bits`` nets (R7, listed).
- ``goals``: the die area that the locked bound misstates (listed).

=============================  ==============================================
Figure                         Value
=============================  ==============================================
setup slack, func              SS +10.1 ps, TT +148.0 ps, FF +226.8 ps
hold slack, func and shift     SS +1.9 ps, TT +3.6 ps, FF +0.4 ps
port skew (``clk``)            39.6 ps at SS, 29.0 ps at TT, 23.0 ps at FF
                               (at most 47.15 ps)
clock-pin transition at TT     33.7 ps (at most 60 ps)
static IR drop                 VDD 2.07% (fails), VSS 1.30% (at most 2%)
power at TT                    91.2 mW
routing, DRC, LVS, levels      pass
=============================  ==============================================

Project checks
--------------

From the same ``make signoff``, on the release run's build:

=========================  ==================================================
Check                      Result
=========================  ==================================================
``make checks``            FAIL on two of seven. Inter-tile clock skew
                           37.8 ps at SS, 14.4 ps at TT and 31.4 ps at FF
                           (at most 25 ps, R22). Over-array nets: 5 kinds
                           of miss on 1,544 nets, among them 782 of 1,024
                           ``rmap_bits`` nets, worst far-end slew 577.5 ps,
                           longest 333.7 um (R7). SLVT share 17.8% (tile)
                           and 5.4% (top), at most 28%; tile utilization
                           64.4%; 1,422 of 1,422 slice registers in their
                           bands: pass
``make flat-timing``       FAIL at every corner and mode. Func: SS setup
                           -12.2 ps inside ``u_tile_0_2`` (the path that
                           the tile alone meets by 0.4 ps) and hold
                           -3.2 ps from row 3's ``rmap_bits`` into the
                           strip; TT hold -1.4 ps from row 3 into the
                           strip; FF hold -4.8 ps at a scan input inside
                           ``u_tile_0_2`` and -3.1 ps from row 3 into the
                           strip. Shift: the same holds. Neighbor
                           crossings met at every corner (worst hold
                           +5.4 ps at FF); no register without a clock
``make reset-x``           PASS at both levels
``make scan-shift``        PASS at both levels: the tile's 5 chains
                           (longest 609 flops) and the top's 84 (longest
                           841), every scan input reaching only scan
                           inputs
=========================  ==================================================

The misses inside ``u_tile_0_2`` come from its clock pin, which drives two
tree roots, so that flat timing credits no reconvergence on the
over-array clock net into the tile (design review R44). The row 3 misses,
which the top's sign-off on the tiles' views meets, are of the kind that
R41 predicts: the tile's timing views that the top's flow reads count
each output net twice, so the top's hold repair sees those paths slower
than they are. No build has yet measured that fix.

Closure figures
---------------

``make closure`` on the release run's build passed, with all five
reports written (``doc/closure.rst`` still gives the tables of the whole
build of fbefbf1):

- Weight fan-out: no signal net, and no weight net, uses a reserved M6
  band; 1,512 weight and bias registers.
- Window select: worst setup slack into the taps +142.2 ps at SS, from the
  site counter; 1,588 cells in ``u_window``.
- Neighbor crossings: worst setup +553.0 ps (SS, westward), worst hold
  +5.4 ps (FF, northward), from the release run's flat timing.
- Latency: 137 cycles (129.2 ns, 40.8 ns inside the matcher's 170 ns
  window) and one round per 64 cycles, on the RTL bench and on both
  levels' sign-off bench and gate-level runs.
- Limits by rail: the tile's and the top's static drop add up to 2.29% on
  VDD and 1.54% on VSS, within the 3% budget, while the top alone misses
  its 2% on VDD (R46).

Hand-off views
--------------

``make handoff HANDOFF_ALLOW_UNSIGNED=1`` wrote the views of both levels
from the release run's databases: HANDOFF PASS for both, the tile's on its
PASS, the top's marked not signed off, since its run's verdict is FAIL.
The release run's own hand-off, at 5c08a43, named the top's layout
wrongly: its manifest said that the sign-off run had read another
``final.gds``, because the top's run also lists the tile's file of that
name, and the manifest took the first. With the manifest matching by
path (commit 9cdf0b7), the views were written again from the same
databases at commit 9588ef7; they differ from the first only in their
generator lines, and the layout, netlists and SPEF have the same
checksums. ``make handoff-commit-views`` copied the text views into
``handoff/``:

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
database and the sign-off run with its verdict. The top's GDS is
``2fd45d7e...`` (68,734,732 bytes) and the tile's ``356ec7ff...``
(35,328,548 bytes).

``make check-top-liberty`` on these views: PASS at SS and at FF, 1,598
arcs each within 5 ps or 3% of flat timing of the top's netlist and SPEF;
the largest difference is +1.2 ps (``scan_out[51]`` from ``scan_en``).

Open items
----------

Each miss below is in the top's pending list of sign-off or in the
project's own checks, and the design review gives its case and fix.

=====================================  ======================================
Item                                   State
=====================================  ======================================
static drop on VDD (R46)               2.07% against 2% at column 0's tile
                                       clock drivers; drivers moved beside
                                       the SRAMs since, 0.98% in the build
                                       of ee0da38
scan inputs' crossings (R45)           fixed in the sign-off configuration
                                       after the run; ``--only crossings``
                                       passes on this build
over-array slew (R7)                   146 pins over 320 ps at SS, worst
                                       577.5 ps; three attempts recorded
inter-tile clock skew (R22)            37.8 ps at SS, 31.4 ps at FF against
                                       25 ps
flat timing in the row 0 tiles (R44)   setup -12.2 ps at SS, hold -4.8 ps at
                                       FF; one clock buffer at the tile's
                                       pin since, and the build of ee0da38
                                       shows only the tile's own miss
flat timing from row 3                 hold -3.2 ps at SS, -1.4 ps at TT,
                                       -3.1 ps at FF; the views' fix of R41
                                       did not remove it in the build of
                                       ee0da38 (-5.1 ps at FF), cause open
die area                               the locked bound misstates the
                                       frozen outline's height
SRAM views                             typical only, so the SRAMs' timing
                                       and power are estimates
=====================================  ======================================

The build of ee0da38 is recorded in ``runs/closure-clock-pin-build.rst``.
Its tile missed setup by 1.3 ps at SS because the router's ECO pass
stopped on pins without an access point (R47), for which the flow has a
fallback since de93dcc. A second release run, from a clean clone of a
commit that holds these fixes, makes the release when its only misses are listed ones; the tag ``v1.0``
goes on that commit.
