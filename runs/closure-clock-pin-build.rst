Closure: tile clock pin buffer, column drivers beside the SRAMs and output pin loads
====================================================================================

This build measures three flow changes that the release run of 5c08a43
called for (``doc/release-1.0.rst``), all in commit ee0da38:

- R44: one BUFx12 at the tile's ``clk`` pin now drives every root of the
  tile's clock tree (``flow/cts.tcl``). The tree builder had hung two
  roots on the pin, so that flat timing found no common clock pin below
  the top's tile clock driver.
- R41: the tile's own timing views, which the top's flow and sign-off
  read, give every output pin zero capacitance, as the hand-off views
  already did (``zero_output_capacitance`` in ``flow/common.tcl``).
- R46: a column's tile clock drivers, whose pins lie over the SRAMs, are
  placed beside the SRAMs, with row 0's driver nearest the pins
  (``flow/top_cts.tcl``).

How it was built
----------------

In ``/work/main`` at ee0da38, on a copy of the release run's build folder,
with its files set to one time so that make restarts from the stages
whose scripts changed:

1. ``make NUM_CORES=11 TILE_VIEW_DB=final.odb gds-tile views-tile``, from
   00:11 to 01:48 UTC on 26 December: the tile's tree to its GDS and
   views.
2. ``make NUM_CORES=12 TILE_VIEW_DB=final.odb gds-top``, from 01:59 UTC:
   the top from its floorplan to its GDS (the top's synthesis was kept).
3. ``signoff run`` of each level without ``--record``, then the project's
   checks, on this build.

So this is not a clean-clone run, and the release run of 5c08a43 stays the
run of record.

The ECO fix of de93dcc (R47) came after this build and is not measured by
it.

Tile
----

Logs in ``build/npd_tile/logs/``, 11 threads.

==================  =========================================================
stage               figures
==================  =========================================================
tree                ``clkbuf_pin_clk1365`` (the tool appends a number to
                    the name given) drives 2 pins, the two roots; after
                    repair setup +6.7 ps at SS, hold +6.4 ps at FF (release
                    run +3.2 and +7.3 ps)
global route        setup -5.2 ps at SS after repair
detailed route      0 violations; extracted setup -1.3 ps at SS, hold
                    +2.7 ps at FF (release run -15.1 ps and +5.1 ps)
ECO                 6 cells resized or added; the router's ECO pass
                    stopped four times on DRT-1231, each time on another
                    pin, and the stage kept the route stage's database
                    (R47)
==================  =========================================================

Sign-off of the tile: SIGNOFF FAIL, 27 checks passed, failed ``slack``::

    fail setup/func/SS: -0.001325 ns (at least 0),
      u_claim/step_q[1]$_SDFFE_PN0P_/QN to u_claim/preclaim_q[49]$_SDFF_PP0_/D;
      1 of 6155 endpoints miss, by 0.001325 ns in all

==================  ==================  ==================
figure              release run         build of ee0da38
==================  ==================  ==================
setup SS / TT / FF  +0.4 / +173.2 /     -1.3 / +168.1 /
                    +199.0 ps           +195.6 ps
hold SS / TT / FF   +23.3 / +11.6 /     +23.6 / +10.0 /
                    +5.6 ps             +2.7 ps
insertion SS / FF   227.3 / 138.5 ps    253.2 / 153.4 ps
clock-pin slew, TT  50.9 ps             57.5 ps (limit 60)
port skew, SS       25.8 ps             26.3 ps
IR drop             0.22% / 0.24%       0.21% / 0.24%
power               2.56 mW             2.58 mW
==================  ==================  ==================

The insertion delay grew by the pin buffer, 25.9 ps at SS and 14.9 ps at
FF. The clock-pin slew at TT, 2.5 ps under its limit at
``u_ingress/north_event_out[7]``, is a leaf net that the pin buffer does
not touch; it moved with the tree's new placement.

Top stages
----------

Logs in ``build/npd_top/logs/``, 12 threads, from 01:59 to 04:50 UTC.

==========================  =================================================
stage                       figures
==========================  =================================================
tree                        column 0's drivers centred at x 72.5 um and
                            column 3's at 280.3 um, columns 1 and 2 at
                            their pins; 110 tile delay cells; after repair
                            setup +20.8 ps at SS (release run +2.2 ps)
global route, after repair  setup +1.9 ps at SS (-1.4 ps); tile clk pins
                            within 25.4 ps at SS and 28.1 ps at FF; the
                            clock nets of rows 0 to 2 run over the array
                            on M7
detailed route              46 violations; extracted setup +36.4 ps at SS
                            (+10.2 ps), hold -20.1 ps at SS and -20.0 ps at
                            FF
first ECO                   127 cells; hold +4.4 ps at SS, -7.0 ps at FF
second ECO                  0 router violations; hold +7.1 ps at SS,
                            +0.1 ps at FF; its second round repaired
                            nothing (R40 still unexercised)
port skew ECO, final        0 router violations; setup +36.4 ps at SS, hold
                            +0.1 ps at FF
==========================  =================================================

Sign-off of the top: SIGNOFF FAIL, 26 checks passed. Failed: ``ir``, only
because nothing failed under its pending row any more (the row is now
removed), and ``levels``, on the tile's FAIL. Open as listed:
``electrical`` and ``goals``::

    pass drop/VDD: 0.98186 % (at most 2), 6.87 mV at
      u_sequencer/g_launch[4].select$_SDFF_PN0_ (39.636, 88.83)
    pass drop/VSS: 0.907 % (at most 2), 6.35 mV at
      clkbuf_3_4__f_u_compactor/g_capture[7].capture_clk (320.382, 90.72)
    fail slew/func/SS: 110 pins over; worst
      u_compactor/g_capture[1].bits[8]$_DFF_P_/D 0.5506 ns (at most 0.32)

======================  =======================  =======================
figure                  release run              build of ee0da38
======================  =======================  =======================
setup SS / TT / FF      +10.1 / +148.0 /         +23.8 / +160.4 /
                        +226.8 ps                +234.5 ps
hold SS / TT / FF       +1.9 / +3.6 / +0.4 ps    +7.1 / +5.2 / +0.1 ps
IR drop VDD / VSS       2.07% / 1.30%            0.98% / 0.91%
port skew SS / TT / FF  39.6 / 29.0 / 23.0 ps    31.9 / 24.1 / 21.0 ps
clock-pin slew, TT      33.7 ps                  59.1 ps (limit 60)
slew over 320 ps, SS    146 pins, worst 577.5    110 pins, worst 550.6
power                   91.2 mW                  91.4 mW
======================  =======================  =======================

The worst drop on VDD is now 6.9 mV, at the same gap between the syndrome
SRAMs, where the register port's column 0 clock root and some sequencer
cells remain. The clock-pin slew at TT, 0.9 ps under its limit at
``u_res_queue/res_marker``, is a leaf net of the strip's register tree,
which the change does not touch. It is a risk for the next run and was
not looked into.

Project checks
--------------

``make flat-timing`` and ``make checks`` on this build:

=======================  ============================  ============================
figure                   release run                   build of ee0da38
=======================  ============================  ============================
flat setup, SS func      -12.2 ps in ``u_tile_0_2``    -1.7 ps in ``u_tile_0_2``,
                         (R44)                         the tile's own -1.3 ps
flat hold, row 3 to the  -3.2 / -1.4 / -3.1 ps         -1.2 / -1.8 / -5.1 ps
strip, SS / TT / FF
flat hold in the tiles,  -4.8 ps in ``u_tile_0_2``     none among the ten worst
FF                                                     (the tenth -1.1 ps)
neighbor crossings       met, worst hold +5.4 ps (FF)  met, worst hold +14.5 ps (FF)
inter-tile skew          37.8 / 14.4 / 31.4 ps         30.0 / 9.3 / 20.9 ps
SS / TT / FF
over-array nets          5 kinds, 782 ``rmap_bits``,   5 kinds, 768 ``rmap_bits``,
                         worst 577.5 ps                worst 550.6 ps
=======================  ============================  ============================

SLVT (tile 17.8%, top 5.4%), utilization (64.4%) and slice bands (1,422
of 1,422) pass as before. ``reset-x`` and ``scan-shift`` were not run on
this build.

The flat hold miss from row 3 is on the same path that the top's sign-off
passes by +0.1 ps at FF, ``u_tile_3_2/rmap_bits[48]`` into
``u_compactor/g_capture[14].bits[48]``: the tile's views are 5.2 ps more
optimistic than flat timing there, with the output nets no longer counted
twice. The cause is still to be found.

What is left
------------

- The tile's ECO fallback (R47), in a whole run.
- The flat hold from row 3 into the strip, and the tile views' 5.2 ps.
- The inter-tile skew at SS (R22) and the over-array slew (R7).
- The two clock-pin slews at TT within 3 ps of the limit.
