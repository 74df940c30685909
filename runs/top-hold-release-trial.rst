Top: hold repair of the over-array nets below the margin
========================================================

In the build of ee0da38 (run record *Closure: tile clock pin buffer,
column drivers beside the SRAMs and output pin loads*) the top's sign-off
passed the hold path from the row 3 bitmap outputs into the strip at
+0.1 ps at FF, while flat timing found -5.1 ps on the same path::

    row3_to_top    hold      -5.1 ps  u_tile_3_2/u_claim/rmap_bits[48]$_SDFF_PN0_/QN
                                      -> u_compactor/g_capture[14].bits[48]$_DFF_P_/D

Cause
-----

The second ECO (``flow/top_fix.tcl``) releases the held over-array nets
that are below the hold margin, so that the repair can put delay cells at
their capture flops. It passed the 10 ps margin to ``find_timing_paths``
in seconds, while the session's time unit is the picosecond, so only the
nets below 0 were released. The repair then stopped at +0.1 ps on the
others, which it was not allowed to touch. From the FF session's log
(``top_fix_ff.log``)::

    == hold margin 10 ps at ff
    == 14 held over-array nets released for hold repair: ...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    == after repair, new nets without parasitics ff setup WNS 233.7 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps

The tile's view adds the rest. On this path the view's clock-to-output
arc, derated by the top, is 207.0 ps, while the tile's own cells and wires
give 201.0 ps from the same pin in flat timing. So a path that the top
times at +0.1 ps misses by about 5 ps in flat timing. The 10 ps margin
covers this difference, but 0.1 ps does not.

Fix
---

``release_held`` passes the margin in ps (``-slack_max $margin``).

How it was run
--------------

The four sessions of the ``10_fix.odb`` rule in ``mk/top.mk`` (hold at FF,
TT and SS, then the route), with ``flow/top_fix.tcl`` of this change, on a
copy of the build's ``9_eco.odb`` and ``9_eco.spef``, with the build's tile
views, at 3 threads. The top's netlist was written from the routed
``10_fix.odb``, and ``scripts/flat_timing.tcl`` timed it at FF and SS in
func with its ``10_fix.spef`` and the build's tile netlist and SPEF.

Results
-------

==============================  ====================  ====================
figure                          build of ee0da38      with the fix
==============================  ====================  ====================
nets released at FF             14                    72
cells added at FF               29                    87 (BUFx2 hold
                                                      buffers in
                                                      ``u_compactor``)
hold after repair, FF           +0.1 ps (RSZ-0064)    +10.0 ps
routed ``10_fix``, router       0 violations          0 violations
routed ``10_fix``, setup SS     +36.4 ps              +36.4 ps
routed ``10_fix``, hold SS      +7.1 ps               +11.3 ps
routed ``10_fix``, hold FF      +0.1 ps               +8.8 ps
flat hold, row 3 to top, FF     -5.1 ps               +4.0 ps
flat hold, row 3 to top, SS     -1.2 ps               +10.5 ps
flat hold, overall, FF          -5.1 ps               +2.4 ps (inside
                                                      ``u_tile_0_3``, the
                                                      tile's own path)
==============================  ====================  ====================

The flat figures before the fix come from that build's final database,
which also went through the second repair round (``11_touch.odb``) and
the port skew ECO (``12_skew.odb``). Those after it come from
``10_fix.odb``, since the later stages were not run on the trial. Flat
setup at SS stays at -1.7 ps, which is the tile's own miss in that build
(R47). The route took 2 h 8 min at 3 threads, with 2,033 violations after
its first pass.

Not run on the trial: the later stages, flat timing at TT and in shift,
and sign-off.
