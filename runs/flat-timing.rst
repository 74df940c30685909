Flat timing of the top and its tiles
====================================

``scripts/flat_timing.tcl`` times ``npd_top`` together with its sixteen tiles
in one OpenSTA session (``sta``) for each corner (SS, TT and FF) and mode.
The session reads the corner's cell Liberty as the flow does (LVT and SLVT,
and the RVT buffers for the outside driver), the two fakeram views, which
are typical only and serve every corner, and both netlists. The tile
module is defined once, in the tile netlist, and instantiated 16 times by
the top. After ``link_design npd_top`` the session reads the top's SPEF and
then the tile's SPEF once for each instance with ``read_spef -path
u_tile_R_C``. Finally it sets ``::clock_tree_built`` and reads the top's SDC
of the mode, so clocks are propagated and the port budgets count from the
reference register. Only one corner is loaded in a session, because the
generated latencies mix when several are loaded.

In shift the session then frees ``scan_en`` again, which the shift SDC holds
at 1: OpenSTA passes no clock edge through an ICG whose test enable is held
at 1, so every register behind a clock gate would go untimed (design review
R44). With ``scan_en`` free, each scan flop's ``SI`` and ``D`` paths are
both timed; hold does not depend on the period, and setup at 10 ns is met by
far.

The worst setup and hold slack is reported for each of these groups:

===============  ===========================================================
Group            Paths
===============  ===========================================================
``overall``      every constrained endpoint
``neighbor``     through a tile's ``north_``, ``south_``, ``east_`` or
                 ``west_`` input, which only another tile's output or a tie
                 cell drives
``southward``    through a tile's ``north_*_in*`` input
``northward``    through a tile's ``south_*_in*`` input
``eastward``     through a tile's ``west_*_in*`` input
``westward``     through a tile's ``east_*_in*`` input
``top_to_row3``  through ``dist_*``, ``wgt_*``, ``rmap_sel`` or ``rst_n`` of
                 ``u_tile_3_*`` (the row next to the strip, design review R8)
``row3_to_top``  through ``rmap_bits`` of ``u_tile_3_*``
``top_to_row0``  as ``top_to_row3``, for ``u_tile_0_*`` (about 270 um of
                 wire)
``row0_to_top``  through ``rmap_bits`` of ``u_tile_0_*``
===============  ===========================================================

The four direction groups split ``neighbor`` by the way the data travels,
so southward data enters its tile by a ``north_`` input. The ``neighbor``
figure is therefore the lowest of the four. The 10 worst endpoints each way
are listed as well.

Use
---

With the final files in place, run::

    make flat-timing

The six sessions (SS, TT and FF, func and shift) run at the same time with
``FLAT_THREADS`` threads each, so the machine must hold the memory of six
sessions.
Every session writes its log, ``paths.rpt`` (the worst path of each group,
with tile pins and net loads), ``endpoints.rpt`` and ``annotation.rpt`` to
``build/flat/CORNER-MODE/``. The results file ``build/flat/results.txt``
holds one line for each session::

    ss func PASS overall=SETUP/HOLD neighbor=... southward=... unannotated_top=N unannotated_tiles=N unclocked=N

Slack is in ps. When a session fails, the line says FAIL and ends with the
causes after a ``|``.

=====================  ==============================  =====================
Variable (make, env)   Default                         Meaning
=====================  ==============================  =====================
``NETLIST_TOP``        ``build/npd_top/final.v``       top netlist
``NETLIST_TILE``       ``build/npd_tile/final.v``      tile netlist
``SPEF_TOP``           ``build/npd_top/final.spef``    top parasitics
``SPEF_TILE``          ``build/npd_tile/final.spef``   tile parasitics
``FLAT_NO_TOP_SPEF``   0                               1 lets a missing top
                                                       SPEF through, and the
                                                       run then fails
``FLAT_STANDIN``       0                               1 uses the stand-ins
                                                       below
``FLAT_THREADS``       2                               threads a session
``FLAT_TIMEOUT``       3600                            seconds a session
=====================  ==============================  =====================

``make flat-standins`` writes the stand-in netlists again.

Checks
------

A session fails when one of these holds. It then writes its line with the
cause, and a session that stops without a line gets one from make with its
exit code or the time-out.

- A netlist, SPEF, SDC or Liberty file is missing, or a SPEF names another
  design.
- ``npd_tile`` is not defined exactly once in the tile netlist and never in
  the top netlist, or the top does not hold the 16 tiles linked to it.
- An instance without a Liberty cell has a connected pin. Taps and fill
  without connections are counted and allowed.
- ``read_spef`` or ``read_sdc`` prints any warning, which means that a name
  did not match.
- More than 20 loaded drivers lack full parasitics at the top or in any tile
  copy. Unloaded outputs, such as the 185 clock tree dummy loads of each
  tile, are ignored.
- A register clock pin has no clock (``check_setup -no_clock``); the count
  is the ``unclocked`` field of the results line.
- A group has no path in func mode. In shift mode the scan flops take their
  scan input, so a functional group can be empty there. It is shown as
  ``none`` and does not fail.
- Any reported slack is negative.

``make flat-timing-bad`` passes only when the script fails, for the named
cause, on each case of ``tests/cases/flat_timing_bad/``. The first is a tile
SPEF path that does not exist. The second is a hand-written tile SPEF that
covers only ``rst_n``, which leaves 22,145 loaded drivers unannotated in each
tile copy. Both failed as they must. The third, ``no_cfg_clock.sdc``,
creates ``clk`` only; on the final files of the whole build of fbefbf1 it
failed with 90 register clock pins without a clock, the register port's
``cfg_clk`` registers.

Run on stand-ins
----------------

The final netlists and SPEF do not exist yet, so the first run used
stand-ins (``make flat-timing FLAT_STANDIN=1``):

================  ===========================================================
Input             Used
================  ===========================================================
top netlist       stand-in, written from ``build/npd_top/5_place.odb`` (placed,
                  scan chains stitched, no clock tree)
tile netlist      stand-in, written from ``build/npd_tile/8_route.odb``
                  (routed, chains not stitched)
tile SPEF         stand-in, ``build/npd_tile/8_route.spef`` (OpenRCX on the
                  routed tile)
top SPEF          none, ``FLAT_NO_TOP_SPEF=1``
SDC, Liberty      final, ``constraints/npd_top.MODE.sdc`` and the platform's
                  views
================  ===========================================================

The first stand-in netlists were written without Liberty loaded, and
``write_verilog`` then left out the ``SI`` and ``SE`` pins of all 2,613 scan
flops of the top. The stand-ins are now written after ``flow/common.tcl``
has read the views, and the top netlist has all of them.

Every run fails, as the missing top SPEF requires. The tile SPEF annotated
every loaded tile driver (0 in every copy), and no read printed a warning.

========  ===============  ===============  ===============  =============  ===============  =============
Run       overall          neighbor         top_to_row3      row3_to_top    top_to_row0      row0_to_top
========  ===============  ===============  ===============  =============  ===============  =============
SS func   -490.3 / -486.3  475.1 / -181.8   564.7 / -319.9   254.4 / -44.2  564.7 / -319.9   254.4 / -45.5
SS shift  6253.9 / -319.9  9535.4 / -181.8  9688.7 / -319.9  none / none    9688.7 / -319.9  none / none
FF func   82.1 / -235.4    707.8 / -72.0    764.3 / -154.6   601.8 / 0.7    764.3 / -154.6   601.8 / 0.7
FF shift  6919.3 / -154.6  9771.0 / -72.0   9868.0 / -154.6  none / none    9868.0 / -154.6  none / none
========  ===============  ===============  ===============  =============  ===============  =============

Figures are setup / hold in ps. They mostly show the stand-in top, not the
design. The placed top has no clock tree, so its ``clk`` port drives every
top flop, every clock gate and the 16 tile ``clk`` pins as one net from the
outside driver (BUFx4). At FF that net carries 431 to 508 fF, with 667 to
786 ps of slew::

     430.95  667.22  276.13  276.13 ^ clk (in)
     507.99  785.96  359.27  359.27 ^ clk (in)

The spread between early and late arrival at the port (83 ps at FF, 201 ps
at SS) is not removed as reconvergence pessimism, because the port itself is
the common point. The top flops are clocked straight from the port, while
the tile flops come about 180 ps later at FF through the tile's own tree.
The worst top-to-tile hold is therefore the tile reset (``reset_copy`` to
``u_tile_3_1/reset_n``, -154.6 ps at FF). The worst overall hold ends at a scan
input whose flop is clocked through an unbuffered ICGx1 driving 57 fF (375
ps at SS). Without top
wires, the row-0 and row-3 groups read the same, so R8 cannot be judged yet.

The SS setup miss on ``rst_n`` (-490.3 ps) comes from its input delay. That
delay is counted from the reference register, a tile flop at 1,168 ps of
latency here, and ``set_max_delay -ignore_clock_latency`` does not remove
that latency. With a built tree it passes as long as the reference latency at
SS stays under about 680 ps.

As a one-off test of the stitching, the placed top's parasitics were
estimated (``estimate_parasitics -placement -spef_file``) and read as the top
SPEF. The partly annotated drivers of ``u_tile_0_0`` fell from 105 to 5,
which shows that tile nets leaving the tile join the top's wires. The
estimate's own SPEF writer names pins that the netlist does not connect, so
the run stopped at 8,221 ``read_spef`` warnings, as it must.

Not checked
-----------

No final input has been timed, and the top has no extracted SPEF or clock
tree, so none of the figures above stands for the design. The check for
R8 (row-3 hold at FF) and the 4 to 6 ps by which hold inside a block reads
worse flat than alone still wait for the final files. Tile-internal paths
were not listed as a group of their own. The mean clock arrival in the SDC
also counts the six SRAMs' clock pins here (6 of about 51,000 registers),
which sign-off leaves out. The shift runs time the top's stitched chains but
not the tiles' chains, which are not stitched in the routed tile. The stand-ins
were not timed at the typical corner.

Final netlists
--------------

``make TILE_VIEW_DB=final.odb FLAT_THREADS=1 flat-timing`` on the tile's
final netlist and SPEF (commit dadb492) and the top's (route of commit
ef7e951, finished with commit 9558278), every net annotated
(``build/flat/results.txt``), worst setup / hold in ps:

========  ===============  ===============  ===============  ===============  ===============  ===============
Run       overall          neighbor         top_to_row3      row3_to_top      top_to_row0      row0_to_top
========  ===============  ===============  ===============  ===============  ===============  ===============
ss func   -253.4 / -36.2   +606.1 / -17.7   +371.3 / +106.4  +577.6 / -13.8   +322.7 / +103.4  +240.4 / +71.9
ss shift  +6534.9 / -20.3  +9670.3 / -17.7  +9464.8 / +106.4 none             +9379.7 / +120.9 none
ff func   -56.9 / -42.0    +716.2 / -42.0   +643.4 / +27.2   +712.0 / -0.7    +566.2 / +4.3    +373.8 / +92.9
ff shift  +6734.3 / -42.0  +9778.0 / -42.0  +9713.2 / +27.2  none             +9623.2 / +31.1  none
========  ===============  ===============  ===============  ===============  ===============  ===============

All four runs fail. The neighbor paths miss hold by up to 42 ps at FF: the
tiles' clocks are 78 to 90 ps apart on the routed top
(``make check-clock-skew``), against the 25 ps that the tiles' neighbor
budgets allow (R14). The overall setup miss at SS is the north tiles'
``scan_out`` ports (see ``runs/top-route.rst``).
