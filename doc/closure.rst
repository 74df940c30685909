Hachioji-NPD closure figures
============================

Every tile holds 1,512 weight and bias registers, which all load from the
32-bit data register of its ``wgt_`` bus, and a window select
(``npd_window``) that picks the 27 taps of one site from the 300 event bits
of ``npd_event_store`` in every cycle. The tiles trade halo events and
claims with their neighbors across 10 um channels, and the top must deliver
each round's end marker within the matcher's 170 ns window. This document
gives the figure for each of these requirements, the run that gave it and
the script that measured it.

Running the scripts
-------------------

You run all five parts on the final databases with::

    make closure

Each part also has a target of its own (``closure-weights`` and so on). The
reports go to ``build/closure/``, one ``NAME.txt`` and one ``NAME.log`` for
each part, and ``run.txt`` names every input with the time it was written
and the last commit before that time, because the builds carry no commit
stamp of their own. The reports hold their tables in the format of the
tables below, so that you can copy them into this document.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Report
   * - ``closure-weights``
     - ``scripts/closure_weights.tcl``
     - routed tile and its SPEF
     - ``weights.txt``
   * - ``closure-window``
     - ``scripts/closure_window.tcl``
     - routed tile and its SPEF
     - ``window.txt``
   * - ``closure-neighbor``
     - ``scripts/closure_neighbor.py``
     - results of ``make flat-timing``
     - ``neighbor.txt``
   * - ``closure-latency``
     - ``scripts/closure_latency.py``
     - RTL, the ``workload`` case, sign-off runs
     - ``latency.txt``
   * - ``closure-limits``
     - ``scripts/closure_limits.py``
     - logs of ``make check-vt check-utilization check-slices``, the scan
       trace, sign-off runs
     - ``limits.txt``

=======================  ===============================  ======================================
Variable                 Default                          Use
=======================  ===============================  ======================================
``CLOSURE_OUT``          ``build/closure``                reports and logs
``CLOSURE_TILE_DB``      ``build/npd_tile/final.odb``     tile for the weight and window parts
``CLOSURE_TILE_SPEF``    ``build/npd_tile/final.spef``    its parasitics
``CLOSURE_FLAT``         ``build/flat``                   output of ``make flat-timing``
``CLOSURE_SIGNOFF``      ``build/signoff``                output of the sign-off runs
``CLOSURE_THREADS``      4                                threads of each OpenROAD session
``CLOSURE_TIMEOUT``      3600                             seconds before a part counts as failed
=======================  ===============================  ======================================

The limits part passes ``CHECKS_DIR`` to the targets of ``mk/checks.mk``, so
their logs land in ``build/closure/checks/`` and the checks themselves stay
as they are. The scan trace is ``tb/scan_shift/scan_shift.py`` on each final
netlist that exists. The neighbor part reads the netlist and SPEF names of
``mk/flat.mk`` and fails when the flat results are older than them.

Every script prints its progress as it runs and ends with one ``DONE`` or
``FAIL`` line. A part fails when one of its inputs is missing or cannot be
parsed, when a session crashes or times out, and when the tile's own M6 is
found inside a reserved band. A part whose final database, netlist or SPEF
is missing names it in its ``FAIL`` line, and the neighbor and limits
reports write each figure that needs it as not yet measured, with the
reason. A figure that needs a sign-off run is written as not yet measured
while no sign-off run exists, and that alone does not fail the part.

``make closure-bad`` runs every part on a bad input and passes only when
each fails for the cause named below.

============  ==========================================================  =====================================
Part          Bad input                                                   Expected failure
============  ==========================================================  =====================================
weights       the routed tile with the rows between the bands given as    ``have M6 inside the reserved bands``
              the bands (``CLOSURE_BANDS``)
window        a SPEF path that does not exist                             ``missing parasitics``
neighbor      a results line with ``neighbor=fast/slow``                  ``cannot parse``
latency       a copy of the ``workload`` case with a beat that is not     ``cannot parse line 91``
              hex
limits        a Vt check log without its verdict                          ``holds no PASS or FAIL line``
============  ==========================================================  =====================================

Weight fan-out and the M6 bands
-------------------------------

The tile routes M1 to M6, and the top runs its own horizontal M6 over the
array. The tile floorplan (``flow/floorplan_tile.tcl``) therefore places one
M6 obstruction across the die in the middle of each third of its height,
each a ninth of the height, and no tile M6 wire or strap may enter them.
The hand-off abstract (``flow/abstract_tile.tcl``) turns this around. It
opens M6 over the three bands for the top and lists the rows between them
as the tile's M6 obstructions.

====  ==============  ===========
Band  y (um)          Height (um)
====  ==============  ===========
0     8.40 to 16.80   8.40
1     33.60 to 42.00  8.40
2     58.80 to 67.20  8.40
====  ==============  ===========

The bands take 33.3% of the tile's 75.6 um. ``scripts/closure_weights.tcl``
reads the bands from the database's M6 obstructions and every routed wire
from a DEF of the same database. A wire counts inside a band when its drawn
width reaches into it, and so does any M6 via pad or patch.

The tile's figures below come from the signed-off tile's final database
and SPEF of the release run of 6f3d4a6 (``build/npd_tile/final.odb`` and
``final.spef``, written at 18:19 UTC on 26 December in the run of f34e07c
that it continues), measured by ``make
closure`` in the same clone after the run.

===============  ======================  ================
M6 use           Outside the bands       Inside the bands
===============  ======================  ================
signal wire      6,277.8 um on 502 nets  0
signal via pads  1,342                   0, and no patch
power straps     1,468.8 um              0
power via pads   280                     0
===============  ======================  ================

The weight registers are found by name: ``weight_q`` and ``bias`` of the six
``u_hidden[h].u_unit`` and ``weight_q`` and ``bias_q`` of ``u_output``. The
bus registers are ``write_q``, ``address_q`` and the data register
(``weight_data``) of ``u_regs``. From there the script follows the nets
through buffers and inverters.

==============  ===========================================================
Group           Nets
==============  ===========================================================
``bus``         from the ``wgt_`` ports to the 41 bus registers, with the
                input and hold buffers on the way
``broadcast``   from the data register to the D pin of every weight and
                bias register, with the repair buffers between
``enables``     from the write decode to the enable of each of the 51 word
                clock gates
``clocks``      from the word clock gates to the registers (slack does not
                apply)
``outputs``     from each weight and bias register to the adder trees
==============  ===========================================================

Slack is the worst setup slack at SS of any path through a pin of the
group's nets, and slew the worst at any of those pins, with the tile's
own extracted parasitics.

=============  =====  ===========  ============  =======================  ===========  ==========  =========
Group          Nets   Length (um)  Longest (um)  Layers                   M6 in bands  Slack (ps)  Slew (ps)
=============  =====  ===========  ============  =======================  ===========  ==========  =========
``bus``        362    1,500.0      14.6          M2 19%, M3 35%, M4 30%,  0            +175.3      27.2
                                                 M5 12%, M6 4%
``broadcast``  202    7,940.8      184.0         M2 12%, M3 26%, M4 42%,  0            +408.9      187.5
                                                 M5 18%, M6 3%
``enables``    51     1,131.2      39.3          M2 9%, M3 40%, M4 18%,   0            +333.9      65.3
                                                 M5 32%
``clocks``     294    6,640.1      50.7          M2 29%, M3 58%, M4 11%,  0            clock       28.7
                                                 M5 1%
``outputs``    1,512  13,666.4     70.5          M2 19%, M3 37%, M4 28%,  0            +0.4        194.8
                                                 M5 12%, M6 4%
=============  =====  ===========  ============  =======================  ===========  ==========  =========

No weight net uses a band, and no other signal net does either. The weight
nets do use M6 between the bands. The broadcast is the widest fan-out of
the tile. Its longest net spans 184.0 um of wire across the six slices,
and its worst slew is 187.5 ps, well inside the 320 ps of the Liberty
views. The broadcast has 408.9 ps of setup slack at SS. The tight figure
is on the register outputs. The output layer's weight registers
(``u_output``) drive up to 71 um of wire to their product rows, and the
worst path through them has 0.4 ps of slack at SS (net
``u_output/_0193_``), the tile's worst setup path. The bad input of
``make closure-bad`` was not run again on this build.

Window select
-------------

``npd_window`` counts the 64 sites of a pass and selects, for the current
site, rows ``r`` to ``r+2`` of the three stored planes and then columns
``c`` to ``c+2`` of each row. The 27 taps and the candidate bit are
registered behind one clock gate. ``scripts/closure_window.tcl`` counts the
unit's cells by their ``u_window/`` prefix and times four path groups at SS,
on the same final database and SPEF as the weight nets.

The unit holds 1,585 cells (164.4 um2): 62 flops, one clock gate, 1,369
logic cells from synthesis and 153 buffers that repair added. Three clock
tree buffers of its gated clock are counted apart.

=====================  ==========  ============  =====  =======  ==========================================
Path group             Slack (ps)  Arrival (ps)  Cells  Buffers  Worst path
=====================  ==========  ============  =====  =======  ==========================================
into the taps          +149.8      975.7         12     6        ``site_q[4]`` to ``taps[23]``
event store to taps    +501.0      631.8         7      0        ``u_events/plane_c[69]`` to ``taps[26]``
site counter to taps   +149.8      975.7         12     6        ``site_q[4]`` to ``taps[23]``
taps to adder trees    +28.1       1,138.5       21     4        ``taps[8]`` to
                                                                 ``u_hidden[3].u_unit/partial_q[20]``
=====================  ==========  ============  =====  =======  ==========================================

The worst path into the taps starts at the site counter, not at the stored
events. The counter bits steer every row and column multiplexer of the
select, so six of the path's twelve cells are fan-out buffers, while the
event bits reach the taps with 501.0 ps to spare. Note that the path out of
the taps into the adder trees of the hidden units has only 28.1 ps at SS,
which makes it the tighter stage of the two.

Neighbor crossings
------------------

A neighbor path runs from a flop at the sender's pin across the 10 um
channel to the receiver's flops. Only flat timing of the top with its
sixteen tiles sees both ends on one clock tree, so this part reads the
results of ``make flat-timing`` (``scripts/flat_timing.tcl``, described in
``runs/flat-timing.rst``) and does not time anything itself. For each corner
and mode it takes the ``neighbor`` figure of ``build/flat/results.txt``, the
worst path through any tile's ``north_``, ``south_``, ``east_`` or ``west_``
input, and reads that path's sender and receiver pins from
``paths.rpt`` to give its direction.

The part also splits the crossings by the way the data travels. Flat
timing reports one group for each direction (``southward`` through the
tiles' ``north_`` inputs, ``northward`` through ``south_``, ``eastward``
through ``west_`` and ``westward`` through ``east_``), and the report gives
each direction's worst setup and hold at SS, TT and FF in both modes, with
the sender and receiver pins of each path.

The figures below come from ``make flat-timing`` on the final netlists and
SPEF of the release run of 6f3d4a6 (with the signed-off tile), read by
``make closure`` in the same clone after the run. Slack is in ps, and each
path runs from the sender's output pin to the receiver's input pin.

=======  =========  ==========  =========  =================================  =================================
Run      Direction  Setup (ps)  Hold (ps)  Worst setup path                   Worst hold path
=======  =========  ==========  =========  =================================  =================================
SS func  southward  +554.8      +96.9      ``u_tile_1_0`` to ``u_tile_2_0``,  ``u_tile_1_1`` to ``u_tile_2_1``,
                                           ``event[4]``                       ``claim[2]``
SS func  northward  +586.1      +77.7      ``u_tile_2_1`` to ``u_tile_1_1``,  ``u_tile_2_0`` to ``u_tile_1_0``,
                                           ``state[5]``                       ``event[2]``
SS func  eastward   +560.5      +83.1      ``u_tile_0_2`` to ``u_tile_0_3``,  ``u_tile_2_0`` to ``u_tile_2_1``,
                                           ``event[6]``                       ``event[3]``
SS func  westward   +564.3      +98.6      ``u_tile_2_1`` to ``u_tile_2_0``,  ``u_tile_0_3`` to ``u_tile_0_2``,
                                           ``state[0]``                       ``event[4]``
TT func  southward  +653.0      +67.5
TT func  northward  +691.9      +41.0
TT func  eastward   +656.9      +54.4
TT func  westward   +670.5      +51.9
FF func  southward  +704.4      +48.7
FF func  northward  +748.2      +14.3      ``u_tile_1_3`` to ``u_tile_0_3``,  ``u_tile_1_2`` to ``u_tile_0_2``,
                                           ``state[5]``                       ``event[2]``
FF func  eastward   +707.9      +35.4
FF func  westward   +725.4      +22.9
=======  =========  ==========  =========  =================================  =================================

Every crossing is met at every corner. The worst setup is southward at SS
(+554.8 ps) and the worst hold northward at FF (+14.3 ps). In shift the
setup slack is over 9.6 ns, and hold is the same as in func.
``neighbor.txt`` lists the pins of every row, the shift rows included.

Latency and throughput
----------------------

The end marker of round ``t`` must leave within 160 cycles of the accepted
last beat of round ``t+1``, for at most 32 residual events, with
``res_ready`` held high and with round ``t+1``'s last beat accepted at least
41 cycles after round ``t``'s, and the rounds before it at least 64 cycles
apart (*Hachioji-NPD specification*, section "Timing of a round"), and one
round must complete every 64 cycles. The bench prints both as ``FIGURE marker_latency`` (worst over the paced rounds
of the ``workload`` case) and ``FIGURE round_cycles`` (mean spacing of the
end markers over its saturated burst). ``scripts/closure_latency.py`` builds
the bench with Verilator from the file list of ``designs/npd_top.json``,
runs ``+test=workload +period_ns=0.943`` and reads both lines. It also reads
``bench_marker_latency`` and ``bench_round_cycles`` from each sign-off
``report.json``, and the same two lines from sign-off's gate-level runs of
the workload on the final netlists, when a sign-off run exists.

=================================  ================  ============  ==============  ==========
Source                             Latency (cycles)  Latency (ns)  Round (cycles)  Round (ns)
=================================  ================  ============  ==============  ==========
RTL bench, own run                 137               129.2         64              60.4
tile sign-off, bench on the RTL    137               129.2         64              60.4
tile sign-off, tile final netlist  137               129.2         64              60.4
(gatesim, four starts)
top sign-off, bench on the RTL     137               129.2         64              60.4
top sign-off, final netlists       137               129.2         64              60.4
(gatesim)
limit                              160               150.9         64              60.4
=================================  ================  ============  ==============  ==========

The tile's sign-off run (verdict PASS) simulates the tile's final netlist
inside the top's RTL, and the top's sign-off run of record (verdict FAIL,
from checks that do not touch these figures) simulates the top's final
netlist with its tiles. Every start of both gave the same two figures.

The paced segment of ``workload`` holds 13 rounds of 8 to 32 residual
events, 6 of them with exactly 32, and the bench takes the worst marker
over all 13. The burst gave 99 end markers over 6,272 cycles, a mean of
exactly 64.000. At 943 ps the marker leaves 129.2 ns after the last beat,
40.8 ns inside the matcher's 170 ns window, and the 160-cycle budget itself
ends at 150.9 ns. A round every 60.4 ns is far ahead of the 1 us code cycle.

The own run used the frozen RTL (commit 325a177) and ran with ``make
closure`` after the release run of 6f3d4a6, whose sign-off runs gave the
other rows.

Limits by level and by rail
---------------------------

``scripts/closure_limits.py`` collects the figures of the project's own
checks and of sign-off and measures nothing itself. The SLVT share,
utilization and slice bands come from the logs of ``make check-vt
check-utilization check-slices`` (``scripts/check_vt.tcl``,
``check_utilization.tcl`` and ``check_slices.tcl``), the chain lengths from
the scan trace of each final netlist, and the static IR drop of each rail
from the ``ir`` check of each level's sign-off ``report.json``. The tile has
1% of the supply and the top 2%, and their sum on each rail must stay within
3%.

====================  ========  ====================  =====  ===================================
Limit                 Level     Measured              Limit  Source
====================  ========  ====================  =====  ===================================
SLVT share            npd_tile  17.8% (4,469 of       28%    ``check-vt`` on the final tile
                                25,068 cells)
SLVT share            npd_top   5.4% (767 of 14,146   28%    ``check-vt`` on the final top
                                cells)
utilization           npd_tile  64.4%                 75%    ``check-utilization``, 52.8% at the
                                                             floorplan stage
slice bands           npd_tile  1,422 of 1,422        all    ``check-slices``, farthest 0.06 um
                                                             outside its box
longest chain         npd_tile  609 flops (5 chains,  900    scan trace of the tile's final
                                608 to 609)                  netlist
longest chain         npd_top   841 flops (84         1,000  scan trace of the top's final
                                chains)                      netlist
IR drop, VDD          npd_tile  0.21%                 1%     tile sign-off, ``ir`` check
IR drop, VSS          npd_tile  0.24%                 1%     tile sign-off, ``ir`` check
IR drop, VDD          npd_top   0.92%                 2%     top sign-off, ``ir`` check
IR drop, VSS          npd_top   0.80%                 2%     top sign-off, ``ir`` check
IR drop, sum by rail  both      VDD 1.14%, VSS 1.03%  3%     tile plus top
====================  ========  ====================  =====  ===================================

The figures are those of the release run of 6f3d4a6, read by ``make
closure`` in the same clone after the run. Every chain shifted as
traced at both levels. The tile's five chains end in their ``scan_en``
gate, and the top's 84 chains run 608 to 841 flops on ``clk`` and 90 on
``cfg_clk``.

Open
----

- Flat timing of the release run of 6f3d4a6 fails in func (setup -15.0 ps
  at SS from the ``res_ready`` port, timed against a tile register as its
  reference, R50, and hold -0.5 ps at FF from row 3's ``rmap_bits`` into
  the strip, R48), but the neighbor crossings do not touch those paths.
- No figure here is measured by a top that sign-off passes. The top's
  sign-off of this run is open on the over-array slew alone.
