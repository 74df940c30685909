Hachioji-NPD integration
========================

``npd_top`` is a hard partition of 352.32 by 444.432 um in ASAP7. Sixteen
copies of the tile ``npd_tile`` (75.6 um square) form a 4 x 4 array in the
north of the outline, and a strip of standard cells with the six SRAMs runs
along the south edge. The syndrome stream enters on the west edge, the
residual stream leaves on the east edge, and the clocks, resets, register
port and scan ports are placed on the south edge. What the ports do is
described in *Hachioji-NPD interface*.

The figures below are read from the constraints, the flow scripts, the
specification and the top's run of record, which *Hachioji-NPD* names in
its section "Status" together with the commit that built it, the release
run of 6f3d4a6.

Outline
-------

Coordinates are in um from the lower-left corner of the die.

==============================  ============================================
Item                            Extent
==============================  ============================================
die                             x 0 to 352.32, y 0 to 444.432
strip, the core                 x 1.08 to 351.216, y 1.08 to 92.07, in
                                337 rows of 0.27 um
channel above the strip         y 92.07 to 102.096
tile array                      x 9.984 to 342.336, y 102.096 to 434.448
tile columns 0 to 3             x from 9.984, 95.568, 181.152 and 266.736,
                                each 75.6 wide
tile rows 3 to 0                y from 102.096, 187.68, 273.264 and
                                358.848, each 75.6 tall
channels between tiles          9.984 wide
keep-out ring                   9.984 wide on the west, east and north
                                sides of the array
syndrome SRAMs, MY              x from 12.96 and 42.624, y 4.08 to 88.08,
                                each 16.72 wide, pins facing east
queue SRAMs, R0                 x from 292.992 and 322.656, y 4.08 to 46.08
                                and 47.04 to 89.04, each 16.72 wide, pins
                                facing west
==============================  ============================================

The channels are 9.984 um (208 tracks of 0.048 um), the widest width
within 10 um that keeps the tiles and SRAMs on multiples of 0.048 um, so
that their M4 and M5 pins land on the top's tracks. The tile pitch is
therefore 85.584 um and the array 332.352 um square. The die is 352.32 um
wide (the array with a 9.984 um ring on each side) and 444.432 um tall (the
strip, its channel, the array and the north ring). The channel above the
strip is 10.026 um, because the array's lower edge is rounded up to the
0.048 um grid.

Tile ``u_tile_<row>_<column>`` has row 0 at the north and column 0 at the
west, and all tiles are placed R0. Its index ``t = 4*row + column`` is the
one that the scan ports and *Hachioji-NPD interface* use. Standard cell rows
exist only in the strip, so no cell of the partition lies in a channel or in
the keep-out ring.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south
edge. Each is 0.024 um wide and reaches 0.288 um into the die, centred on a
track. The north edge has no signal pin. Positions are the pin centres along
the edge, y for the west and east edges and x for the south edge.

=====  =====  ===========================================  ===============  =======
Edge   Layer  Pins, in order                               Centres          Pitch
=====  =====  ===========================================  ===============  =======
west   M4     ``syn_valid``, ``syn_first``,                6.012 to 87.132  0.624
              ``syn_data[0]`` to ``[127]``, ``syn_ready``
east   M4     ``res_valid``, ``res_data[0]`` to ``[63]``,  15.372 to        0.96
              ``res_ready``                                77.772
south  M5     scan ports of tile column 0                  34.668 to        0.672
                                                           60.876
south  M5     scan ports of tile column 1                  101.052 to       0.672
                                                           127.260
south  M5     middle group, below                          130.092 to       0.96
                                                           222.252
south  M5     scan ports of tile column 2                  225.036 to       0.672
                                                           251.244
south  M5     scan ports of tile column 3                  291.420 to       0.672
                                                           317.628
=====  =====  ===========================================  ===============  =======

The scan group of column ``c`` holds the tiles of that column from row 0 to
row 3. For each tile ``t`` it has ``scan_in[5t]`` to ``scan_in[5t+4]`` and
then ``scan_out[5t]`` to ``scan_out[5t+4]``, so column 0 begins with
``scan_in[0]`` and ends with ``scan_out[64]``.

The middle group, from west to east:

==================================  ==================
Pins                                Centres
==================================  ==================
``scan_in[80]`` to ``[83]``         130.092 to 132.972
``scan_out[80]`` to ``[83]``        133.932 to 136.812
``scan_en``                         137.772
``test_mode``                       138.732
``rst_n``                           139.692
``clk``                             140.652
``cfg_clk``                         141.612
``cfg_rst_n``                       142.572
``cfg_req``                         143.532
``cfg_we``                          144.492
``cfg_addr[0]`` to ``[15]``         145.452 to 159.852
``cfg_wdata[0]`` to ``[31]``        160.812 to 190.572
``cfg_ack``                         191.532
``cfg_rdata[0]`` to ``[31]``        192.492 to 222.252
==================================  ==================

The supply pins are the straps of the top's mesh. Each strap is 1.6 um
wide and is a pin over its whole length, and the VSS and VDD straps of a
pair are 3.2 um apart.

=====  =====  =======  ==============================  =====================
Net    Layer  Straps   Extent                          Centres
=====  =====  =======  ==============================  =====================
VDD    M9     16       full die height                 x 8.28 to 332.28,
                                                       pitch 21.6
VSS    M9     17       full die height                 x 5.08 to 350.68,
                                                       pitch 21.6
VDD    M8     8        full die width, in the strip    y 6.28 to 81.88,
                                                       pitch 10.8
VSS    M8     9        full die width, in the strip    y 3.08 to 89.48,
                                                       pitch 10.8
=====  =====  =======  ==============================  =====================

The LEF abstract that ``make handoff`` writes (see "Hand-off views") holds
these pins, the supply straps as pins on M8 and M9, and obstructions on M1
to M7 over the whole outline.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final databases
into ``build/handoff/npd_top`` and ``build/handoff/npd_tile``. It stops
unless the level's sign-off report says PASS on the same database, and
``HANDOFF_ALLOW_UNSIGNED=1`` lets it write views of a design that is not
signed off, which the manifest then states. ``make handoff-commit-views``
copies the text views into ``handoff/`` of the repository; the layout,
netlists and SPEF are rebuilt by ``make handoff``.

=========================  ==============================================
File                       Contents
=========================  ==============================================
``npd_top.gds``            layout, with the tiles and SRAMs merged
``npd_top.lef``            abstract: signal pins, M8 and M9 supply pins,
                           obstructions
``npd_top_slow.lib``,      timing model at SS, TT and FF, each written in
``_typical``, ``_fast``    a session with only that corner loaded
``npd_top.v``              netlist without fill, decap and tap cells
``npd_top.pg.v``           netlist with every cell and the supply pins
``npd_top.spef``           parasitics, one extraction for every corner
``npd_top.func.sdc``,      constraints of both modes
``npd_top.shift.sdc``
``npd_top.scan.json``      scan chains, clocks, lengths, inversions and
                           the test settings
``npd_top.manifest.txt``   checksums, commit, database and sign-off run
=========================  ==============================================

The timing models are written from the database, its SPEF and the func
constraints with ``scan_en`` left free, so that they also hold the scan
arcs, and with ``test_mode`` at 0. The inputs have ideal transitions and no
outside driver, and no output load or port delay enters the arcs, so your
own constraints add them. The tiles inside are timed by their own views.
``make check-top-liberty`` compares every boundary arc of the SS and FF
models with flat timing of the top's netlist and SPEF, and accepts 5 ps or
3% of the flat value, whichever is larger.

The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and
``mean_clock_arrival``, which is not part of the hand-off. Replace those
calls with the reference pins and arrivals given under "Port budgets" and
"Clocks" when you read the constraints in another tool.

Port budgets
------------

Every budget counts from the mean clock arrival at the partition's
registers, not from the clock pin. At each corner the constraints take the
register whose arrival is nearest the mean as the reference pin of the
input and output delays (``at_mean_arrival``). Your launching and capturing
registers must therefore see their clock edge at the time that the
partition's registers see theirs on average, which is the latency given
under "Clocks". The input delay is the share of the period that the chip
takes before the pin, and the output delay the share that it takes after
the pin. The partition keeps the rest of the period, from which the setup
uncertainty of 28 ps is still taken.

======================================================  =======  =============================  ============  =============
Ports                                                   Clock    Func                           Left in func  Shift
======================================================  =======  =============================  ============  =============
``syn_valid``, ``syn_first``, ``syn_data``              clk      input 470 ps                   473 ps        input 2.5 ns
``syn_ready``                                           clk      output 470 ps                  473 ps        output 2.5 ns
``res_valid``, ``res_data``                             clk      output 380 ps                  563 ps        output 2.5 ns
``res_ready``                                           clk      input 420 ps                   523 ps        input 2.5 ns
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``    cfg_clk  input 5 ns                     5 ns          input 2.5 ns
``cfg_ack``, ``cfg_rdata``                              cfg_clk  output 5 ns                    5 ns          output 2.5 ns
``rst_n``                                               clk      input 235.75 ps, asynchronous  see below     input 2.5 ns
``cfg_rst_n``                                           cfg_clk  input 2.5 ns, asynchronous     see below     input 2.5 ns
``scan_en``, ``test_mode``                              clk      input 235.75 ps                707.25 ps     input 2.5 ns
``scan_in[0]`` to ``[82]``                              clk      input 235.75 ps, hold only     not sampled   input 2.5 ns
``scan_in[83]``                                         cfg_clk  input 2.5 ns, hold only        not sampled   input 2.5 ns
``scan_out[0]`` to ``[82]``                             clk      output 235.75 ps               707.25 ps     output 2.5 ns
``scan_out[83]``                                        cfg_clk  output 2.5 ns                  7.5 ns        output 2.5 ns
======================================================  =======  =============================  ============  =============

The 235.75 ps and 2.5 ns entries are a quarter of the clock's period in the
mode (943 ps and 10 ns). Every minimum delay is 0 ps, so an input may change
from the mean arrival on, and an output changes no earlier than the mean
arrival. The budgets hold for an outside driver of ``BUFx4_ASAP7_75t_R`` on
each input and a load of 10 fF on each output. A weaker driver or a larger
load is outside what the partition was timed with.

In func, ``rst_n`` and ``cfg_rst_n`` may change at any time, because each
enters a two-flop synchronizer in its domain. Their path to the
synchronizer is bounded, with no hold check, by one period past the mean
clock arrival for ``rst_n`` (943 ps plus that arrival, the latest over the
corners) and by 10 ns for ``cfg_rst_n``. In shift the tester drives both
resets in step with its clocks, and they are timed as ordinary inputs with a
hold check.

In func no register samples a ``scan_in`` port: each reaches only the scan
inputs of scan flops, whose ``SE`` is held at 0 by ``scan_en``. The func
constraints therefore keep only the hold check from these ports, and the
chip may run its scan inputs over any distance in func. The scan chain
tracer of ``make scan-shift`` proves the structure on the final netlists.

Every output is driven from a flop, apart from the gated scan outputs of
the tiles (see "Scan and test"). Each ``clk`` and ``cfg_clk`` input goes to
a flop before any logic, apart from ``res_ready``, which also selects the
next output beat (*Hachioji-NPD interface*, section "Top ports").

Clocks
------

=============  ================  ===========  ===========  ==================
Clock          Pin               Func         Shift        Uncertainty
=============  ================  ===========  ===========  ==================
``clk``        south, M5, x      943 ps       10 ns        setup 28 ps, hold
               140.652                                     8 ps
``cfg_clk``    south, M5, x      10 ns        10 ns        setup 28 ps, hold
               141.612                                     8 ps
=============  ================  ===========  ===========  ==================

The two clocks are asynchronous in both modes. The only paths between them
are the crossings of the register port, each into a two-flop synchronizer or
into a register whose source is held across the handshake. The constraints
derate cells and nets by 5% early and late, and the SRAMs, which have a
typical view only, by 10%.

``clk`` clocks the tiles, the top's core logic and the SRAMs. Its tree has
its root at the ``clk`` pin. Each tile's ``clk`` pin is driven over a separate
net from a driver in the strip under its column, and is delayed so that the
tile's registers (its pin arrival plus the tile's insertion delay) meet
the mean arrival of the strip's registers. The target for the skew between
the tiles' registers is 25 ps at every corner. ``cfg_clk`` clocks only the
register port's front end.

Insertion delay and chip-level latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency to quote at the chip level is the insertion delay of ``clk``
from its pin to the partition's registers, at each corner. It is the mean
over the strip's registers of the rising-edge arrival at each clock pin,
midway between its early and late arrival, with the ``clk`` pin driven by the
constraints' ``BUFx4_ASAP7_75t_R``. It is the same arrival that the port
budgets count from. The tiles' registers are balanced to it, within the
inter-tile skew. The tile's insertion delay, from its
``clk`` pin to its registers, is carried in the tile's views. ``cfg_clk`` is
defined in the same way over the register port's registers.

The figure is measured on the routed top in three places:

- the ECO stage's "after ECO" line, which gives the strip registers' mean
  arrival and each tile's ``clk`` pin at SS and FF,
- ``report_clock_latency`` at SS and FF on the final parasitics, in the log
  of the top's finish stage,
- the ``clock_latency_ns`` figure of the top's sign-off run. It counts only
  the top's registers, not the SRAMs' clock pins or the tiles' registers,
  and it includes the outside driver (as noted for the tile in *Tile: first
  full sign-off*, section "Verdict"). The run records its figures only when
  made with ``--record``.

=======================================  =============================
Figure                                   Value
=======================================  =============================
``clk`` insertion delay, SS, TT, FF      651 ps, 486 ps, 390 ps
``cfg_clk`` insertion delay, SS, TT, FF  146 ps, 106 ps, 85 ps
tile insertion delay, in its views       253.5 ps at SS, 189.7 ps at TT,
                                         153.6 ps at FF (mean over the
                                         tile's registers)
skew between the tiles' registers        27.2 ps at SS, 20.5 ps at TT,
                                         32.5 ps at FF (``make
                                         check-clock-skew``)
=======================================  =============================

The insertion delays are the ``clock_arrival`` figures of the top's
sign-off in the release run of 6f3d4a6, and include the outside driver. The skew is
of the same database.

Latency to the matcher
----------------------

The end marker of round ``t`` leaves at most 160 cycles (150.9 ns) after
the accepted last beat of round ``t+1``, for up to 32 residual events and
with ``res_ready`` held high, when round ``t+1``'s last beat comes at least
41 cycles after round ``t``'s and the rounds before it came at least 64
cycles apart. At one round per code cycle it leaves after 137 cycles
(129.2 ns), 40.8 ns inside a matcher window of 170 ns. Closer rounds delay
the marker by about 64 cycles less their spacing, and in a burst the delay
adds up from round to round: two rounds of 32 events back to back give 194
cycles (182.9 ns), over the 170 ns window. Size the matcher's window for
the closest spacing of rounds that the readout can deliver. The figures are
from the bench's ``workload`` run in the release run of 6f3d4a6 (137
cycles) and from *Marker latency against round spacing* (the rest).

Resets and the register port
----------------------------

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its domain, and the registers behind it are
reset synchronously, so keep both clocks running while a reset is low. The
tiles take ``rst_n`` from the top, synchronized and registered twice on the
way, which is why they clear two edges later than the strip.

=========================  ==============================================
Event                      Effect
=========================  ==============================================
``rst_n`` low              top registers cleared at the third ``clk``
                           edge, tile registers at the fifth
``rst_n`` high             top registers run from the third ``clk``
                           edge, tiles from the fifth
``cfg_rst_n`` low          register port front end cleared at the third
                           ``cfg_clk`` edge
``cfg_rst_n`` high         front end runs from the third ``cfg_clk`` edge
=========================  ==============================================

Hold ``rst_n`` low for at least 40 ns (four ``cfg_clk`` periods), so that
the register port sees the core reset, and ``cfg_rst_n`` for at least 30 ns.
A core reset drops all rounds in flight and returns ``CTRL``, ``STATUS`` and
the counters to 0, but leaves the weights as they were. While the core is in
reset ``syn_ready`` and ``res_valid`` are 0, and afterwards the partition
ignores beats until one with ``syn_first`` set. You must write the
configuration again after every core reset. The residual stream carries no
sign of a core reset, so reset the matcher together with ``rst_n``. A
register port reset alone leaves the core running and returns the front end
to idle, with ``cfg_ack`` low. An access cut by a register port reset may or
may not have been carried out, so repeat it. A request made while either
reset is low is carried out once both have ended. The full rules are in
*Hachioji-NPD specification*, section "Clocks, resets and modes".

Register port
~~~~~~~~~~~~~

The host talks to the partition over a four-phase handshake on ``cfg_clk``.
It presents ``cfg_we``, ``cfg_addr`` and, for a write, ``cfg_wdata``, raises
``cfg_req`` and keeps all of them steady until ``cfg_ack`` goes high. For a
read, ``cfg_rdata`` is valid for as long as ``cfg_ack`` is high. The host
then drops ``cfg_req``, the partition drops ``cfg_ack``, and the next request
may follow one cycle later. An access takes about eight ``cfg_clk`` cycles,
and each one is acknowledged once, including accesses to unused addresses.

The registers live in the ``clk`` domain. A request that arrives during a
core reset waits and is carried out after it. When a core reset cuts an
access, the time of ``cfg_ack`` tells the host what happened. An acknowledge
before ``rst_n`` rises means the access was made before the reset (a
``CTRL`` write is then undone by the reset, and a weight write stands), and
an acknowledge after ``rst_n`` rises means it was made after the reset. The
register map and the cases where a request meets a pass or a reset are in
*Hachioji-NPD interface*, section "Register port".

Power
-----

The partition has one supply domain with the rails VDD and VSS, which also
feed the tiles and the SRAMs. You connect to it on the M9 straps over the
whole die and on the M8 straps of the strip (see "Pins"). In the strip the
grid runs from the M8 and M9 mesh down through M7, M6 and M5 straps to the
M1 and M2 rails, with an M5 and M6 ring and straps over each SRAM. Over the
array, M8 straps at a pitch of 21.6 um complete the mesh, and M9 reaches each
tile's M6 power pins through stacked vias of at most four columns of cuts.

=================================  ========================================
Item                               Budget
=================================  ========================================
static IR drop, tile and top       3% of the supply
static IR drop in the tile         1%
static IR drop in the top          2%
feed assumed by the specification  points on the M9 straps every 50 um per
                                   rail, standing for the chip's bumps
SRAM power assumed                 6 mW per ``fakeram_256x128``, 4 mW per
                                   ``fakeram_256x64``
=================================  ========================================

The 3% counts from the feed points, so any drop that the chip adds between
its bumps and the M9 straps comes on top of it. Feed every M9 strap of both
rails, with connections no further apart than 50 um along each strap. The
sign-off run feeds each rail over its pins on their highest layer, M9. The
power it assumes comes from the bench workload on the final netlist, with
the SRAMs at the figures above and each tile at the power of its sign-off run.

=============================  =================================
Figure                         Value
=============================  =================================
static IR drop on VDD and VSS  0.92% (6.5 mV) and 0.80% in the
                               release run of 6f3d4a6, and 1.14%
                               and 1.03% with the tile's own
                               drop
power of the partition         91.2 mW over the bench workload at
                               TT
=============================  =================================

Routing over the partition
--------------------------

The partition routes signals on M2 to M7 over its whole outline and uses M8
and M9 for its supply mesh only. Over the tiles, the tiles themselves fill
M1 to M5 and M6 outside three reserved bands, which lie 8.4 to 16.8, 33.6
to 42.0 and 58.8 to 67.2 um above each tile's south edge. The top uses those
bands for its horizontal M6 runs and M7 for the vertical runs over the
array.

=====  ==============================  ==================  ======================
Layer  Strip                           Channels and ring   Over the tiles
=====  ==============================  ==================  ======================
M1-M5  cells, rails, M5 straps,        top signals         tile
       top signals
M6     straps, top signals             top signals         tile, and top signals
                                                           in the reserved bands
M7     straps (pitch 10.8 um), top     top signals         over-array nets, tile
       signals                                             clock nets, via pads
                                                           of the power stacks
M8     VDD and VSS straps (pitch       strap ends only     VDD and VSS straps
       10.8 um)                                            (pitch 21.6 um)
M9     VDD and VSS straps (pitch       VDD and VSS straps  VDD and VSS straps
       21.6 um)
=====  ==============================  ==================  ======================

The over-array nets connect the strip's flops to the tiles' south-edge pins
and carry no repeater. They run straight up over their column on M7 and
drop into the channel south of each tile. The tile clock nets run on M7 at
five times the minimum width and on M6 at three times, with twice the
minimum spacing on both.

No layer from M1 to M7 is free for the chip anywhere over the partition,
including the channels and the keep-out ring. On M8 and M9 the space between
the straps holds no shape of the partition. A chip-level wire there is not
part of the partition's extraction, timing or drop analysis, and it would
lie above the M7 over-array and tile clock nets, so keep chip signals off
the partition unless you time them against its extracted layout. The
channels and the ring must stay free of the chip's cells and blockages as
well, because the top routes through them.

Scan and test
-------------

=======  ===========  =============  ==========================================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  ==========================================
func     0            0              ``clk`` at 943 ps, ``cfg_clk`` at 10 ns
shift    1            1              both at 10 ns, asynchronous
=======  ===========  =============  ==========================================

The design has full scan on 84 chains, each in one clock domain and
shifted by that clock. ``scan_en`` selects the scan inputs of all flops
and is also the test enable of the clock gates. ``test_mode`` lets the
reset pins drive the resets directly in place of the synchronizers, so that
the patterns control them. In func, hold ``scan_en`` and ``test_mode`` at 0,
and change ``scan_en`` only while ``clk`` runs at the shift period. The flow
gives the paths from ``scan_en`` ten ``clk`` cycles on that assumption.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

==========  ========================  ===========  ==============  ===========  =====
Chains      Registers                 Clock        Length          Inverting    Gated
==========  ========================  ===========  ==============  ===========  =====
0 to 79     tile ``t`` on ``5t`` to   ``clk``      608 on ``5t``,  all but      yes
            ``5t+4``                               609 on the      ``5t``
                                                   others
80 to 82    strip                     ``clk``      841 each        all          no
83          register port front end   ``cfg_clk``  90              none         no
==========  ========================  ===========  ==============  ===========  =====

The chain limits are 900 flops in the tile and 1,000 at the top. The
lengths and inversions were traced on the placed databases of both levels
(51,317 flops in all), as reported in *Hachioji-NPD top-level testbench*,
section "Scan shift simulation". Take the lengths for the patterns from the
trace of the final netlists, which ``make scan-shift`` prints.

Each tile's ``scan_out`` is the AND of its chain's last register and
``scan_en``. ``scan_out[0]`` to ``scan_out[79]`` therefore read 0 whenever
``scan_en`` is low, and the M7 wire over the array does not toggle in func.
The strip's and the register port's chains (80 to 83) are not gated, so
their ``scan_out`` follows the last flop of the chain in func as well. In
shift every port has a quarter of the 10 ns period (2.5 ns), counted from
the mean arrival of its clock.

Limits and open items
---------------------

The list of open items in *Hachioji-NPD*, section "Status", is the current
one, and each miss of the top's sign-off has an entry in the top's pending
list of sign-off. The tile is signed off (SIGNOFF PASS). The top is not:
in its run of record, the release run of 6f3d4a6 (*Hachioji-NPD 1.0
release notes*), the one open check is the slew on the over-array nets.
The figures come from that run and from the project's own checks on the
same database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - slew on the over-array nets (review R7)
     - 162 pins over the 320 ps limit at SS, worst 539.3 ps, at the
       strip's capture flops of the north tiles' ``rmap_bits``. The nets run
       up to 297 um over the array with no repeater, since no cell row
       exists outside the strip, and the extraction takes a wide M7 wire
       at the default width's resistance. Time any chip-level use of these
       nets' timing with the partition's own SPEF.
   * - skew between the tiles' registers (review R22)
     - 27.2 ps at SS, 20.5 ps at TT and 32.5 ps at FF against 25 ps
       (``make check-clock-skew``). The tile clock nets run from about
       10 um (row 3) to about 270 um (row 0), and the delay cells that
       match them at one corner leave them apart at the other.
   * - flat timing
     - The top's sign-off meets setup and hold on the tiles' views. Flat
       timing of the same netlists and SPEF misses hold from row 3's
       ``rmap_bits`` into the strip by 0.5 ps at FF (review R48). It also
       misses setup at SS by 15.0 ps from ``res_ready``, because it times
       the port against a tile register as its reference (review R50),
       where the specification and sign-off count from the strip's
       registers. No path inside a tile misses. The ``scan_in`` ports are
       not sampled in func, and their setup is not checked there (review
       R42).
   * - hold on the over-array nets (review R49)
     - Met by 5.0 ps at FF in the run of record. The second ECO still
       times a released over-array net on its global-route estimate, so
       another build can miss by a few ps, as the run of d493912 did
       (-1.4 ps).
   * - clock transition at TT (review R51)
     - 35.8 ps in the run of record. The tree builder can hang a register
       on a leaf far away, which gave 66.1 ps at ``u_res_queue/res_marker``
       in the run of d493912.
   * - SRAM views
     - Typical only, so the SRAMs' timing and power are estimates. Their
       delays are derated by 10% each way.
