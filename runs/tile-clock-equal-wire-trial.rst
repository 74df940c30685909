Trial: tile clock nets of equal length by construction
======================================================

A trial of the tile clock distribution that R22 asks for, judged at the
tree and at global route. It is not part of the flow: the change to
``flow/top_cts.tcl`` is kept as ``runs/trials/tile-clock-equal-wire.diff``
(against commit 88f10a4), and the figures per tile come from
``runs/trials/tile_clock_split.tcl``. The trial ran from the fifth pass's
placement (``runs/closure-fifth-pass.rst``) at 3 threads, with the flow of
commit 88f10a4 otherwise.

Why the committed distribution cannot match the tiles
-----------------------------------------------------

Every tile driver stands at the strip's north edge below its tile's clk
pin, so the driver's net runs from about 12 um (row 3) to about 269 um
(row 0), and BUFx2 delay cells in front of the nearer rows' drivers make up
the difference. On the fifth pass after the first ECO (extracted
parasitics, ``9_eco.spef``), the split reads (ps)::

    tile   SS: driver input  driver  wire  pin    FF: driver input  driver  wire  pin
    0_0           307.7       27.7   90.2  425.5         191.0       15.4   88.0  294.3
    0_1           302.2       26.5   94.0  422.8         187.2       14.9   91.5  293.6
    0_2           307.8       26.7   96.7  431.2         190.7       15.0   94.2  299.8
    0_3           328.8       29.7   69.8  428.3         206.8       16.3   68.5  291.6
    1_0           360.8       28.6   48.1  437.5         219.1       15.6   46.8  281.4
    1_1           373.2       27.2   37.2  437.6         226.5       15.1   36.3  278.0
    1_2           359.3       25.5   49.6  434.5         219.2       14.3   48.1  281.6
    1_3           384.0       31.4   31.3  446.7         229.8       16.7   30.7  277.2
    2_0           404.2       26.8   19.7  450.7         244.0       14.6   19.0  277.7
    2_1           414.0       26.6   16.6  457.1         248.5       14.6   16.1  279.2
    2_2           402.2       28.3   16.0  446.4         242.2       15.2   15.6  273.1
    2_3           411.7       27.3   20.0  459.1         249.4       14.9   19.4  283.8
    3_0           422.6       26.7    7.4  456.7         255.9       14.7    7.2  277.8
    3_1           422.8       26.4    6.3  455.5         254.2       14.6    5.9  274.7
    3_2           412.9       26.1    6.4  445.5         248.8       14.5    6.2  269.5
    3_3           438.6       27.6    5.7  472.0         265.3       15.1    5.4  285.9

The wire delay is the same at both corners (row 0 about 90 ps, row 3 about
6 ps), while the delay cells ahead of row 3's drivers give about 118 ps at
SS and 65 ps at FF. The wire delay also grows with the square of the length
(rows 1 and 2 lie between), so a net of the north row's length is what
matches, not a share of it. The four row 0 nets, of about the same length
on M7, differ by 27 ps among themselves (``0_3`` 69.8 ps, ``0_2`` 96.7 ps).

The construction tried
----------------------

Each driver stands the same Manhattan distance (279.4 um) from its tile's
clk pin. Row 0's drivers stay at the north edge, 10.6 um aside. The other
rows' drivers stand at the strip's south edge, moved along the strip by one
column pitch a row below row 1 (85.7 um, the tiles' pitch in x and y
alike), into the gaps between the syndrome SRAMs (x about 36 um) and
between the queue SRAMs (x about 317 um) where the SRAMs fill the strip's
height. The trunk and centre buffers stay. Each half's buffer, at the
strip's mid-height, feeds four hubs 10 um inside the strip's north and
south edges at the x of its two slots, so that every hub is reached over
about the same wire, and each hub drives its slot's drivers.

At the tree, on placement estimates, the 16 clock pins fell within
6.4 ps at SS (437.1 to 443.5 ps) and 6.3 ps at FF (341.2 to 347.5 ps)
after repair, with no delay cell. The fifth pass's tree stage, with 119
delay cells, had 19.5 ps at SS and 93.0 ps at FF after its balance.

=====================================  ==================  ==================
tree stage (``top_cts.log``)           fifth pass          trial
=====================================  ==================  ==================
tile delay cells                       119                 0
tile clk pins, SS, after repair        431.8 to 548.8 ps   437.1 to 443.5 ps
tile clk pins, FF, after repair        255.9 to 351.9 ps   341.2 to 347.5 ps
tiles against strip after the root     -20.3 ps SS,        -45.7 ps SS,
chain                                  +26.5 ps FF         +60.0 ps FF
worst tile registers against strip     88.3 ps SS,         47.2 ps SS,
registers, after repair                83.3 ps FF          65.0 ps FF
after repair, SS                       setup +9.1,         setup +9.0,
                                       hold -25.4 ps       hold -47.4 ps
after repair, FF hold                  -19.5 ps            +9.5 ps
=====================================  ==================  ==================

With every tile now behind about 280 um of wire, the tiles against the
strip's registers carry the same cross-corner offset that the rows had
against each other before: the root chain of BUFx4 cells that sets the
strip's registers against the tiles leaves the tiles 45.7 ps early at SS
and 60.0 ps late at FF.

At global route the construction did not hold
---------------------------------------------

At the first global route (the stage's own settings, before any balance)
the rows came apart again::

    tile clk pins, ps    row 0          row 1          row 2          row 3
    SS                   332.1-344.8    335.4-358.9    487.1-499.2    443.6-462.8
    FF                   232.2-244.3    234.3-257.1    388.9-399.1    344.1-361.9
    wire, SS             78.1-81.5      77.9-100.0     233.2-239.4    192.3-200.1

The nets kept their length (281 to 301 um), but rows 2 and 3 were routed
on the low layers::

    net (global route)   length   M2     M3     M4     M5     M6    M7
    tile_clk_2_1_net     281.0    57.0   183.0   39.3    1.7   0.0    0.0
    tile_clk_3_2_net     281.0     0.0    91.2  185.3    4.6   0.0    0.0
    tile_clk_0_2_net     286.7     0.0     0.0    0.0    2.9  12.0  271.9
    tile_clk_1_3_net     282.7     0.0     0.0    0.0  102.6   9.1  171.0

Row 2's nets ran up the strip in the syndrome SRAMs' gap and a channel
between tile columns on M3, and across on M2 and M4; row 3's ran along
the strip on M4. M2 to M4 have 1.6 to 3.7 times M7's resistance in the
platform's figures. The router gives the clock layer range (M4 to M7) only
to clock nets that drive no register clock pin; a tile clock net drives
the tile's clk pin, which the tile's timing view marks as a register
clock, so these nets take the signal range, M2 to M7 (R36). The
committed distribution escapes this only because each of its nets runs
straight up from the driver over the tiles, where M7 is the one free
vertical layer.

The global-route stage then stopped: its balance measures the step of a
delay cell from the cells in place, and the trial had none. The trial was
not taken further.

What it would take
------------------

The construction needs the 16 tile clock nets on M6 and M7 along their
whole length. The router has no layer range for single nets, so the flow
would have to write these nets' routing guides itself, or draw their
routes, and keep them through every later stage; the estimates that the
global-route stage balances and repairs on would then have to read those
guides. The tiles against the strip would also need wire of the same kind
on the strip's side, for example a buffer driving an equal length of wire
ahead of the register trees' roots. None of that was tried here.
