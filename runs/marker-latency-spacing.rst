Marker latency against round spacing
====================================

The specification bounds the end marker of round ``t`` at 160 cycles after
the accepted last beat of round ``t+1``. The bench measures it only on paced
input, one round per 1,060 cycles, where it reads 137 cycles. This run
measured the latency when round ``t+1`` follows round ``t`` closely, to find
the spacing for which the bound holds.

Method
------

The RTL of commit f34e07c was simulated with Verilator and the ``workload``
case at 943 ps, with a scratch copy of ``tb/npd_tb.sv`` whose paced source
sends the rounds of the paced segment in groups. The rounds of a group start
``lat_spacing`` cycles apart and the groups 2,000 cycles apart, and the bench
prints each marker's latency and the spacing of the two last beats. The
change is not part of the testbench. In the scratch copy, the paced source
became::

    SRC_PACED: syn_valid = at >= src_pace_start
        + longint'((src_next / 8 + lat_shift) / lat_group) * 2000
        + longint'((src_next / 8 + lat_shift) % lat_group) * lat_spacing;

With ``lat_group`` 2 and ``lat_shift`` 1, every paced round of exactly 32
residual events (six of the thirteen) is round ``t`` of a close pair, after
about 1,940 idle cycles. ``res_ready`` is held at 1 and ``enable`` is 1 with
the case's weights.

Results
-------

Latency of the markers of the 32-event rounds, in cycles after round
``t+1``'s last beat. All six gave the same figure at each spacing.

==================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====
Spacing of the last beats (cycles)    8   16   24   32   40   41   48   56   64  1,060
==================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====
Marker latency (cycles)             194  185  177  169  161  160  153  145  137    137
==================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====

Below 64 cycles the marker is later by 64 cycles less the spacing, give or
take one cycle. The pass of round ``t`` starts no earlier than 64 cycles
after the pass of round ``t-1``, and the pass of round ``t-1`` waits for
round ``t``. The bound of 160 cycles therefore holds from a spacing of 41
cycles. The runs at 40 cycles and less ended with ``BENCH FAIL`` on the
bench's own limit of 160, as expected.

In a burst the delay adds up. With groups of six rounds 8 cycles apart, the
markers of the 32-event rounds at the first, third and fifth places of a
group left 194, 306 and 418 cycles after the next round's last beat, 56
cycles more for each further round.

What was not run
----------------

The gate-level netlists were not simulated with the scratch bench. The
spacings between rounds other than the pair of interest were not varied.
