Tile: clock tree, global route and detailed route
==================================================

The placed tile (``build/npd_tile/5_place.odb``, +16.4 ps setup WNS at SS)
was taken through the three stages that follow placement, each started with
its own make target:

==============  ==================  ===============  =======================
Target          Stage               Database         Time (8 threads)
==============  ==================  ===============  =======================
``cts-tile``    ``flow/cts.tcl``    ``6_cts.odb``    1.5 min
``grt-tile``    ``flow/grt.tcl``    ``7_grt.odb``    2 min (45 s pin access)
``route-tile``  ``flow/route.tcl``  ``8_route.odb``  43 min (41 min routing)
==============  ==================  ===============  =======================

Every stage loads both corners, SS for setup and FF for hold. The tree is
built from ``clk`` on the south edge with LVT buffers (BUFx12, BUFx8, BUFx4),
and its wires are estimated on M5. The SDC is then read again with
``::clock_tree_built`` set, so the port budgets count from the register
nearest the mean clock arrival. Setup and hold are repaired together with a
hold margin of 10 ps, once after the tree and once on global-route
parasitics. All figures below come from the stage logs
(``build/npd_tile/logs/``).

Clock tree
----------

The tree has 495 buffers for 3,044 flops behind 73 clock gates. The gates
sit on the tree builder's macro tree and the ungated flops on a register
tree, which it delays by three BUFx12 to match. At SS the register clock
pins are reached between 219 and 287 ps (mean 250 ps, midway between early
and late). ``report_clock_skew``, which also counts the gates' clock pins,
gives more::

    SS   202.76  307.35 latency   104.59 skew
    FF   118.30  183.90 latency    65.60 skew

Two variants of the tree were tried on the same placement.
``-balance_levels`` gave exactly the same tree. ``-no_insertion_delay``
removed the delay buffers, raised the skew to 179 ps at SS and traded the
hold misses below for setup misses on the same flops.

Global route
------------

The first global route used the platform's adjustment of 0.25 on M2 to M6.
It ended with no overflow, so no congestion report was written, and M4 to M6
were barely used::

    Layer   Resource  Demand  Usage (%)  Overflow
    M2        137542   64593     46.96%         0
    M3        195953   93173     47.55%         0
    M4        150213   28376     18.89%         0
    M5        144601   11287      7.81%         0
    M6         60267    7651     12.70%         0
    Total wirelength: 149359 um

The adjustment was kept because nothing overflowed. A second route with 0.5
on M2, 0.35 on M3 and 0.15 on M4 to M6 also ended clean, moved a quarter of
the M2 demand to M4 and M5 (M2 at 49,475) and added 0.7% of wire, but ended
5.7 ps worse in setup after repair (-15.3 ps at SS). It was not saved.

Setup lost 34 ps between the tree and global route, mostly on the output
layer's ``partial_q`` registers, and the repair at global route won back 25
ps of it.

Detailed route
--------------

Detailed routing ran on 8 threads from the global route's guides and ended
clean after the stubborn-tile passes::

    0th optimization iteration   Number of violations = 10240
    1st                          Number of violations = 4153
    2nd                          Number of violations = 3466
    3rd                          Number of violations = 324
    4th                          Number of violations = 29
    final                        Number of violations = 0
    Total wire length = 120423 um.

Most of the first violations were M2 shorts and end-of-line keep-outs near
pin access. Timing was then read from parasitics that OpenRCX extracted
with the platform's rules (``rcx_patterns.rules``), written to
``build/npd_tile/8_route.spef`` and read for both corners. The platform has
one set of rules, so SS and FF differ only in their Liberty views.
``check_antennas`` found 0 pin violations, since ASAP7 has no antenna rules.
The clock tree after routing::

    SS   205.53  301.50 latency    95.97 skew
    FF   121.97  182.10 latency    60.12 skew

The one setup miss left at SS is ``u_output/partial_q[27]`` at -5.7 ps. At
FF, setup meets with 48.3 ps to spare.

Results
-------

Setup and hold are WNS / TNS in ps. Placement uses ideal clocks.

==================  ===============  ===============  ===============  ===============
Stage               SS setup         SS hold          FF setup         FF hold
==================  ===============  ===============  ===============  ===============
placement           +16.4 / 0.0      -13.2 / -639.0   +67.7 / 0.0      -25.4 / -2808.5
tree, no repair     -35.5 / -258.8   -54.7 / -6445.9  +32.4 / 0.0      -48.0 / -6204.2
tree, repaired      +0.1 / 0.0       -49.6 / -2867.4  +44.8 / 0.0      -44.1 / -2845.5
global route        -34.3 / -282.6   -57.0 / -3251.1  +47.9 / 0.0      -52.2 / -3235.1
global, repaired    -9.6 / -64.6     -56.4 / -3197.8  +40.3 / 0.0      -52.1 / -3177.9
routed, extracted   -5.7 / -5.7      -51.1 / -3000.0  +48.3 / 0.0      -49.9 / -2986.2
==================  ===============  ===============  ===============  ===============

Hold at the ports
-----------------

Every hold miss left at FF after repair is a flop that captures a neighbor input
(``u_ingress/halo_*``, ``u_claim/*_claim_q``, ``*_state_q`` and the claim
parity), 70 endpoints at FF after routing. No internal path is among the
100 worst hold endpoints at FF, and the SS hold endpoints were not listed. The
worst one at FF after the tree::

    -25.00  107.39 v input external delay
     9.88  117.93 v input40/Y (BUFx2_ASAP7_75t_L)
     8.84  126.77 v u_ingress/_716_/Y (AND2x2_ASAP7_75t_SL)
           159.44 ^ u_ingress/halo_east[4]$_SDFF_PN0_/CLK
            172.83   data required time
            -46.03   slack (VIOLATED)

The same path has only 40 ps of setup slack at SS, because the budget leaves
150 ps from the pin to the flop. The reference pin and the capture flop share
no clock path, so the 5% derates cost about 15 ps at FF and 25 ps at SS with
no pessimism removed. A delay that adds 46 ps at FF adds about twice that at
SS, so repair stops with RSZ-0064 and these paths cannot close at both corners
with the present budget. Lowering the hold margin to 0 left them unchanged.
Closing them needs a shorter tree (less derate), capture flops clocked at the
mean, or a different split of the neighbor budget, which is a change to the
tile's constraints and was not made here.

Not checked
-----------

The routed tile was not run through sign-off, so its DRC, LVS and timing
there are still open, and the 5% setup figures above are the flow's own.
No filler or decap cells were placed, and no routed abstract or timing views
were written, so the top still uses the views from placement. Only the func
mode was timed in the flow. The shift mode and the typical corner were not
read. Note that the skew from ``report_clock_skew`` includes the clock
gates, and that the 25 ps inter-tile target applies at the top.

To close the tile, you would first settle the neighbor input budget, then
repair the single setup miss (for example by an ECO resize on the routed
database), and then add fill and write the routed views.
