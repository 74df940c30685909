Trial: tile clock nets led to the north row's length by the flow's own guides
=============================================================================

A second trial of R22, after ``tile-clock-equal-wire-trial.rst`` found that
the router takes any layer for the tile clock nets (R36). It is not part of
the flow. The script is ``runs/trials/tile_clock_detour.tcl``; it ran once,
at 3 threads, on the fifth pass's database after the first ECO
(``9_eco.odb`` of ``closure-fifth-pass.rst``), with the flow of commit
88f10a4 otherwise.

What the script does
--------------------

- It takes out all 149 tile delay cells, so that every tile driver is fed
  straight from its column buffer.
- The drivers keep their places on the strip's north edge. The nets of
  rows 1 to 3 lose their wires and their global-route guides, and each
  gets guides of its own: from the driver up on M7 into the keep-out band
  between the strip and the array, along the band on M6 in one gcell row,
  up two gcell rows on M7, back on M6 past the driver in another row, and
  up on M7 to the tile's pin. The turn is placed so that the guided
  length equals row 0's driver-to-pin length in the same column
  (276.2 to 286.0 um of guide against 277.1 to 285.4 um). The two legs
  of a U lie one gcell row apart, so that their guides do not touch and
  the router cannot cut across. The band holds no M6 or M7 power besides
  two VDD M6 shapes along its lower edge.
- Row 0's nets and all other wires stay. The detailed route runs in its
  ECO mode (2 passes), then the script extracts the top and reads the
  split of each tile's clock arrival, as ``tile_clock_split.tcl`` does.

Routed
------

The router kept to the guides. The rows' nets came out between 273 and
296 um, the legs on M6::

    net               length   M4     M5     M6      M7     vias
    tile_clk_0_2_net   277.8    0.0    2.2     8.4   267.2      8
    tile_clk_1_0_net   273.7    0.4    3.2    88.3   181.6     26
    tile_clk_1_2_net   286.9   20.2    4.3    80.8   180.8     64
    tile_clk_2_2_net   277.1    9.5    5.3   169.5    92.8     48
    tile_clk_3_2_net   273.0    2.7    6.9   249.3    14.1     60

The whole top ended the route's second pass with 362 router violations
(55 M1 and 111 M2 spacings, 62 M7 spacings, 90 shorts), against 386 on the
same database after the first ECO's 12 passes; this trial's route was not
taken to convergence, and the violations were not traced net by net.

Extracted, with no delay cell (ps)::

    tile   SS: input  driver  wire   pin     FF: input  driver  wire   pin
    0_0        193.0    29.5   90.2  312.7        127.9    16.5   88.0  232.4
    0_1        188.5    28.4   94.0  311.0        124.4    16.1   91.6  232.1
    0_2        194.7    29.4   96.7  320.8        128.3    16.6   94.2  239.1
    0_3        208.7    34.0   69.8  312.5        140.5    19.3   68.5  228.2
    1_0        193.0    31.6   82.8  307.4        127.9    17.3   80.3  225.5
    1_1        188.1    30.7   76.5  295.3        124.0    16.9   74.2  215.1
    1_2        194.3    31.4  116.6  342.2        127.9    17.3  112.7  257.9
    1_3        207.1    33.6   97.2  337.8        138.9    18.6   93.5  251.0
    2_0        193.1    31.1   86.8  310.9        128.0    17.0   84.0  229.1
    2_1        187.9    30.2   73.4  291.5        123.7    16.7   71.4  211.8
    2_2        194.1    30.6   62.4  287.1        127.6    16.9   60.8  205.3
    2_3        206.3    32.2   72.6  311.1        138.2    17.9   70.6  226.6
    3_0        195.7    32.4   92.4  320.4        130.6    18.1   89.0  237.7
    3_1        188.3    30.3   93.0  311.6        124.1    16.7   90.0  230.8
    3_2        194.3    31.5   80.5  306.2        127.9    17.4   78.1  223.3
    3_3        206.3    32.7   69.9  309.0        138.3    18.0   67.5  223.8

The clock pins spread over 55.1 ps at SS (287.1 to 342.2 ps) and 52.6 ps
at FF (205.3 to 257.9 ps). Against the fifth pass after its first ECO
(49.2 ps at SS and 30.3 ps at FF, with 149 delay cells), the spread is no
smaller, but it is now the same at both corners: the same tiles are early
and late at SS and FF (``2_2`` earliest, ``1_2`` latest), because it is
all wire.

What it shows
-------------

- Equal length does not give equal wire delay. Nets of 273 to 296 um
  have 62 to 117 ps of wire at SS; row 0's four straight M7 nets alone
  spread over 27 ps (``0_3`` 69.8 ps, ``0_2`` 96.7 ps). Length, layer and
  via count do not order them (``2_2``, 48 vias, is the fastest), so the
  neighbours' and the power pads' coupling, which the extraction counts
  to ground, is the likely cause; it was not measured net by net.
- Delay cells cannot close a spread of wire: by the reasoning of
  ``tile-clock-equal-wire-trial.rst``, cells that match 55 ps of wire at
  one corner leave about 0.29 of it, 16 ps, at the other, before the
  cells' own step of 19.3 ps at SS.
- The spread can be closed with wire instead. Every tile would carry a
  U (row 0 too), and after extraction each U's depth would be changed by
  the tile's error over the wire delay's slope (about 0.6 ps per um at
  280 um) and routed again, in the ECO that now balances with cells. That
  balance, and the flow's own guides in the global-route stage with the
  estimates of those stages told the detoured delay (for example by
  ``set_assigned_delay``), make a full build of the top; none of it was
  run here.

The flow change, run to global route
------------------------------------

The change that would carry the detours in the flow is
``runs/trials/tile-clock-detour-flow.diff`` (against commit 88f10a4). The
tree stage measures one delay cell's step and keeps it for later stages,
which may have no delay cell to measure; until the detailed route, the
tree and global-route stages give each detoured net its column's row 0 net
delay (``set_assigned_delay``, since their estimates see only the straight
net); and the global-route stage writes the detours' guides after its last
route. It ran through the tree and global-route stages at 3 threads on the
fifth pass's placement, beside the whole build of 88f10a4 on the same
placement, and was not routed:

=====================================  ==================  ==================
figure                                 88f10a4             with the change
=====================================  ==================  ==================
tree, after repair, SS                 setup +9.1,         setup +9.1,
                                       hold -25.2 ps       hold -48.7 ps
tree, after repair, FF hold            -19.4 ps            +8.6 ps
global route overflow                  0                   0
global route, after repair, SS         setup -3.9,         setup +0.3,
                                       hold -53.8 ps       hold -45.4 ps
global route, after repair, FF hold    -7.1 ps             -18.4 ps
=====================================  ==================  ==================

The global-route stage wrote all 12 detours' guides (276.4 to 285.6 um
against row 0's 277.1 to 285.4 um). Its tile clock figures come from the
assigned delays and say nothing about the routed nets.
