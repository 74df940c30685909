Closure: fourth pass, the top rebuilt on hold-true tile views
=============================================================

A trial build of the top from its floorplan with the flow of commit
248c77b, on the signed-off tile of ``closure-second-pass.rst`` (unchanged),
finished with the second ECO of commit 657ade5. It is not the run of
record: only a subset of sign-off was run on it, and that subset is worse
than the third pass on the clocks and routing checks. The third pass stays
the run of record. Two causes were fixed ahead of this build.

- The tile's timing views for the top (``flow/tile_view.tcl``) were
  written in a session that read the tile's constraints as a stage does,
  derates and port delays included. ``write_timing_model`` takes its
  clock-to-output arcs from the arrivals that the session holds, so the
  arcs came out about 26 ps slower than the tile's own paths at SS, and
  the top derated them again (R32). Flat timing of the third pass's
  netlists and SPEF read a hold miss of 32.1 ps at SS and 20.1 ps at FF
  from row 3's ``rmap_bits`` into the compactor, where the top's sign-off
  had read +1.9 ps. The views are now written as the hand-off views are,
  from the database and SPEF with the constraints' port commands and
  derates left out::

      clk to rmap_bits[17], cell_fall at 11.52 fF   old view   new view
      SS                                            375.9 ps   349.8 ps
      FF                                            223.6 ps   204.3 ps

  The tile's mean clock insertion did not change (227.7 ps at SS).
- The two queue SRAMs of each stack stand 0.96 um apart (R31), so that
  the upper SRAM's ``rd_out[0]`` is no longer 0.048 um above the lower
  SRAM's M4 obstruction.

The finish stage first stopped on 5 overlapping cells (DPL-0033). The
first ECO's tile clock balance had given removed delay cells' names to new
ones, which then counted as unchanged and were locked unlegalized (R33).
The second ECO's route session now legalizes such cells alone and routes
their 21 nets again. That session was run once more from the SS hold
session's database, whose three hold sessions repeated exactly.

Stages (logs ``build/npd_top/logs/``, 8 threads):

=====================  ==========================  ==========================
figure                 third pass                  fourth pass
=====================  ==========================  ==========================
global route, SS       setup -7.6, hold -15.2 ps   setup -6.9, hold -19.5 ps
global route, FF hold  -10.4 ps                    -10.8 ps
detailed route         56 violations after 30      42 violations after 30
                       passes (tie nets, VSS,      passes, all on the east
                       SRAM pins, M7 pads)         tiles' tie nets
first ECO              56 violations               42 violations
second ECO, hold       FF -11.7, SS -1.3 ps        FF -2.5, SS -45.0 ps
before repair                                      (the new views)
second ECO, cells      116                         94 (9 at FF, 85 at SS)
second ECO, route      2 violations, 64 passes     0 violations after 7 passes
finish, flow slack     SS setup +34.3 ps           SS setup +7.5, hold -6.1 ps,
                                                   FF hold +0.3 ps
=====================  ==========================  ==========================

Sign-off, ``signoff run --only
slack,clocks,electrical,routing,goals,levels,macros -j 12`` in a folder of
its own (no ``--record``; ``goals`` cannot run in such a subset, since its
figures come from checks left out). The third pass's figures are those of
its whole run of record:

=========================  ==========================  ==========================
item                       third pass                  fourth pass
=========================  ==========================  ==========================
setup, func SS/TT/FF       +34.3 / +167.8 / +223.2 ps  +21.9 / +164.6 / +241.3 ps
hold, func SS/TT/FF        +1.9 / +3.1 / +0.7 ps       -6.1 / +2.0 / +0.3 ps
                           (old tile views)            (one endpoint at SS,
                                                       ``u_tile_0_1/rmap_bits[46]``)
port skew, SS              42.3 ps (pass)              48.6 ps, over 47.2 ps at
                                                       every corner (8 of 208
                                                       port registers)
clock-pin slew, TT         48.3 ps (pass)              78.5 ps at
                                                       ``u_dealer/lane_source[3]``
                                                       (9 pins over 60 ps)
routing markers            3 (2 at the SRAM pins,      7 M7 spacings of
                           1 M6 spacing)               ``tile_clk_1_0_net`` and
                                                       ``tile_clk_1_3_net`` against
                                                       ``rmap_bits`` and
                                                       ``scan_en_column_0_net``
slew over 320 ps, SS       157 pins, worst 571 ps      139 pins, worst 551 ps
levels, macros             pass                        pass
=========================  ==========================  ==========================

No marker is left at the queue SRAMs' pins (R31). The new M7 markers, like
the third pass's M6 marker, lie beside the tile clock nets, whose rule is
five times the minimum width on M7 and three times on M6 with double
spacing: sign-off holds a wire that wide to a larger spacing than the
router kept. Since the extraction takes a wide wire at the default width's
resistance (R22), the width gains nothing, and the next build should route
these nets at the minimum width with double spacing. The port skew and the
clock-pin slew at ``u_dealer`` were not traced. Two of the legalized cells
were clock buffers of the strip (``clkbuf_0_u_reg_port/g_column[0].broadcast_clk``
and ``clkbuf_leaf_29_clk_regs``), which is one candidate.

Flat timing (``make flat-timing``, commit 657ade5) on this build against
the third pass, worst slack in ps:

==================  ====================  ====================
group               third pass            fourth pass
==================  ====================  ====================
row 3 to the strip  hold -32.1 SS,        hold -4.9 SS,
                    -22.4 TT, -20.1 FF    -2.7 TT, -3.2 FF
overall setup, SS   -3.9                  -3.9
neighbor, SS / FF   +555.4/+79.1,         +545.3/+75.2,
                    +711.2/+24.7          +711.9/+25.1
==================  ====================  ====================

With the views fixed, the top's repair sees the row 3 paths, and flat
timing now misses them by 3 to 5 ps, the difference between a tile timed
alone and inside the top that the views cannot carry. The setup miss
(-3.9 ps at SS) lies inside the row 0 tiles, from ``u_output/partial_q`` to
``u_output/positive[1]``, which pass by 4.7 ps in the tile's own sign-off.
Row 0's clock pin is reached over about 270 um of M7, so its slow edge
reaches the two buffers behind the tile's ``clk`` pin at different delays
(141.9 and 121.4 ps at SS for ``u_tile_0_1``), which the tile alone does
not see.

Inter-tile skew (``make check-clock-skew``)::

    corner   insertion  earliest    latest     skew  tile_mean   top_mean   offset
    ss           227.7     673.5     697.9     24.4      685.0      692.0     -7.0
    ff           138.8     423.6     453.4     29.8      437.3      423.5     13.8
    tt           170.9     518.4     538.8     20.4      528.2      522.2      6.0
    FAIL inter-tile skew over 25 ps at 1 of 3 corners

Stage times at 8 threads (12 to 14 for the second ECO's route): placement
5 minutes, clock tree 8, global route 19, detailed route 59, first ECO 46,
second ECO 2 for the hold sessions and 55 for the route, finish and GDS 5.

Not run on this build: the whole sign-off with ``--record`` (DRC, LVS, IR
and the rest), ``make checks`` beyond the clock skew, ``reset-x``,
``scan-shift``, ``make closure`` and ``make handoff``.
