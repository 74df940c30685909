Hachioji-NPD design review
==========================

The plan was read against the requirements, and the builds and sign-off
runs were read against the plan. Each fault below has a concrete failing
case and a fix in the specification or the flow.
The last column names the test or run that covers it. Test names are runs of
the top-level testbench (``+test=NAME``) or model tests.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM simulation models OR each write into the old word and
       start unknown, so round 64 of the syndrome buffer reads round 0 OR
       round 64, and the queue fails the same way after 1,024 words.
     - serious
     - Own SRAM models with write-replace and old data on a read during a
       write, used in every RTL and netlist simulation and named as the
       macros' models in sign-off. Read data is registered in the cycle
       after the read.
     - ``workload`` (over 64 rounds and over 1,024 queue words, bit-exact
       against the model); four-state reset simulation
   * - R2
     - With the basis set by row plus column parity, every east and south
       edge joined an X and a Z check, so a positive output removed one
       event of each basis.
     - serious
     - X checks in grid columns 0 to 15 and Z checks in 16 to 31, mapped from
       plaquette position. The top ties off the east-west signals between
       tile columns 1 and 2.
     - model test of the site map (fails on the parity map); ``boundary``
   * - R3
     - With passes back to back, the claims of steps 62 and 63 reach the
       neighbor after it has started the next round. Applied to the current
       plane they corrupt round ``t+1``, dropped they leave one end of a
       removed pair.
     - serious
     - Cross-tile claims carry their round parity and clear that round's
       stored bitmap. The top takes a bitmap only after the last claim has
       landed (``RMAP_READY_CYCLES``).
     - ``boundary`` and ``workload`` (saturated burst with pairs decided at
       steps 62 and 63)
   * - R4
     - A core reset during a register write gave the host an acknowledge in
       some phases of ``cfg_clk`` and a repeated write in others.
     - serious
     - The front end sees the core reset through a synchronizer and holds
       requests pending. A request not yet acknowledged is carried out again
       after the reset, and one already acknowledged never.
     - ``reset_transfer`` (core reset in every core cycle of a read and a
       write)
   * - R5
     - A core reset in mid-round left the ingress counting beats from the
       wrong place, so every later round mixed two code cycles.
     - serious
     - ``syn_first`` marks beat 0. After a reset or a framing error the
       ingress drops beats until ``syn_first``, and a cut round gets no end
       marker.
     - ``framing``, ``reset_core``
   * - R6
     - Clearing ``enable`` between the passes of rounds ``t`` and ``t+1``
       passed through the round ``t+1`` end of a time-edge pair that the
       pass of round ``t`` had removed.
     - serious
     - ``enable`` is sampled once per pass and gates only new decisions.
       Claims already made stand.
     - ``enable``
   * - R7
     - A 420 um over-array M7 net driven by the strongest scan flop reaches
       about 495 ps of slew, over the 320 ps limit.
     - serious
     - Launch and capture flops on the strip's north edge under each column
       (at most about 270 um), drive-4 flops at both ends, 60 fF load on
       the tile's top-facing outputs. Open after three attempts, none of
       which cleared it: the strongest legal drivers at both ends (third
       and fourth passes: 157 pins over the limit at SS on the third,
       worst 571 ps); a rule of three times the minimum width on M7, on
       all nets and on the 80 scan_out nets alone, which did not route;
       and double M7 spacing on all 1,380 nets, whose global route took
       32 minutes a call and read -192.3 ps of setup at SS, stopped before
       extraction. What limits it: row 0's nets run about 268 um of M7 at
       about 0.27 fF/um with their neighbours (71.8 fF on
       ``rmap_bits[882]``), the extraction takes every wire at the
       minimum width, and no cell may stand between the strip and the
       tiles.
     - top electrical check at sign-off; over-array net script; run
       records "Closure: fourth pass" and "Closure: fifth pass"
   * - R8
     - One tile netlist serves row 0 (about 260 um of wire) and row 3 (about
       10 um). With one input budget the row-3 tiles miss hold by about
       20 ps at FF.
     - serious
     - The tile's top-facing input budgets have a minimum of zero wire delay
       with 25 ps of inter-tile skew, so the tile places its own hold delay.
     - flat timing script at FF on every tile (first full run)
   * - R9
     - At ``HIDDEN_UNITS`` of 10 a tile has about 4,000 flops, at or over four
       chains of 1,000.
     - minor
     - Five chains per tile, each under 900 flops for every allowed size.
     - floorplan and scan target script in CI; scan shift simulation
   * - R10
     - The latency table counted 40 cycles of compaction where 32 events in
       16 tiles need 49.
     - minor
     - The compactor skips empty tiles, and the table states the worst case.
     - ``workload`` (``marker_latency`` on rounds of 32 events in 16 tiles)
   * - R11
     - Round ``t`` has 200 residual events. Pass ``t+1`` completes before the
       compactor has taken all of round ``t``, and a tile that presents only
       its last completed round then hands over round ``t+1`` bits tagged as
       round ``t``.
     - serious
     - Each tile keeps both bitmaps by round parity and presents the one that
       the top selects (``rmap_sel``). A pass that would overwrite a bitmap
       starts only after the top has taken it.
     - ``dense``, ``backpressure``
   * - R12
     - The dealer sends beats to the tiles as they arrive. A framing error
       after beat 5 drops a round that the tiles already hold, and the
       buffer's write pointer falls behind its read pointer.
     - serious
     - The dealer reads a round only after its eighth beat is accepted. This
       adds seven cycles of latency.
     - ``framing``
   * - R13
     - A write that the core carried out just before a core reset, whose
       acknowledge the reset cleared before ``cfg_clk`` saw it, had three
       possible outcomes.
     - serious
     - The rule of R4 settles it: the request is carried out again after the
       reset and acknowledged once. The time of ``cfg_ack`` relative to
       ``rst_n`` tells the host which happened.
     - ``reset_transfer``
   * - R14
     - The neighbor budget put the 25 ps inter-tile skew on the receiver, as
       a minimum input delay of -25 ps. After the tile's clock tree, the
       neighbor-input flops then needed about 45 ps of hold delay at FF,
       which costs about 90 ps at SS, while the 150 ps setup budget left
       them about 40 ps. The tile's first routed run (run record "Tile:
       clock tree, global route and detailed route") missed hold by up to
       49.9 ps on 70 of them.
     - serious
     - The sender covers the skew. Its neighbor outputs have a minimum
       output delay of -25 ps, which its output flops meet with the 37 ps
       of hold slack they have at the pin, and the receiver's minimum input
       delay is 0.
     - flat timing (``scripts/flat_timing.tcl``), the tile's sign-off
       timing
   * - R15
     - A tile's ``scan_out`` crosses two quarter-period budgets in func. The
       tile keeps three quarters of the period for itself and leaves a
       quarter outside, with a 10 fF load, and the top's ``scan_out`` port
       has its own quarter. Between them lie up to 300 um of over-array M7
       from the north tiles and the strip's buffers to the port. The
       routed top missed the port by 267 ps at SS (run record "Top: clock
       tree, routing and finish"), with each tile driving the wire from a
       BUFx2.
     - serious
     - The stitching ends each tile chain in an AND with ``scan_en``
       instead of a buffer, so the port holds 0 in func, the path is
       removed by the mode's case analysis and the wire stops toggling.
       Every top-facing tile output is loaded with 60 fF, so the gate is
       sized for the wire. The chain tracer accepts only a gate enabled by
       ``scan_en``.
     - scan-shift simulation (func check of the gated outputs), the top's
       sign-off timing
   * - R16
     - The neighbor budget gave the sender 150 ps and the receiver 150 ps
       (122 ps after uncertainty), and told each that the outside takes
       793 ps. A 10 um channel takes about 5 ps, so about 640 ps went
       unused, and the receiver had no room for the hold delay that its
       flops need at FF: the ECO's hold buffers cost setup (-4.4 ps and
       -14.5 ps on the same flops in the tile's sign-off run).
     - serious
     - The period is split along the path: 300 ps for the sender, 100 ps
       for the channel and the 25 ps skew, and 543 ps for the receiver. The
       sender still covers the skew (R14).
     - the tile's sign-off timing, flat timing
   * - R17
     - The global route stage estimated all M7 at half its resistance,
       although only the tile clock nets are wide, so repair worked on
       over-array nets that looked faster than they are (316 slew misses
       at SS in the clean rebuild, worst 1.32 ns).
     - serious
     - Every net is estimated at its routed width. The wider tile clock
       nets then look slower than they are, and the ECO balances them on
       extracted parasitics.
     - the top's sign-off electrical check
   * - R18
     - The edge tiles' unused neighbor inputs shared one tie net of 429 pins
       round the array, and its route left 33 shorts at the tiles' edges.
     - minor
     - Each tile gets tie cells of its own at the strip's north edge under
       its tied pins.
     - the top's sign-off routing check
   * - R19
     - The top's database was routed on the tile's routing abstract, which
       leaves out the tile's M6 rows, while the sign-off configuration named
       the hand-off abstract, so the macros check read obstructions that
       the database did not hold.
     - minor
     - Sign-off names the routing abstract. The top's floorplan blocks the
       same M6 rows as obstructions of its own, and the merged GDS's DRC
       and LVS show the rows clear. The hand-off abstract, with the rows,
       stays the view for the chip.
     - the top's sign-off macros, DRC and LVS checks
   * - R20
     - The bound on ``rst_n`` was one period, while the input delay counts
       the reference register's clock arrival and ``-ignore_clock_latency``
       drops the capture's, so the path had one period less that arrival
       (-28.9 ps at SS in the clean rebuild). Doubling the bound was too
       loose.
     - minor
     - The bound is one period plus the mean clock arrival at the registers,
       at each corner.
     - the top's sign-off timing (``max_delay``)
   * - R21
     - The top's ECO repaired hold with a 5 ps margin right after the tile
       clock balance, before the rebuilt clock nets had parasitics, and
       stopped the router after 30 iterations, so it could not clear what
       the route stage left.
     - minor
     - The ECO routes the balanced nets, extracts, repairs with the 10 ps
       margin of the other stages and routes to convergence.
     - the top's sign-off timing and routing checks

   * - R22
     - The tile clocks are balanced with BUFx2 delay cells in front of the
       drivers at the strip's north edge, against wire: each tile's net runs
       from about 10 um (row 3) to about 270 um (row 0). Cell delay scales
       between SS and FF and wire delay does not, so the cells that match
       the rows at one corner leave them apart at the other. Balanced on
       extracted parasitics, the tiles' clock pins still spread over
       31.5 ps at SS and 26.1 ps at FF, with row 0 earliest at SS and
       latest at FF (run record "Closure: tile budgets, gated scan outputs
       and the top's third build").
     - serious
     - Open. With every driver on the strip's north edge, nets of the
       north row's length would need drivers up to 257 um along the
       strip, which for the two inner columns of row 3 falls outside the
       strip. Drivers on the strip's south edge and in the gaps between
       the SRAMs reach every tile over the same Manhattan length
       (279.4 um); at the tree stage that put all 16 clock pins within
       6.4 ps at SS and 6.3 ps at FF with no delay cell, but at global
       route rows 2 and 3 ran on M2 to M4 and came out up to 160 ps late
       (R36, trial record "Trial: tile clock nets of equal length by
       construction"). With guides written by the flow, nets of rows 1
       to 3 led through M6 detours in the keep-out band routed to the
       north row's length, and the clock pins then spread over 55.1 ps
       at SS and 52.6 ps at FF with no delay cell, the same tiles early
       and late at both corners: equal-length nets carry 62 to 117 ps of
       wire (trial record "Trial: tile clock nets led to the north row's
       length by the flow's own guides"), which needs a balance with
       wire rather than cells. A wider wire does not help either. The tile
       nets were routed at five times the minimum width on M7 (160 nm),
       and the extraction (OpenRCX with the kit's rules, as in sign-off)
       gave row 0's net 3,665 ohm, against 3,556 ohm at double width: it
       takes every wire at the default width's resistance. The centre
       buffer that feeds both halves over equal wire stays. On the global
       route's estimate, with M7 at the wide wire's values, the balanced
       tiles were 18.9 ps apart at SS; extracted, 65 ps at SS and 62 ps
       at FF, row 0 latest at both. The distribution has to match by
       construction, for example with rows for clock cells beside the
       array or a trunk per column that the router cannot reshape.
     - ``make check-clock-skew`` on the extracted top
   * - R23
     - The edge tiles' tie nets route into the east column tiles' east
       pins through the tiles' and the top's M6 obstructions: 28 shorts on
       the four east tiles' tie nets after 30 router passes, unchanged
       from the seventh pass on. The west column's pins route clean.
     - minor
     - The router took each tie net up on M7 over the tile, along its
       east edge, and dropped into the M4 pins through vias inside the
       tile, since the global route had put the net's guide there. A 0.3
       um M5 obstruction inside the edge did not change that (42 markers
       after 25 passes). The second ECO stage obstructed M5 to M7 over
       the inner 1 um of each east tile's edge and routed the four tie
       nets again from a new global route: they then ran in the channel
       east of the array and reached each pin on M4 from outside, with no
       marker left on them. The global-route stage now obstructs M5 and M7
       there, and on every other edge with tied inputs, before pin access
       (R53).
     - the top's sign-off routing check (run record "Closure: third
       pass, the second ECO of the top")
   * - R24
     - The strip's register tree, built with BUFx16f and BUFx24 in the
       buffer list, let the leaf buffers take larger clusters, and the
       registers' clock arrivals spread over 273 ps at SS (127 ps with the
       tile's list). The reset synchronizer's clock came 200 ps after the
       mean, and its hold from ``rst_n`` could not be met within the
       path's setup bound.
     - serious
     - The trees keep the tile's buffer list and take BUFx16f inside the
       tree only (``-tree_buf``), which also clears the 412 ps leaf-input
       slews of a BUFx8 driving 15 leaves.
     - the top's sign-off timing and clocks checks
   * - R25
     - The tile's scan enable reached up to 100 SE pins a net, over about
       100 um of M2 and M3, from BUFx24 stages in series. The global
       route's estimate gave 157 ps at the far pins and the extracted route
       471 ps, so repair saw nothing to fix and 96 SE pins failed the
       320 ps slew limit at sign-off.
     - serious
     - The tile's global-route stage sets a fanout limit of 16 for its
       repair (in the flow, not in the SDC). The routed tile then had no
       pin over the limit at SS.
     - the tile's sign-off electrical check
   * - R26
     - The router's ECO pass, run on a routed database, stopped with
       DRT-1231 (a pin without access point) on nets the ECO had not
       touched, at both levels, so no ECO reached a database.
     - serious
     - The ECO stages drop the wires of the net that the router names and
       route again, up to four times. Only when that fails does the stage
       keep the routed database, and say so.
     - the ECO stages' logs at both levels
   * - R27
     - The strip's port registers at the syndrome input (128 ``ram_wdata``
       flops in a column at the die's west edge, beside the syndrome SRAMs)
       were clocked 73 to 126 ps after the registers' mean at SS on the
       routed top, against the 47 ps that sign-off allows. One leaf buffer
       served sinks 137 um apart, and the global-route repair put a buffer
       on its clock net. The tree stage's estimate, with the tile nets'
       wide-wire values set for every clock net, showed these registers
       within 20 ps of the others.
     - serious
     - No change of its own. With the register trees of R24's fix, the
       next routed top had every port register within 42.5 ps of the mean
       at SS (limit 47.2 ps) and the clock pins within 48.3 ps of slew at
       TT.
     - the top's sign-off clocks check
   * - R28
     - The tile clock drivers of one column stood 2 um apart on the strip's
       north edge, with their delay cells and a leaf buffer beside them,
       and that spot had the top's worst static drop (3.28% on VDD).
     - minor
     - The four drivers of a column stand 6 um apart, so that they draw
       from several of the strip's M5 straps.
     - the top's sign-off IR check
   * - R29
     - The constraints count each port budget from the register nearest
       the clock's mean arrival, chosen when they are read. Every stage
       reads them straight after its database, before any parasitics, and
       with SS and FF in one session, so its reference differs from the one
       that sign-off takes, with one corner and its parasitics read first:
       at FF a compactor capture flop at 403.7 ps against sign-off's
       ingress register at 378.0 ps. The first ECO's hold repair passed the
       syndrome port paths that sign-off then failed by up to 11.7 ps (52
       endpoints at FF).
     - serious
     - The second ECO stage repairs hold in one session a corner (FF, TT,
       SS), each reading the first ECO's parasitics before the
       constraints; its references are sign-off's at every corner. Hold is
       then met at SS, TT and FF in both modes. The earlier stages keep
       their order: their repairs are judged again by this stage.
     - the top's sign-off slack check (run record "Closure: third pass,
       the second ECO of the top")
   * - R30
     - Three over-array nets (``test_mode_column_0_net``,
       ``test_mode_column_1_net``, ``rmap_bits[779]``) ran on M7 through
       the pads of the power via stacks over the tiles: 12 shorts and
       spacings against VSS, which LVS found as one short and DRC as
       M7.AUX.3 and M7.W.2 markers. Each pad (0.63 by 0.26 um) lies inside
       one global-route cell (0.57 um) and crosses none of its edges, so
       the global route counted no blockage there and gave those nets a
       guide whose only M7 tracks ran through the pads.
     - serious
     - The global-route stage obstructs M7 over each tile's pad columns
       between the pads (604 obstructions) before pin access, so that the
       global route sees the columns as full. Made in the second ECO, as
       first fixed, they met wires laid without them (R54). In the third
       pass no marker, short or DRC result was left on the three nets.
     - the top's sign-off routing, LVS and DRC checks (run record
       "Closure: third pass, the second ECO of the top")
   * - R31
     - The queue SRAMs stand in stacked pairs with no gap, so the upper
       SRAM's read-data pin ``rd_out[0]`` at its bottom edge lies 0.048 um
       above the lower SRAM's M4 obstruction. Any wire on that pin is
       within the M4 spacing of the obstruction: two markers on
       ``resq_rdata[0]`` and ``resq_rdata[128]`` in every route of the top.
     - minor
     - The two SRAMs of a stack stand 0.96 um apart in the floorplan. The
       fourth pass, built from the floorplan with the gap, has no marker at
       the SRAM pins in sign-off's routing check (run record "Closure:
       fourth pass"). The run of record, the third pass, still has the two
       markers.
     - the top's sign-off routing check
   * - R32
     - The tile's timing views for the top were written in a session that
       read the tile's constraints as a stage does, derates and port
       delays included, and ``write_timing_model`` takes its clock-to-output
       arcs from the arrivals that the session holds. The arcs came out
       about 26 ps slower than the tile's own paths at SS (clk to
       ``rmap_bits[17]``: 375.9 ps at the smallest load, against 349.8 ps
       in the hand-off view), and the top derates them again. The top's
       sign-off met hold by 1.9 ps at SS, while flat timing of the same
       netlists and SPEF missed it by 32.1 ps at SS and 20.1 ps at FF, from
       row 3's ``rmap_bits`` into the compactor's capture flops.
     - serious
     - The views are written as the hand-off views are: from the database
       and its SPEF alone, with the constraints read without port delays,
       driver and loads, and the derates removed. On the top rebuilt on
       them (fourth pass), flat timing misses the row 3 paths by 4.9 ps at
       SS, 2.7 ps at TT and 3.2 ps at FF, the difference between the tile
       alone and inside the top, where it missed them by 32.1, 22.4 and
       20.1 ps before.
     - flat timing at SS and FF (``make flat-timing``), the top's sign-off
       slack check
   * - R33
     - The first ECO legalized only cells that were new or had a new
       master. Its tile clock balance removes delay cells and adds others,
       and a new cell can take a removed cell's name, so such a cell
       counted as unchanged and was locked where it was inserted, on top of
       its neighbors: 5 overlaps in the fourth pass, which the router
       passed and the finish stage's placement check stopped (DPL-0033).
     - minor
     - A cell whose location changed is legalized too. The second ECO's
       route session legalizes any overlapping cells alone, with every
       other cell locked, and routes their nets again.
     - the finish stage's placement check, the top's sign-off routing,
       DRC and LVS checks
   * - R34
     - The strip's clock tree is built on M5 estimates, while its nets
       were routed on M2 to M7. A leaf net whose registers lay west of the
       syndrome SRAMs (``clknet_2_1_0_clk_regs``) went round them on M2 and
       M3, with about 135 um of M2: 87 ps of wire delay and 261 ps of slew
       at SS at its far buffer. Eight syndrome input registers came 48.6 ps
       after the port registers' mean (limit 47.2 ps), and a dealer gate's
       branch with nine registers saw 78.5 ps of clock slew at TT (limit
       60 ps), in the fourth pass's sign-off.
     - serious
     - Clock nets are routed on M4 to M7 in every top stage after the
       tree (``min_clock_layer``), the layers that the tree's estimate
       stands for.
     - the top's sign-off ``clocks`` check, not yet run on the fifth pass
       that carries the fix (run record "Closure: fifth pass")
   * - R35
     - The tile clock nets were routed on a rule of three times the
       minimum width on M6 and five times on M7. The extraction, in the
       flow as in sign-off, takes every wire at its layer's minimum width,
       so no timing figure saw the lower resistance (R22), and the wide M7
       wires broke the deck's width-dependent spacing beside the
       over-array nets: 7 M7 spacing markers in the fourth pass's
       sign-off, none in the router's own check.
     - minor
     - The tile clock rule keeps the minimum width with double spacing on
       M6 and M7, and the tree and global-route stages estimate these nets
       with the platform's M7 values.
     - the top's sign-off ``routing`` check, not yet run on the fifth pass
       that carries the fix (run record "Closure: fifth pass")

   * - R36
     - The global router gives the clock layer range (M4 to M7 on the
       top) only to clock nets that drive no register clock pin. Each tile
       clock net drives the tile's clk pin, a register clock in the
       tile's timing view, so it takes the signal range, M2 to M7. Nets
       that run straight up over the tiles still land on M7, the only
       free vertical layer there; nets with a run along the strip or up a
       channel do not. In the equal-length trial, rows 2 and 3 were routed
       with 91 to 183 um of M3 and up to 185 um of M4, and their wire delay
       was 192 to 239 ps at SS against 78 to 100 ps for rows 0 and 1.
     - serious
     - Open. A distribution that depends on the tile clock nets' layers
       needs their routing guides or routes written by the flow and kept
       through every later stage; the router has no layer range for
       single nets.
     - trial record "Trial: tile clock nets of equal length by
       construction"

   * - R37
     - The tree builder gives the register trees' 97 root nets its own
       non-default rules (``CTS_NDR_*``), which double the spacing on
       every layer from M1 up. Since R34 the clock nets route on M4 to
       M7, so each of these nets climbs from its M1 and M2 pins at the
       cells, where double spacing to the VDD and VSS rails cannot be
       met; the fourth pass, before R34, had no such marker (its first ECO
       left 42, on tie nets). The first ECO of the whole build of 88f10a4
       left 359 router
       violations, 233 of them M1 and M2 spacings between such nets and
       the rails (the others: 78 M5 and M6 shorts on the edge tiles' tie
       nets). The second ECO's route starts from these; in the fifth pass
       it was at 4 violations only after 44 passes.
     - serious
     - The tree stage gives the 97 root nets a rule with double spacing
       on M4 to M7 only (``clock_root``) in place of the builder's. On the
       whole build's first-ECO database, these nets moved to that rule and
       routed again left no M1 or M2 marker: 270 markers on M3 to M7
       after the router's first pass, 46 after its second and 41 in its
       final count (M5 and M6
       shorts for the most part), against 359 after the flow's 12 passes
       on the builder's rules. No whole build has run with it yet.
     - router reports ``9_eco_drc.rpt``; run record "Closure: whole build
       of 88f10a4 from a clean clone"

   * - R38
     - The tile's timing views for the top are written from the tile's
       func constraints (R32), which hold ``scan_en`` at 0. The gated
       ``scan_out`` outputs are then constant, and the views carry no arc
       to them. The top reads the 80 tile ``scan_out`` outputs as
       asynchronous (``crossings``) and leaves its 80 ``scan_out`` ports
       unconstrained in func and shift (``constrained``). The fourth pass,
       the first on such views, ran only a subset of sign-off without
       these checks, and the whole build of 88f10a4 found them.
     - serious
     - ``flow/tile_view.tcl`` writes the views with ``scan_en`` free, as
       the hand-off views are written. A view written that way from the
       whole build's tile has arcs to ``scan_out`` from ``clk`` and from
       ``scan_en``, and the same ``rmap_bits`` arcs as before. No top has
       been built on such views yet.
     - the top's ``crossings`` and ``constrained`` checks at sign-off, not
       yet run with the fix; run record "Closure: whole build of 88f10a4
       from a clean clone"

   * - R39
     - The tree builder places each leaf buffer of the register trees at
       its branch point. For a cluster of registers between the syndrome
       SRAMs that point lies outside them: in the whole build of 88f10a4
       the leaf ``clknet_4_5_0_u_dealer/fetch_clk`` was driven from
       (70.5, 46.2) um, about 90 um from the centroid of its 7 registers
       at x 1.5 to 38 um, and 5 of their clock pins reached 72.4 ps of
       transition at TT at sign-off (``clocks``, limit 60 ps).
     - serious
     - The tree stage moves every leaf buffer that stands more than 25 um
       from its registers' centroid onto the register nearest that
       centroid, with the builder's dummy loads of its net, before the
       tree is legalized; its input wire, driven by the stronger tree
       buffer above it, takes the length. On the whole build's placement
       it moved 34 leaves (the res_queue's gated trees and three of the
       dealer's), and the tree and global-route figures stayed within
       the run-to-run spread of the flow (setup at SS -12.2 ps at global
       route against -3.9 ps, the compactor's work registers in both).
     - the top's sign-off ``clocks`` check on the whole build of
       fbefbf1: the worst clock-pin transition at TT is 35.5 ps (72.4 ps
       before). The same build's tree stage moved 41 leaves, and port skew
       at SS failed there, 47.8 ps against at most 47.15 ps on 18
       ``res_data`` registers of the res_queue, which were the earliest
       port registers before (43.9 ps) and whose moved leaves made them
       earlier (run record "Closure: whole build of fbefbf1")

   * - R40
     - The second ECO repairs hold at each corner and then routes its
       changes. Its repair at SS stopped at +0.7 ps, not at the 10 ps
       margin, since the paths had no more setup slack to give
       (RSZ-0064), and the route of its 98 hold cells took 3 SS hold paths
       on ``rmap_bits`` nets from u_tile_0_1 to -5.4 ps. The flow had no
       repair after that route.
     - serious
     - A second round of the second ECO (``11_touch.odb``) repairs hold
       at FF, TT and SS on the first round's own extraction with a 5 ps
       margin, and routes and extracts again. Trial on a copy of the
       whole build of 88f10a4's ``10_fix.odb`` at 4 threads: the FF and TT
       sessions found nothing that they could repair, the SS session
       added 4 hold buffers and stopped at +1.9 ps on the estimate
       (RSZ-0064 again), and after the route (0 violations, 82 minutes at 4 threads,
       since the router passes over the whole die for these cells) and
       extraction SS hold was -1.5 ps on one endpoint and SS setup -0.8
       ps in the flow's own timing. The paths are over-array nets whose
       far-end slew (R7) raises both the capture flop's setup and its
       hold time, so the repair has little setup to trade.
     - the top's sign-off ``slack`` check on the whole build of fbefbf1:
       hold passes at every corner (SS +3.9 ps, FF +0.1 ps), but the first
       round's route left nothing under the second round's margin that it
       could repair, so that build does not measure the round itself; the
       trial above does

   * - R41
     - ``write_timing_model`` gives each output pin of a block's timing
       view the capacitance of the net inside the block, while that pin's
       delay and transition tables already carry the net, indexed by the
       load outside. A timer adds the pin's capacitance to the load that
       it looks the tables up with, so that net counts twice. The top's
       hand-off view at SS had ``cfg_ack`` from ``cfg_clk`` 8.4 ps slower
       than flat timing (``make check-top-liberty``; tolerance 7.9 ps),
       and 8.2 ps on the third pass.
     - minor
     - ``flow/handoff_view.tcl`` sets the output pins of the hand-off
       views to zero capacitance. On the whole build of fbefbf1's SS view
       so edited, every one of the 1,598 arcs was within the tolerance,
       the largest difference +5.4 ps (``syn_ready``, +21.9 ps before).
       The tile's own views, which the top's flow and sign-off read
       (``flow/tile_view.tcl``), are written the same way since ee0da38.
       In the build of ee0da38 the top's routed setup at SS came out
       +36.4 ps against +10.2 ps in the release run. The flat hold
       misses from row 3's ``rmap_bits`` into the strip did not go
       (-1.2, -1.8 and -5.1 ps at SS, TT and FF, against -3.2, -1.4 and
       -3.1 ps), so this pessimism was not their cause, which stays
       open.
     - ``make check-top-liberty`` on the hand-off views of the whole
       build of fbefbf1; ``make flat-timing`` on the build of ee0da38
       (run record "Closure: tile clock pin buffer, column drivers beside
       the SRAMs and output pin loads")

   * - R42
     - The top's func constraints give the ``scan_in`` ports a quarter of
       the period from the core clock's mean arrival and time them into
       the scan inputs of the tiles' and the strip's flops, although no
       flop samples a scan input while ``scan_en`` is 0; the flow even
       frees ``scan_en`` in func on purpose, so that the scan muxes get
       hold repair in the same pass. The over-array scan nets are long: in
       the whole build of fbefbf1, ``scan_in[5]`` reaches
       ``u_tile_0_1/scan_in[0]`` over 348.9 um from a BUFx10 with 389 ps
       of wire at SS, and flat timing misses setup at SS by 74.9 ps at
       a scan input of that tile. Sign-off of the top, on the tile's
       views, passes the same path (+163.5 ps at TT, its worst setup
       there).
     - minor
     - The top's func constraints check no setup from the ``scan_in``
       ports in sign-off (``set_false_path -setup``; the hold check
       stays, and shift times the paths at its 10 ns period). The flow
       keeps the setup check, since it leaves ``scan_en`` free, so the
       build does not change. The proof is the scan chain tracer's
       (``make scan-shift``): every ``scan_in`` port reaches, through
       buffers and inverters, only ``SI`` pins of scan flops whose
       Liberty next state ignores ``SI`` while ``SE`` is 0, and the
       tiles' ``scan_in`` pins, whose own trace holds the same; every
       ``SE`` pin comes from ``scan_en``. The tracer fails on
       ``tests/cases/scan_shift_bad/scan_input_load.v``, where a scan
       input also drives a ``D`` pin. On the whole build of fbefbf1,
       flat timing at SS in func went from -73.9 ps to -6.8 ps (inside
       the row 0 tiles), and the top's sign-off timing group (``--only
       timing``) passed as before with 84 more excepted endpoints and
       the worst TT setup from +163.2 ps to +168.0 ps.
     - ``make flat-timing`` (SS func) and ``signoff run --only timing``
       on the whole build of fbefbf1 with the constraints of this change

   * - R43
     - The res_queue's ``res_data`` registers hang two buffers below the
       output gate's clock gate, a shallower tree than the other port
       registers', and clock before the port registers' mean at SS: 43.9
       ps in the whole build of 88f10a4 and 47.8 ps in that of fbefbf1,
       where the leaf move of R39 brought their leaves nearer (limit
       47.15 ps, 5% of the period). The tree stage does not balance the
       port registers against their mean.
     - serious
     - A scripted ECO on the routed top (``flow/top_skew.tcl``,
       ``12_skew.odb``) puts one BUFx2 between the output gate's GCLK and
       its tree and routes the two nets that change. On a copy of the
       whole build of fbefbf1 (``runs/trials/port_skew_eco.tcl``, 10
       threads), sign-off's port skew came to 33.0 ps at SS, 27.2 ps at
       TT and 24.5 ps at FF, with setup and hold as before.
     - the top's sign-off ``clocks`` check on the build of fbefbf1
       continued with the ECO (run record "Closure: whole build of
       fbefbf1")

   * - R44
     - Flat timing in shift held ``scan_en`` at 1 as the shift
       constraints do, and OpenSTA passes no clock edge through an ICG
       whose test enable is held at 1, so every register behind a clock
       gate went untimed there and shift read as met. In the whole build
       of fbefbf1 the scan links behind the tiles' clock gates were thus
       never timed flat in shift: at FF in func the worst hold is -5.3 ps
       at ``u_tile_0_0/u_hidden[0].u_unit/partial_q[35]`` ``SI``, a link
       from an ingress register to one behind the partial sums' clock
       gate, in a tile whose clock enters over about 270 um of M7
       (119.5 ps from the tile's pin to its first buffer). The tile
       alone signs off with +4.9 ps of hold at FF.
     - serious
     - Fixed in the check: flat timing leaves ``scan_en`` free in shift,
       so that the gates pass the clock and both the ``SI`` and the
       ``D`` paths get their hold check, and it now fails on any
       register clock pin that no clock reaches (seen to fail on
       ``tests/cases/flat_timing_bad/no_cfg_clock.sdc``, 90 pins). On
       the whole build of fbefbf1, FF shift now misses hold by 5.3 ps on
       the same links as func, and by 3.9 ps from row 3's ``rmap_bits``
       into the strip. Open: the hold misses inside the row 0 tiles.
       Their cause, read from the release run's flat report at FF
       (``build/flat/ff-func/paths.rpt``, -4.8 ps at
       ``u_tile_0_2/u_hidden[5].u_unit/g_word[1].g_byte[0].g_weight.weight_q[5]``
       ``SI``): the tile's clock pin drives two tree roots at once
       (``delaybuf_11_clk`` of the registers' tree and ``clkbuf_0_clk``),
       so in flat timing the last pin that launch and capture share is
       the top's ``tile_clock_driver_0_2`` output. From there to the
       two roots' outputs the launch takes 120.7 ps (early, through
       ``delaybuf_11_clk``) and the capture 139.2 ps (late, through
       ``clkbuf_0_clk``), mostly the net over the array into the tile,
       and both take the 5% derate without a reconvergence credit,
       which the tile alone, whose common pin is its own port, does not
       see: the tile alone at FF gives +6.0 ps at the same register,
       10.8 ps more (+7.8 ps at ``u_hidden[0].u_unit/partial_q[35]``
       ``SI``, the link that missed by 5.3 ps in the whole build of
       fbefbf1). The clock pin's input transition is not the cause: with
       0, 40, 80, 120 and 160 ps at ``clk``, those two holds are 7.0,
       7.1, 7.1, 6.8 and 6.7 ps, and 8.7, 8.9, 8.8, 8.5 and 8.5 ps
       (``runs/trials/tile_clk_slew.tcl`` on the release run's tile). The fix
       this calls for is one clock buffer at the tile's pin that feeds
       every tree, so that the over-array net is common to every path
       in the tile. The release run's flat setup miss at SS, -12.2 ps
       from ``u_claim/step_q[1]`` to ``u_claim/preclaim_q[63]`` in
       ``u_tile_0_2`` (+0.4 ps in the tile alone), has the same cause:
       its launch clock takes 166.9 ps (late) from that driver to the
       output of ``delaybuf_11_clk``. Since ee0da38 one BUFx12 at the
       pin (``flow/cts.tcl``) drives both roots. In the build of ee0da38
       the flat setup at SS is -1.7 ps on the same kind of path, against
       -1.3 ps in the tile alone, whose ECO was not applied (R47), and no
       tile register is among the ten worst hold endpoints at FF (the
       tenth at -1.1 ps). The tile's insertion delay grew by 25.9 ps at
       SS and 14.9 ps at FF.
     - ``make flat-timing`` (FF func and shift) on the whole build of
       fbefbf1 with the check of this change; the release run's flat
       report and ``runs/trials/tile_clk_slew.tcl`` for the cause;
       ``make flat-timing`` on the build of ee0da38 for the fix

   * - R45
     - The func constraints of R42 check only hold from the
       ``scan_in`` ports, and sign-off's ``crossings`` check takes an
       input with a false path as asynchronous: in the release run it
       failed on 80 unlisted crossings from ``scan_in`` into the tiles'
       ``scan_in`` pins. The timing group had passed on the change, and
       ``crossings`` had not been run with it.
     - minor
     - The top's sign-off configuration lists these crossings in func
       as ``static``, with the tracer's proof of R42 as the reason. On
       the release run's build, ``signoff run --only crossings``
       passes.
     - sign-off ``crossings`` on the release run's build

   * - R46
     - In the release run the top's static drop on VDD is 2.07% (14.5
       mV) at ``tile_clock_column_0`` (39.9, 88.3) um, over the 2%
       limit; the whole build of fbefbf1 gave 1.47%. Column 0's trunk
       buffer, the tile clock drivers of rows 0 to 2, their 27 delay
       cells of the tile clock balance and the register port's column 0
       clock root all sit within x 35.7 to 40 um in the strip's north
       rows, between the two syndrome SRAMs, and every one of them
       switches at the clock rate.
     - serious
     - A column whose tile clock drivers would stand over the SRAMs now
       has them beside the SRAMs (``flow/top_cts.tcl``): column 0 at x
       72.5 um, east of the syndrome SRAMs, and column 3 at 280.3 um,
       west of the queue SRAMs. Row 0's driver stands nearest the pins.
       With row 0 at the far end, column 3's row 0 driver stood 4 um
       from the channel west of that column, and the global router took
       its net up the channel on M3 (269 um, 147 ps later at SS than the
       other row 0 tiles, in a trial on the release run's placement).
       In the build of ee0da38 sign-off's drop on VDD is 0.98% (6.9 mV),
       still at x 39.6 um, where the register port's and the
       sequencer's cells remain, and 0.91% on VSS.
     - sign-off ``ir`` in the release run and in the build of ee0da38

   * - R47
     - In the build of ee0da38 the tile's routed database missed setup
       at SS by 1.3 ps, and its ECO resized or added 6 cells. The
       router's ECO pass then stopped four times on DRT-1231 (a pin
       without access point), each time in its second pass and on
       another pin that the route stage had reached
       (``u_hidden[5].u_unit/sum_q[8]`` ``D``, a weight register's
       ``SI`` and ``u_hidden[4].u_unit/sum_q[7]`` ``SI`` among them),
       after the wires of the net of the pin before had been dropped. The
       stage then kept the route stage's database, and the tile's
       sign-off failed on that 1.3 ps. The copy also took the route
       stage's time, cut to the whole second, so that the next make call
       found it older than its source and ran the ECO again.
     - serious
     - ``eco_detailed_route`` (``flow/eco_route.tcl``) drops the wires
       of every signal net after the second stop and routes the whole
       database again from the global route's guides; the stage's copy
       gets the current time. Not yet measured: a trial of the change
       on a copy of that route stage's database at 3 threads stopped on
       the same two pins first, as expected, and was then killed by the
       kernel's out-of-memory handler in the third pass of the full
       route (1,768 violations), with flat timing and the top's sign-off
       running beside it.
     - the tile's ``eco.log`` in the build of ee0da38; the next whole
       run

   * - R48
     - Flat timing of the build of ee0da38 missed hold at FF by 5.1 ps
       from ``u_tile_3_2`` ``rmap_bits[48]`` into the strip's capture
       flop, a path that the top's sign-off passed at +0.1 ps. The top's
       second ECO releases the held over-array nets below the hold margin
       for the repair, but it passed the 10 ps margin in seconds to a
       session whose time unit is the picosecond. Only the 14 nets below
       0 were released, and the repair stopped at +0.1 ps (RSZ-0064). The
       tile's view gives that path's clock-to-output arc 6 ps more than
       the tile's own netlist does in flat timing, which the full margin
       covers.
     - serious
     - ``release_held`` (``flow/top_fix.tcl``) passes the margin in ps.
       On a copy of that build's first ECO, 72 nets were released, 87
       BUFx2 went in at the capture flops, the routed ``10_fix.odb`` held
       +8.8 ps at FF, and flat hold from row 3 came to +4.0 ps at FF and
       +10.5 ps at SS.
     - run record "Top: hold repair of the over-array nets below the
       margin"; the release run of d493912, built before the fix, has
       -5.0 ps at FF, and the release run of 6f3d4a6, the first whole run
       with it, -0.5 ps at FF (``make flat-timing``), so the miss is
       smaller but not gone

   * - R49
     - In the release run of d493912 the top missed hold at FF by 1.4 ps
       from ``u_tile_1_3/rmap_bits[61]`` into its capture flop. The
       second ECO released that over-array net for its hold repair in
       both rounds, and the repair then timed the net on an estimate from
       its global route, 31.6 fF and 30.1 ps of wire against the
       extraction's 18.9 fF and 18.3 ps, read +11.1 ps and added no cell.
     - serious
     - None yet. In the same session a path that was not released
       (``u_reg_port/held_address[7]``) kept its slack through the
       repair, and the released net of the failing path changed its wire
       delay with no cell added on it, so the repair re-estimates the
       nets that the flow releases. Either the estimate of the over-array
       M7 must match its extraction, or the flow must place the capture
       flops' delay cells itself on the extracted timing.
     - the second round's FF session on a copy of that run's
       ``10_fix.odb``, with ``report_checks`` before and after the
       repair; the release run of 6f3d4a6 met hold at FF by 5.0 ps with
       no change to the cause

   * - R50
     - Flat timing reads the top's constraints on the flat netlist, so
       ``at_mean_arrival`` picks each port budget's reference register
       from every register, the tiles' included. In the release run of
       d493912 it took ``u_tile_3_2/u_hidden[3].u_unit/sum_q[4]``
       (705.2 ps at SS on its late-derated path), and the
       ``syn_data[115]`` input missed setup by 12.6 ps in flat timing,
       while the top's sign-off, whose reference is a strip register,
       met it.
     - minor
     - None yet. The flat script must take the port references that the
       top's own timing takes.
     - ``make flat-timing`` in the release run of d493912, and in that of
       6f3d4a6 (-15.0 ps at SS from ``res_ready``, a path that sign-off
       meets by 4.4 ps)

   * - R51
     - In the release run of d493912 the clock transition at TT reached
       66.1 ps (limit 60 ps) at ``u_res_queue/res_marker``: the tree
       builder gave this register, at x 287.3 um, the leaf of the output
       gate's tree at x 350.0 um, which drives eight ``res_data`` port
       registers at the east edge. The tile's worst clock pin has the
       same form (57.3 ps at TT): one leaf of ``u_ingress/round_clk``
       drives port registers at both ends of the north edge.
     - serious
     - None yet. The 33.7 ps of the first release run and the 35.8 ps of
       the release run of 6f3d4a6 came from the same settings with other
       placements.
     - the top's ``clocks`` check in the release runs of d493912 and
       6f3d4a6

   * - R52
     - The requirements allow channels between tiles of 10 um at most. The
       top's floorplan set them, and the keep-out ring, to 10.08 um (210
       tracks), and the floorplan check measured no channel: on a placed
       top of c258db7 all 24 channels are 10.08 um.
     - serious
     - Channels and ring of 9.984 um (208 tracks), the widest width on the
       0.048 um grid within 10 um. The die becomes 352.32 x 444.432 um
       (156,582 um2). The floorplan check measures the 24 gaps between
       neighboring placed tiles.
     - ``make check-floorplan`` and ``check-floorplan-bad`` in CI; the
       top's ``goals`` check in the release run of 6f3d4a6 (156,582 um2);
       *Top: channels of 9.984 um*

   * - R53
     - With the 9.984 um channels the detailed route left 52 shorts, and
       the second ECO 16, all on the tie nets of the inputs on the edges
       between tile columns 1 and 2 (the X and Z halves). The router
       reached those M4 pins through a via up to M5 on the last M5 track
       inside the tile, against the tile's M5 and the top's M6
       obstructions, as it had on the east column's edge before that edge
       got an M5 obstruction.
     - serious
     - Obstructions on M5 and M7 along 1 um inside each of the 16 tile
       edges with tied inputs, made in the global-route stage before pin
       access, so that the pins keep only their planar M4 access from the
       channel and the tie nets' trunks stay in the channel. They replace
       the route stage's 0.3 um M5 strip on the east edge, which was made
       after pin access. An obstruction added to the routed top instead
       left 55 violations after 52 passes of the ECO route.
     - the detailed route and the first ECO of the run of 5ce9cfd, with
       no router violation, in *Top: channels of 9.984 um*

   * - R54
     - In the run of 5ce9cfd the second ECO's route, of 160 repaired
       cells on a first ECO with no violation, stopped on DRT-1231 at
       ``u_compactor/g_capture[2].bits[38]$_DFF_P_/SE`` after its second
       pass (197 violations), and its second attempt stayed near 186 or
       187 from its 20th pass to its 61st, where the run was stopped. Of
       223 violations after two passes of a rerun, 123 lie among the
       compactor's capture flops, where the FF hold session put 66 of its
       136 buffers (M2 shorts and end-of-line keep-outs), and 27 on M6
       and M7 against the obstructions that the second ECO put between
       the power via pads, over wires and guides laid without them.
     - serious
     - The pad obstructions are made in the global-route stage before pin
       access, and the second ECO's FF hold margin is 5 ps in place of 10
       ps (75 buffers in place of 136). On the same first ECO, the route's
       second pass then left 105 violations, 63 of them among the capture
       flops. In the release run of 6f3d4a6 the route of 146 cells passed
       the third pass and ended with no violation after nine. Open: the
       capture flop block itself stays crowded, where the global route
       reports its only overflow.
     - the second ECO's route and the top's ``routing`` check in the
       release run of 6f3d4a6, in *Top: channels of 9.984 um*

Not checked by the review: the top's IR drop, because the platform's RC data
gives no values for M8 and M9. Sign-off's IR check measures it: 1.36% at
the worst rail in the third pass.
