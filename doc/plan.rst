Hachioji-NPD specification
==========================

Hachioji-NPD is the neural predecoder partition of a surface-code decoder. It
takes one syndrome round of a distance-31 patch every code cycle (1 us),
removes pairs of detection events that a small network judges to be local, and
sends the remaining events to the global matcher as 16-bit records. The
partition is built in ASAP7 for a 943 ps clock (1.06 GHz) as two levels:
``npd_tile``, one logic-only tile hardened once and placed sixteen times, and
``npd_top``, which holds the tiles, six SRAM macros and all logic that is not
per tile.

This document is the specification. Ports, registers, records and the rules
at each port are in the interface description (*Hachioji-NPD interface*),
which you need to verify the design. Faults found in earlier versions of this
plan, and the test or run that covers each, are in *Hachioji-NPD design
review*.

Check grid
----------

A round is 1,024 bits, a 32x32 grid of sites in raster order. Site index
``s = row*32 + col``, with row 0 at the north and column 0 at the west.

The grid holds the two bases in separate halves, so that every network edge
joins two checks of one basis. A check at plaquette row ``i`` and plaquette
column ``j`` (both 0 to 31) is an X check where ``i+j`` is even and a Z check
otherwise, except at the unused sites of the table below, where the
plaquette holds no check.

===========  ======================  ==========================================
Basis        Grid site               Used sites
===========  ======================  ==========================================
X            ``(i, j/2)``            every row, 15 per row: column 0 unused on
                                     even rows, column 15 unused on odd rows
Z            ``(i, 16 + j/2)``       rows 1 to 30, all 16 columns
===========  ======================  ==========================================

Division is integer division. 960 of the 1,024 sites are used. The site to
the south of a check then shares a data qubit with it, the site to the east is
the next check of the same basis two plaquettes along, and the time neighbor
is the same check one round later. Columns 15 and 16 belong to different bases
and are never neighbors. Sites 0 and 1023 are unused, and the record format
uses them as markers.

The grid is split into 4x4 tiles of 8x8 sites. Tile ``(tr, tc)`` holds rows
``8tr`` to ``8tr+7`` and columns ``8tc`` to ``8tc+7``, and its index is
``tr*4 + tc``, so tile 0 is the north-west tile. A tile's local site
``k = r*8 + c`` is global site ``(8tr + r)*32 + 8tc + c``. Tile columns 0 and 1
hold the X half and tile columns 2 and 3 the Z half.

Detection events
----------------

The dealer forces the syndrome bits of unused sites to 0 before the tiles see
them, so unused sites never carry an event. The event of site ``s`` in round
``t`` is the XOR of the masked syndrome bits of ``s`` in rounds ``t`` and
``t-1``. After a core reset, round -1 reads as all zeros.

Network
-------

Round ``t`` is evaluated once round ``t+1`` has arrived. For each used or
unused site ``(r, c)`` of the grid, the network reads the 3x3x3 window of
events ``x`` at rounds ``t-1`` to ``t+1``, rows ``r-1`` to ``r+1`` and columns
``c-1`` to ``c+1``. A position outside the grid, or on the other side of the
boundary between columns 15 and 16, reads 0. Tap index is
``i = (dt+1)*9 + (dr+1)*3 + (dc+1)``, so tap 13 is the site itself in round
``t`` and tap 22 is the site in round ``t+1``.

=============  ==============================================================
Stage          Arithmetic
=============  ==============================================================
Hidden unit h  ``sum = b1[h] + sum over i of w1[h][i] * x[i]``. Weights and
               bias are INT8 and ``x`` is 0 or 1. The sum is 13-bit two's
               complement, which is exact (at most 28 * 128 in magnitude).
Activation     ``a = max(sum, 0)``, then ``a = (a + round) >> shift`` with
               ``round = 2^(shift-1)`` for ``shift > 0`` and 0 for
               ``shift = 0``, then saturation to 0..15 (UINT4).
Output o       ``out = b2[o] + sum over h of w2[o][h] * hidden[h]`` for the
               east (o = 0), south (o = 1) and time (o = 2) edges. INT8
               weights and bias, 16-bit two's complement, exact.
=============  ==============================================================

``shift`` is one 4-bit field shared by all hidden units of all tiles. The
number of hidden units, ``HIDDEN_UNITS`` in the RTL package, is 6. The
specification allows 6 to 10 with the same throughput and plans about 23,000
cells per tile. The first synthesis of the tile at 8 units gave 38,350 cells,
about 2,900 of them per unit (hidden unit and its share of the output layer),
so 6 units come nearest the plan.

Pair removal
------------

Every tile evaluates one site per cycle, and all tiles run in step. In step
``k`` of a round pass (``k = 0..63``) every tile decides its local site
``k = r*8 + c``. Site ``(r, c, t)`` has three edges, tried in this order:

1. east, to ``(r, c+1, t)``,
2. south, to ``(r+1, c, t)``,
3. time, to ``(r, c, t+1)``.

Coordinates here are global, so an east or south partner may lie in the
neighboring tile. The decision of a site is made only when removal is enabled
for the pass and the site holds an event that is not yet claimed. The first
edge in the order above whose output is positive (``out > 0``) and whose
partner holds an event that is not yet claimed removes the pair: both ends
are claimed and the site tries no further edge. An edge whose partner lies
outside the grid or across the X/Z boundary never removes a pair, because the
partner reads as no event. A site takes part in at most one pair.

The decisions of step ``k`` see every claim made in steps ``0`` to ``k-1`` of
the same pass in every tile, and the claims made on round ``t`` by time edges
during the pass of round ``t-1``. No two decisions of one step touch the same
site, so the result does not depend on the order of tiles within a step. A
pair that crosses a tile edge is decided by the west or the north tile, in its
own step.

A claim on round ``t+1`` made by a time edge stands when round ``t+1`` is
evaluated: the site then starts its pass claimed. The residual of round ``t``
is its events less its claims.

The control bit ``enable`` (reset 0) gates new removals. Every tile samples it
once per pass, when the pass starts. Claims already made stand whatever
``enable`` does later, so a pass with removal disabled still drops the events
of round ``t`` that the previous pass claimed by time edges. With ``enable`` at
0 from reset the block passes every event through, so the weights need no
reset.

Records and stream order
------------------------

Each residual event becomes one 16-bit record.

=======  ==========================================
Bits     Field
=======  ==========================================
15:11    round tag, the round number modulo 32
10       basis, 0 for X (columns 0 to 15)
9:0      site index
=======  ==========================================

Records leave in round order, then tile index, then local site order. After
its last event each round gets one end marker: a record with basis 0, site
index 0 and the round's own tag. A 64-bit output beat carries four records,
record 0 in bits 15:0. The slots after a marker in its beat hold ``16'hFFFF``
(site 1023), which the matcher ignores, and the next round starts in a new
beat. Round numbers count complete rounds accepted since the last core reset,
from 0.

Timing of a round
-----------------

A pass takes exactly 64 cycles in every tile, and passes can run back to
back. Flow control works on whole passes, so a tile never stalls inside one.

The top starts the pass of round ``t`` in all tiles in the same cycle, when
all of these hold:

- round ``t+1`` has been dealt to every tile and the halo exchange has
  settled,
- at least 64 cycles have passed since the previous pass started,
- the compactor has taken the bitmaps of round ``t-2`` from all tiles.

After a core reset the first pass evaluates round -1, which holds no events,
so that the tiles hold rounds 0 and 1 for the pass of round 0. Its bitmaps
are never taken.

The dealer sends a round to the tiles only after all eight beats of it have
been accepted, and only into a staging plane that the previous pass start has
emptied. A round that the ingress drops for a framing error therefore never
reaches a tile.

Each tile keeps the residual bitmaps of two rounds, one per round parity, and
the top selects which of them a tile presents (``rmap_sel``). A round's
bitmap is final only after the last cross-tile claim of its pass has landed,
``RMAP_READY_CYCLES`` (78) cycles after the pass start at the tile pins. The
top takes all sixteen bitmaps of a round in one cycle into capture registers
at the north edge of its strip, and the compactor then works from those. It
extracts and clears the lowest set bit of the current tile's bitmap and writes
one record per cycle, and moves on to the next tile that has a set bit without
spending a cycle on empty tiles.

With input available, at most about 60 residual events per round and no
backpressure, one round completes every 64 cycles. The testbench prints this
as ``FIGURE round_cycles N``, the mean number of cycles between consecutive end
markers over a saturated burst. With more events per round, or with
backpressure from the matcher, passes space out and the syndrome buffer
absorbs the difference. When the buffer is full, ``syn_ready`` falls.

The end marker of round ``t`` must leave within 160 cycles of the accepted
last beat of round ``t+1``, for at most 32 residual events, with
``res_ready`` held high and with round ``t+1``'s last beat accepted at least
41 cycles after round ``t``'s, the rounds before it having come at least 64
cycles apart. Closer rounds make the marker later by about 64 cycles less
their spacing, because a pass starts no earlier than 64 cycles after the
one before it, and in a burst this adds up from round to round. The
testbench prints the worst case on paced input (one round per 1,060 cycles)
as ``FIGURE marker_latency N``. The planned budget for that case is below.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
last beat through the input register into the buffer             2
eight buffer reads, read, lane and tile input registers         11
events formed, halo exchange settled, pass start                 7
64 sites through the tile pipeline, last cross-tile claim       78
capture, then 32 records and the marker                         34
word into the queue, queue read, output register                 5
total, against 160                                             137
==========================================================  ======

Memories
--------

==============================  ===================  ==========================
Instance                        Macro                Use
==============================  ===================  ==========================
``u_synbuf_ram0``, ``ram1``     ``fakeram_256x128``  syndrome buffer, 64 rounds
                                                     of 8 beats, even beats in
                                                     ram0 and odd beats in ram1
``u_resq_ram0`` to ``ram3``     ``fakeram_256x64``   residual queue, one beat
                                                     per word, word ``w`` in
                                                     bank ``w % 4``
==============================  ===================  ==========================

Beat ``b`` of the round in buffer slot ``n`` (0 to 63) is at address
``n*4 + b/2`` of ram ``b % 2``. The queue holds 1,024 beats (4,096 records),
more than four rounds of the worst case (961 records). Both macros are
single-port. A write has priority over a read of the same bank in the same
cycle, and the read waits a cycle. Read data is valid in the cycle after the
read and is registered there. The tiles hold no memory macro.

The kit's simulation models of these macros OR each write into the old word
and start unknown, which would corrupt every reused word. The project's own
models (``tb/models/``) replace the old word on a write, return the old data on
a read during a write, and are used in every RTL and netlist simulation. The
SRAM timing views are typical-only, so SRAM timing and power are estimates.

Clocks, resets and modes
------------------------

=============  ===========  ============================  ===================
Clock          Port         Period                        Domain
=============  ===========  ============================  ===================
``clk``        ``clk``      0.943 ns in func, 10 ns in    tiles, the top's
                            shift                         core logic, SRAMs
``cfg_clk``    ``cfg_clk``  10 ns in both modes           register port front
                                                          end only
=============  ===========  ============================  ===================

In func both clocks run continuously at these periods, at any phase to each
other. The clocks are asynchronous. Only ``npd_reg_port`` crosses between
them, through a four-phase request and acknowledge with two-flop
synchronizers and held address and data. Uncertainty is 28 ps for setup and 8 ps for hold.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low and asynchronous at the pins. Each passes a two-flop
synchronizer in its own domain, and every register inside is reset
synchronously. The tiles get ``rst_n`` from the top, already synchronized and
registered twice on the way.

==============================  ===========================================
Reset event                     Effect
==============================  ===========================================
``rst_n`` falls                 top registers cleared at the third ``clk``
                                edge, tile registers at the fifth
``rst_n`` rises                 top registers run from the third ``clk``
                                edge, tiles from the fifth
``cfg_rst_n`` falls             register port front end cleared at the third
                                ``cfg_clk`` edge
``cfg_rst_n`` rises             front end runs from the third ``cfg_clk``
                                edge
==============================  ===========================================

Edges are counted from the pin's change, and a change within the setup window
of an edge moves the count by one. ``rst_n`` must stay low for at least four
``cfg_clk`` periods (40 ns), so that the register port always sees the core
reset. ``cfg_rst_n`` must stay low for at least three ``cfg_clk`` periods
(30 ns). Both lengths also cover every pipeline and handshake of their domain,
because every register clears at its first reset edge.

A core reset alone drops every round in flight: the buffer, the tiles'
stored rounds and claims, the compactor and the queue are emptied, the output
holds no valid beat, round numbers start again at 0 and round -1 reads as
zeros. ``enable``, ``shift``, the framing error flag and the counters return
to 0. The weights keep their values. Beats accepted between the pin's fall and
the reset taking effect are lost, and the matcher gets no end marker for a
round that was cut. After the reset the ingress drops beats until one with
``syn_first`` set. While the core is in reset ``syn_ready`` and ``res_valid``
are 0, and the register port holds requests pending (see the interface
description for the exact rule).

A register port reset alone returns the front end to idle with ``cfg_ack`` at
0. The core keeps running. A request that was in progress may or may not have
been carried out, and the host must repeat it.

When both resets overlap, each domain behaves as above, and a request made
while either is in reset is carried out only after both have ended.

The modes are func and shift. In shift, ``test_mode`` and ``scan_en`` are 1 and
``clk`` runs at 100 MHz. The design has full scan with chains of at most 1,000
flops, one clock domain per chain. Each tile has five chains
(``TILE_SCAN_CHAINS``), which keeps each under 900 flops for every allowed
``HIDDEN_UNITS``. The top has four chains of its own, so the top's
``scan_in`` and ``scan_out`` are 84 bits wide. Clock gates (``ICGx1`` behind
``npd_clock_gate``) take ``scan_en`` on their test enable. ``test_mode``
selects the reset pin itself in place of each synchronizer's output, so that
scan patterns control the resets.

Tile
----

The tile pipeline is window select, two adder-tree stages ending in the sum
register, activation, two output-layer stages and the decision stage. Only the
decision stage reads and writes the claim state, once per cycle, so it needs no
bypass. The network never reads claims.

================  ===========================================================
Unit              Job
================  ===========================================================
npd_tile_ingress  captures the two dealt halves, keeps the last raw syndrome,
                  forms events into the staging plane, exchanges the halo
npd_event_store   events of rounds ``t-1``, ``t``, ``t+1`` with a one-site
                  halo (3x10x10 = 300 bits) and the staging plane
npd_window        site counter and the 27-tap select from the 300 stored bits
npd_hidden_unit   one per hidden unit: weight and bias registers, adder tree,
                  sum register, activation
npd_output_layer  three output sums and their signs
npd_claim         claim state of the current round, claims on the next round,
                  cross-tile claims, residual bitmaps of two rounds
npd_tile_regs     weight and control write decode from the ``wgt_`` bus
================  ===========================================================

The halo is exchanged north-south first and then east-west, with the corner
sites carried on the east-west signals. Each tile sends its neighbors the
claim state of its west column and north row, and the claims that its own east
and south edges make on their sites. Cross-tile claims land two cycles after
the decision that makes them. With passes back to back, the claims of steps 62
and 63 arrive while the neighbor already decides the next round, so each claim
carries its round parity and is applied to that round's bitmap. The east
edge of step ``8r+7`` reads the neighbor's claim state of ``(r, 0)``, which
last changed in step ``8r``, so the exchange has four cycles to spare.

The port timing of the tile is in the interface description.

Top
---

================  ===========================================================
Unit              Job
================  ===========================================================
npd_syn_ingress   syndrome input register, framing, write side of the
                  syndrome buffer, occupancy, ``syn_ready``
npd_dealer        reads complete rounds, masks unused sites, drives the four
                  column lanes and each tile's load strobes
npd_sequencer     starts each pass in all tiles in the same cycle, round-level
                  flow control, ``rmap_sel``
npd_compactor     capture registers, lowest-set-bit extraction, records and
                  markers, beat packing
npd_res_queue     four-bank residual queue, output register and the ``res_``
                  stream
npd_reg_port      ``cfg_clk`` front end, synchronizers, control and status
                  registers, weight broadcast
wrappers          ``npd_sram_256x128``, ``npd_sram_256x64``,
                  ``npd_clock_gate``, ``npd_sync``, ``npd_reset_sync``
================  ===========================================================

Floorplan
---------

Sizes below are first estimates. The tile's side is set from its first
synthesis at 58% utilization, and the top's outline follows from it.

=====================  ======================================================
Item                   Estimate
=====================  ======================================================
tile                   23,000 cells, about 3,100 um2 with scan flops, about
                       73 um square at 58%
array                  4 x 73 um plus three 10 um channels, 322 um square
south strip            92 um tall (84 um SRAMs plus halo), full die width
die                    about 332 x 434 um
=====================  ======================================================

The first placement (``make place``) sets these sizes. The tile is 75.6 um
square with a 73.44 um core, which the tile's 3,035 um2 of cells fill to
56.5% at the start. The side is a multiple of 2.16 um, so that the pins stay
on their tracks, which is why the start is a little under 58%. The channels
are 9.984 um wide, the widest whole number of M4 and M5 tracks (208 of
0.048 um) within 10 um, and the same width rings the array on its west,
east and north sides. The array is then 332.352 um square, the strip's core
is 91 um tall, and the die is 352.32 by 444.432 um.

Channels hold no cells. The top places cells only in the
strip, which runs west to east in data-flow order: the syndrome pins and the
two syndrome SRAMs at the west end (pins facing east, ``MY``), ingress and
dealer, sequencer and compactor in the middle, and the four queue SRAMs at the
east end (pins facing west, ``R0``) beside the residual pins. The register
port sits at the middle of the south edge with its pins.

Each tile column has its own bundle from the strip: the 32-bit dist lane
shared by its four tiles, one ``wgt_`` copy, and per tile the load and start
strobes, ``rmap_sel``, 64 ``rmap_bits``, scan, reset and clock, about 400
nets. Every tile has its top-facing pins at the same place on its south edge,
so the bundle runs straight up over its column on M7 and drops into each
south channel. Horizontal runs over a tile use M6 only in the reserved bands.
Each such net runs from a flop at one end to a flop at the other, with no cell
between.

These nets carry no repeater, so their length is budgeted. The strip's launch
and capture flops sit on the strip's north edge under their column, so the
longest net (to the row-0 tiles) is about 270 um. The nets use double-width
M7 and drive-4 flops at both ends, and the tile's top-facing outputs are
constrained with the wire's load (60 fF), which keeps the far-end slew under
the 320 ps limit of the Liberty views. A row-3 tile sees almost no wire, so
the tile's input budgets for these ports have a minimum of zero wire delay and
25 ps of inter-tile skew, and the tile adds its own hold delay.

Tiles route M1 to M6 and keep their M6 wires and straps out of horizontal
bands covering one third of the tile's height, which the top keeps for its own
M6. The top routes to M7. M8 and M9 carry power.

The tiles have M1 and M2 rails, M5 straps and M6 straps outside the reserved
bands, with their power pins on M6. The top has an M8 and M9 mesh over the
whole die, stacked vias down to the tiles' M6 straps, its own grid in the strip
and a ring for each SRAM's M4 pins. The 3% limit on static IR drop is shared
as 1% in the tile and 2% at the top, since the drops add. The top is fed at
points on its M9 straps every 50 um per rail, which stand for the chip's
bumps. The SRAMs count 6 mW (256x128) and 4 mW (256x64).

The top's clock tree has its root at the south edge. It drives each tile's
``clk`` pin over its own double-width net from a driver in the strip under the
column, balanced against the strip's registers with the tiles' insertion
delay. The target for inter-tile skew at the tiles' registers is 25 ps at
every corner.

In each tile a placement script puts the sum and weight registers of hidden
unit ``h`` in column ``h`` of a grid across the tile's middle, with bit ``j``
of the sum in row band ``j``. The window select sits north of the slices, and
the output layer and claim logic south, near the ``rmap_`` pins. Neighbor
flops sit within 5 um of their pins.

Budgets
-------

================================  ============================================
Budget                            Value
================================  ============================================
cells                             tile 23,000, top 15,000 (planned)
SLVT                              at most 28% of cells per level, LVT
                                  otherwise
tile neighbor path                sender flop to pin 300 ps, channel with
                                  the 25 ps skew 100 ps, receiver pin to
                                  flop 543 ps at SS; the sender holds its
                                  pin 25 ps past its mean clock arrival to
                                  cover the skew (R14, R16)
tile ``dist_``, ``wgt_``,         input delay 50% of the period (strip flop
``rmap_sel``, ``rst_n`` inputs    and up to 270 um of wire), at least 0 ps
                                  with 25 ps skew for hold
tile ``rmap_bits`` outputs        output delay 50% of the period, load 60 fF
tile ``scan_out`` outputs         gated by ``scan_en`` (0 in func), 25% of
                                  the shift period, load 60 fF (R15)
over-array nets                   at most 270 um unbuffered, double-width M7,
                                  far-end slew under 320 ps at SS
IR drop                           tile 1%, top 2%
inter-tile clock skew             25 ps at every corner
================================  ============================================

RTL freeze
----------

The RTL is frozen at commit 325a177. The first routed runs of both levels
called for no change to it: their misses lie in the constraints, the clock
tree and the routing. After the freeze, an RTL change needs a reason from a
report, a review or a failing test, and the reason is given with the change.

The routed tile is 75.6 x 75.6 um (5,715.36 um2). The top's outline is
352.32 x 444.432 um (156,582 um2).
