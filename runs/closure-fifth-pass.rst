Closure: fifth pass, clock layers and the tile clock rule (in progress)
======================================================================

A build of the top from its clock tree stage, on the fourth pass's
placement (flow of commit 248c77b up to placement) and on the signed-off
tile of ``closure-second-pass.rst`` (unchanged), with the flow of commit
8ff6e30 from the tree on and the second ECO of commit 00aad4c. It was not
finished and is not a run of record. The second ECO's detailed route ended
with the session that ran it, at 4 violations after its 44th pass. It was
started once more and stopped five minutes in, before its route, in favour
of a whole build and sign-off of commit 88f10a4 from a clean clone, which
carries the same flow from synthesis on. No sign-off check was run on this
build.

Three causes found on the fourth pass were fixed ahead of this build.

- Clock routing layers (R34). The strip's tree is built on M5 estimates,
  but its nets were routed on M2 to M7. In the fourth pass the leaf net
  ``clknet_2_1_0_clk_regs``, whose registers lay west of the syndrome
  SRAMs, went round them with about 135 um of M2 and 73 um of M3: 87 ps
  of wire and 261 ps of slew at SS at ``clkbuf_leaf_11_clk_regs``, which
  put eight syndrome input registers 48.6 ps after the port registers'
  mean. The dealer's fetch gate branch was fed the same way (125 um of
  M2), and gave the 78.5 ps clock-pin slew at TT. The top's stages after
  the tree now route clock nets on M4 to M7.
- Tile clock rule (R35). The tile clock nets keep the minimum width, with
  double spacing on M6 and M7. The extraction takes every wire at the
  minimum width (R22), so the wide rule gained nothing that a timing figure
  saw, and sign-off found 7 M7 spacings beside the wide wires. The tree and
  global-route stages now estimate these nets with the platform's M7.
- Second ECO hold margin: 10 ps at every corner. In the fourth pass the
  route after a 5 ps repair at SS took hold there from +0.5 ps to -6.1 ps.

Stages (logs ``build/npd_top/logs/``, 10 threads up to the first ECO, 14
for the second ECO):

=====================  ==========================  ==========================
figure                 fourth pass                 fifth pass
=====================  ==========================  ==========================
global route overflow  0                           0
global route, SS       setup -6.9, hold -19.5 ps   setup -26.0, hold -35.0 ps
(after repair)                                     (setup: the core reset
                                                   synchronizer into
                                                   ``u_dealer/g_load[2]``)
global route, FF hold  -10.8 ps                    -25.6 ps
detailed route         42 violations after 30      50 violations after 30
                       passes (east tiles' tie     passes (west tiles' tie
                       nets)                       nets 42, VSS 8)
route, extracted SS    not recorded                setup +28.5, hold -13.4 ps
first ECO              42 violations               386 violations after 12
                                                   passes (295 spacings, 90
                                                   shorts): clock nets' pin
                                                   shapes on M1 and M2 against
                                                   the VDD and VSS rails, and
                                                   the tie nets
second ECO, hold       FF -2.5, SS -45.0 ps        FF -8.8, SS -43.6 ps
before repair
second ECO, cells      94 (9 at FF, 85 at SS)      134 (31 at FF, 4 at TT,
                                                   99 at SS)
second ECO, route      0 violations after 7        2,539 after the first
                       passes                      pass, 22 to 31 from the
                                                   tenth to the seventeenth
                                                   (M6, V6 and M7 shorts and
                                                   spacings), 4 after pass
                                                   44, not finished
=====================  ==========================  ==========================

The second ECO's route session first stopped on the name of a tree net in
the first ECO's router report (``clknet_0_u_compactor\/g_capture\[0\].capture_clk``,
which keeps every escape in the database); commit 00aad4c looks a net up
under each form of its name, and the session was run again.

Tile clock pins, extracted, after the first ECO's balance (ps, from
``top_eco.log``)::

    pass     SS earliest  SS latest  spread   FF earliest  FF latest  spread
    fourth         442.0      468.4    26.4         284.8      314.8    30.0
    fifth          422.8      472.0    49.2         269.5      299.8    30.3

Both leave row 0 earliest at SS and latest at FF: the rows' wire differs
by up to 260 um, which the delay cells match at one corner only (R22).
With whole BUFx2 steps (19.3 ps at SS, 10.6 ps at FF) the fourth pass's
tiles could not have been brought under 27.6 ps at both corners for any
choice of targets (a search over the targets with the best count per
tile, on the figures above).

A trial beside this build gave all 1,380 over-array nets double spacing on
M7, to lower their coupling capacitance (R7): on the fourth pass the worst
net, ``rmap_bits[882]`` from row 0, has 71.8 fF of wire over 268 um
(0.27 fF/um, against the platform's 0.147 fF/um for M7 alone) and 551 ps of
slew at SS. Each global route of that trial took 32 minutes (29 s without
the rule), and setup at SS read -192.3 ps at its first global route
against -44.4 ps. It was stopped in its second global route and never
reached extraction, so its effect on slew is not known.

Not run on this build: the rest of the second ECO's route, the finish
stage, any sign-off check, flat timing, ``make checks``, ``reset-x``,
``scan-shift``, ``make closure`` and ``make handoff``.

The per-tile split of the tile clock arrivals after the first ECO, from
``runs/trials/tile_clock_split.tcl`` on ``9_eco.odb`` and ``9_eco.spef``,
is in ``tile-clock-equal-wire-trial.rst``.
