Tile: first synthesis and the choice of HIDDEN_UNITS
====================================================

The first tile RTL was synthesized by the ORFS flow (``make synth-tile``,
``CORNER = WC``, LVT with SLVT allowed) at ``HIDDEN_UNITS`` = 8 and taken
through the project's floorplan, grid, scan swap and placement stages.

::

    npd_tile: 38350 cells, 3660 flops, 91 clock gates, 0 macros, 9541 SLVT (24.9%)
    cells 41491
    cell_area_um2 5381.1
    utilization_pct 62.4
    setup_wns_ps -103.0
    setup_tns_ps -6429.6

By module, each hidden unit took about 1,970 cells and the output layer
7,100 (about 300 cells per INT8 by UINT4 product), so every unit cost about
2,900 cells. The worst path ran from a merged claim-state flop to the
``west_state_out`` pin through 110 ps of buffered wire, because the flop
served two edges at once.

Two changes followed. The adder trees of the hidden units and the output
layer now sum unsigned rows (each term offset by +128 and the offsets
subtracted as one constant in the next stage), which removed the sign
extension muxes. ``HIDDEN_UNITS`` was set to 6, the allowed size nearest the
planned 23,000 cells, and the test cases were regenerated for it.

====================  ==============  ==============
Figure                H = 8, first    H = 6, second
====================  ==============  ==============
cells after synthesis 38,350          21,112
flops                 3,660           3,042
SLVT share            24.9%           22.8%
placed cell area      5,381 um2       3,034 um2
placed setup WNS (SS) -103.0 ps       -5.7 ps
placed setup TNS (SS) -6,429.6 ps     -8.8 ps
====================  ==============  ==============

The second run's last misses were two neighbor outputs, which have 122 ps
for the flop, its output inverter and the port buffer (150 ps less the 28 ps
uncertainty)::

    u_claim/north_state_out[0] -> west_state_out[0]        -6.0 ps
    u_claim/south_claim_parity_out -> south_claim_parity_out  -3.9 ps

Synthesis had merged the output registers that hold the same bit for two
edges (site (0,0) of the claim state on the north and west edges, the round
parity on the east and south edges), so each merged flop sat near one pin and
drove the other across the tile. The tile's synthesis
(``flow/npd_tile/canonicalize.tcl``) now keeps the ten neighbor output
registers apart. The tile then has 21,159 cells and 3,044 flops, and places at
+16.4 ps WNS and 0 ps TNS at SS.
