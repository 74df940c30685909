Closure: third pass, the second ECO of the top
==============================================

Run of record for the top: ``signoff run signoff/npd_top.toml --record``
on the database built with the flow of commit 6e47ac5 (the route of
112982c and the first ECO of fe611c4 on the signed-off tile, then the
second ECO stage ``flow/top_fix.tcl`` and the finish). The tile is the
run of record of ``closure-second-pass.rst`` (SIGNOFF PASS), unchanged.

Verdict: SIGNOFF OPEN npd_top, 26 passed; open: routing, electrical,
goals, each under a row of ``signoff/pending``. LVS, DRC, slack, clocks,
IR, levels, macros, equiv and power pass.

Second ECO stage (logs ``build/npd_top/logs/top_fix_*.log``)::

    == port reference clk,u_syn_ingress/ram_wdata[62]$_DFF_P_/CLK      (FF, as sign-off)
    == 604 M7 obstructions between the power via pads over the tiles (2731 pads in all)
    == M5 to M7 obstructions 1 um inside the east edge of 4 tiles
    == before repair ff setup WNS 224.2 ps TNS 0.0 ps, hold WNS -11.7 ps TNS -439.3 ps
    == 4 held over-array nets released for hold repair
    == 116 cells added or resized
    == before repair ss setup WNS 34.8 ps TNS 0.0 ps, hold WNS -1.3 ps TNS -1.3 ps
    == 9 nets routed again: resq_rdata[0] resq_rdata[128] rmap_bits[779]
       test_mode_column_0_net test_mode_column_1_net tile_tie_0_net
       tile_tie_12_net tile_tie_4_net tile_tie_8_net
    == 2 router violations                                  (56 after the first ECO)
    == after the second ECO ss worst tile registers against strip registers 24.9 ps
    == after the second ECO ff worst tile registers against strip registers 26.2 ps

The router's count went 2,196 after its first pass, 178, 25 from the
seventh pass to about the fiftieth, and 2 at the end (64 passes).

Sign-off, before and after (second pass, this pass):

=========================  ==========================  ==========================
item                       second pass                 third pass
=========================  ==========================  ==========================
setup, func SS/TT/FF       +34.8 / +173.0 / +224.2 ps  +34.3 / +167.8 / +223.2 ps
hold, func SS/TT/FF        -6.7 / -6.8 / -11.7 ps      +1.9 / +3.1 / +0.7 ps
hold, shift SS/TT/FF       -6.7 / -6.8 / -11.7 ps      +1.9 / +3.1 / +0.7 ps
routing markers            59                          3
LVS                        one short of VSS            pass
DRC                        M7.AUX.3, M7.W.2            pass
slew over 320 ps, SS       154 pins, worst 571 ps      157 pins, worst 571 ps
port skew, clock slew      42.5 ps, 48.3 ps            42.3 ps, 48.3 ps
IR drop                    1.37%                       1.36% (9.5 mV)
=========================  ==========================  ==========================

Open after this pass:

- Slew (R7): 157 pins at SS on the over-array ``rmap_bits`` nets.
- Routing: 2 M4 spacings at the stacked queue SRAMs' ``rd_out[0]`` pins
  (R31, a floorplan change) and 1 M6 spacing of ``tile_clock_west_net``
  against ``u_compactor/_0461_`` that the router's own check does not
  report.
- The die-area goal that the locked limit misstates.
- The tile clock spread (R22), ``make check-clock-skew`` on this
  database::

      corner   insertion  earliest    latest     skew  tile_mean   top_mean   offset
      ss           227.9     639.0     671.1     32.1      657.6      663.9     -6.3
      ff           138.9     408.7     430.0     21.3      418.0      403.8     14.2
      tt           171.1     499.5     512.4     12.9      505.8      499.4      6.4
      FAIL inter-tile skew over 25 ps at 1 of 3 corners

``make check-vt`` on this database: SLVT share 17.8% (tile) and 5.1%
(top), PASS.

``make scan-shift`` and ``make reset-x`` on this database: PASS at both
levels.

Not run on this database: the rest of ``make checks``, ``flat-timing``, ``make closure`` and ``make handoff-top``; the layout picture
in the README is of the second pass (the second ECO re-routed nine nets).
