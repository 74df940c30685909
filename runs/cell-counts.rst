Cell counts at synthesis
========================

Counted by ``flow/cell_count.py`` on each level's ``1_synth.v`` after
``make synth-tile`` and ``make synth-top`` (ORFS, ``CORNER = WC``, LVT with
SLVT, ``SYNTH_ARGS = -noabc``, empty adder map). The top counts the 16 tiles
and 6 SRAMs as macros.

==========  ===============  ======  =====  ===========  ======  ===========
Level       RTL              Cells   Flops  Clock gates  Macros  SLVT
==========  ===============  ======  =====  ===========  ======  ===========
npd_tile    first, H = 8     38,350  3,660  91           0       9,541 (24.9%)
npd_tile    0ee73aa, H = 6   21,112  3,042  73           0       4,818 (22.8%)
npd_top     first            8,206   2,567  39           22      953 (11.6%)
npd_top     0ee73aa          8,447   2,567  39           22      864 (10.2%)
==========  ===============  ======  =====  ===========  ======  ===========

After the neighbor output registers were kept apart (``flow/npd_tile/canonicalize.tcl``)
and the top's launch copies kept per column (``flow/npd_top/canonicalize.tcl``),
the counts are 21,159 cells, 3,044 flops and 4,885 SLVT (23.1%) for the tile,
and 8,534 cells, 2,613 flops and 947 SLVT (11.1%) for the top.
