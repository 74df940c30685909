Top: launch flops under each tile column
========================================

The first placement of the top (``make place-top``, tiles as hardened macros
from the placed tile's abstract and timing views) missed setup by 206 ps at
SS. All thirteen failing endpoints were strobes into the tiles::

    g_tile_reset[3].reset_copy  -> u_tile_0_0 (rst_n)      -206.0 ps
    g_tile_reset[3].reset_copy  -> u_tile_0_1 (rst_n)      -188.7 ps
    u_sequencer/dist_start[0]   -> u_tile_1_0 (dist_start)  -98 ps

The plan needs one launch flop per column on the strip's north edge, so that
no over-array net is longer than about 270 um. Synthesis had merged the
per-column copies of the reset, the per-tile ``dist_start``, ``rmap_sel`` and
load strobes, and the ``wgt_`` copies into one flop each, because their inputs
are equal. One flop then drove all sixteen tiles across the array.

Two changes followed. In ``npd_sequencer`` every tile's ``dist_start`` and
``rmap_sel`` became a register of its own in a generate block, like the
other launch copies. The top's synthesis (``flow/npd_top/canonicalize.tcl``)
sets ``keep`` on the 64 launch register cells before any optimization, so
they are no longer merged. Flops at the top went from 2,567 to 2,613.

==============================  ===========  ===========
Figure (placement, SS)          before       after
==============================  ===========  ===========
setup WNS                       -206.0 ps    +118.8 ps
setup TNS                       -999.1 ps    0.0 ps
failing endpoints               13           0
top cells after synthesis       8,447        8,534
==============================  ===========  ===========

The testbench passes all twelve runs on the changed RTL (round cycles 64,
marker latency 137). The tile's views are from its placed database with ideal
clocks, so the top's slack does not yet include the tile's clock insertion
delay, and no clock tree has been built at either level.
