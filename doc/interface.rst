Hachioji-NPD interface
======================

This is what you see at the ports and registers of ``npd_top`` and of
``npd_tile``, complete enough to verify the design from. The function behind
the ports (site map, network, pair removal, record order, resets) is in
*Hachioji-NPD specification*. All ``clk`` domain signals change and are
sampled on the rising edge of ``clk``, and all ``cfg_`` signals on the rising
edge of ``cfg_clk``.

Top ports
---------

==================  ====  =====  =====  =================================================
Port                Dir   Width  Edge   Function
==================  ====  =====  =====  =================================================
``clk``             in    1      south  core clock
``rst_n``           in    1      south  core reset, active low, asynchronous
``syn_valid``       in    1      west   syndrome beat valid
``syn_first``       in    1      west   beat 0 of a round
``syn_data``        in    128    west   syndrome beat
``syn_ready``       out   1      west   the partition takes a beat this cycle
``res_valid``       out   1      east   residual beat valid
``res_data``        out   64     east   four residual records
``res_ready``       in    1      east   the matcher takes a beat this cycle
``cfg_clk``         in    1      south  register port clock
``cfg_rst_n``       in    1      south  register port reset, active low,
                                        asynchronous
``cfg_req``         in    1      south  request, four-phase
``cfg_we``          in    1      south  1 for a write
``cfg_addr``        in    16     south  word address
``cfg_wdata``       in    32     south  write data
``cfg_ack``         out   1      south  acknowledge, four-phase
``cfg_rdata``       out   32     south  read data, valid while ``cfg_ack`` is 1
``scan_en``         in    1      south  scan shift enable
``test_mode``       in    1      south  test mode
``scan_in``         in    84     south  scan chain inputs
``scan_out``        out   84     south  scan chain outputs
==================  ====  =====  =====  =================================================

Every output is driven from a flop, and every ``clk`` and ``cfg_clk`` input goes
to a flop before any logic, except ``res_ready``, which also selects the next
output beat.

=================================  ========================================
Port group                         Budget in func
=================================  ========================================
``syn_valid``, ``syn_first``,      input delay 470 ps on ``clk``
``syn_data``
``syn_ready``                      output delay 470 ps on ``clk``
``res_valid``, ``res_data``        output delay 380 ps on ``clk``
``res_ready``                      input delay 420 ps on ``clk``
``cfg_req``, ``cfg_we``,           input delay 5 ns on ``cfg_clk``
``cfg_addr``, ``cfg_wdata``
``cfg_ack``, ``cfg_rdata``         output delay 5 ns on ``cfg_clk``
every other port, and every port   25% of the period
in shift
=================================  ========================================

Outside drivers are ``BUFx4_ASAP7_75t_R`` and loads are 10 fF.

Syndrome stream
---------------

A beat transfers at a rising ``clk`` edge where ``syn_valid`` and ``syn_ready``
are both 1. ``syn_ready`` does not depend on ``syn_valid`` in the same cycle.
A round is eight beats. Beat ``b`` holds grid rows ``4b`` to ``4b+3``, and bit
``i`` of the beat is row ``4b + i/32``, column ``i % 32``. ``syn_first`` is 1 on
beat 0 of every round and 0 on the other seven.

The ingress keeps its place in the round and applies these rules to each
transferred beat:

==================================  =======================================
Beat                                Action
==================================  =======================================
``syn_first`` = 1, ingress idle     becomes beat 0 of a new round
or expecting beat 0
``syn_first`` = 0, expecting beat   becomes beat ``b``, and after beat 7 the
``b`` of 1 to 7                     round is complete and counted
``syn_first`` = 1, expecting beat   framing error: the partial round is
``b`` of 1 to 7                     dropped, and this beat is beat 0 of a new
                                    round
``syn_first`` = 0, expecting beat   framing error: the beat is dropped and
0 after a complete round            the ingress goes idle
``syn_first`` = 0, ingress idle     dropped, no error
==================================  =======================================

The ingress is idle after a core reset and after the error in the fourth row.
A framing error sets the sticky flag ``STATUS.framing_error``. A dropped
partial round leaves no trace: it never reaches the tiles, does not count as a
round and takes no round number.

The syndrome buffer holds 64 complete rounds. ``syn_ready`` is 0 while the
buffer has fewer than two free beat slots, counting the partial round and any
beat in the input register, and is 1 otherwise. A transfer is therefore never
lost, and ``syn_ready`` falls only when 63 or more complete rounds wait in the
buffer. ``syn_ready`` is 0 while the core is in reset.

The buffer's two SRAMs take one access each per cycle. The ingress writes a
beat in the cycle after it was transferred. When the dealer wants to read the
same SRAM in that cycle, the write goes first and the read waits one cycle.
This costs throughput only, and the order of beats never changes.

Residual stream
---------------

A beat transfers at a rising ``clk`` edge where ``res_valid`` and ``res_ready``
are both 1. Once ``res_valid`` is 1 it stays 1, with ``res_data`` unchanged,
until the beat transfers. ``res_valid`` is 0 while the core is in reset. Each
beat carries four records, record ``n`` in bits ``16n+15:16n``.

=======  ==========================================
Bits     Field
=======  ==========================================
15:11    round tag, the round number modulo 32
10       basis, 0 for X (grid columns 0 to 15)
9:0      site index, ``row*32 + col``
=======  ==========================================

Records leave in round order, then tile index (``tr*4 + tc``), then local site
order (``r*8 + c``), which is not the global site order. After the last event
of a round comes its end marker, ``{tag, 1'b0, 10'd0}``. The slots after the
marker in its beat are ``16'hFFFF``, and the next round starts in a new beat.
A round without residual events is one beat: the marker in record 0 and three
``16'hFFFF``.

The residual queue holds 1,024 beats. When it is full the compactor waits,
and the passes, the dealer and finally ``syn_ready`` stop in turn. A queue
write and a queue read of the same bank in one cycle do not happen, because
a beat is read only after it was written, and the queue's four banks take
consecutive beats. Where the output side asks for the bank that is being
written, the write goes first and the read waits one cycle.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

1. The host sets ``cfg_we``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and
   raises ``cfg_req``. It holds all four until ``cfg_ack`` is 1.
2. The port carries out the access in the core and raises ``cfg_ack``. For a
   read, ``cfg_rdata`` holds the data while ``cfg_ack`` is 1.
3. The host lowers ``cfg_req``.
4. The port lowers ``cfg_ack``. The host may raise ``cfg_req`` again in the
   next cycle.

An access takes about eight ``cfg_clk`` cycles. A request is carried out in
the core exactly once, and ``cfg_ack`` rises exactly once for it.

=======  =============  ====  ======================================  ====================
Address  Name           Dir   Fields                                  Reset
=======  =============  ====  ======================================  ====================
0x0000   CTRL           rw    [0] ``enable``, [7:4] ``shift``         0
0x0001   STATUS         rw1c  [0] ``framing_error`` (write 1 to       0
                              clear), [14:8] complete rounds waiting
                              in the syndrome buffer (0 to 64, read
                              only). A round stops waiting, and
                              frees its slots, when the dealer reads
                              its last beat out of the buffer for
                              the tiles.
0x0002   ROUNDS_IN      ro    [31:0] complete rounds accepted since   0
                              the core reset
0x0003   ROUNDS_OUT     ro    [31:0] end markers sent since the core  0
                              reset
0x0004   PARAMS         ro    [3:0] ``HIDDEN_UNITS``                  ``HIDDEN_UNITS`` (6)
0x1000   WEIGHTS        wo    weight words, below                     none
to
0x10FF
=======  =============  ====  ======================================  ====================

Unused bits read 0. A read of any other address, or of the weight window,
returns 0. A write to any other address, or to a read-only field, has no
effect. Every access is acknowledged. All registers are in the ``clk``
domain and are reset by ``rst_n`` only.

``ROUNDS_IN``, ``ROUNDS_OUT`` and ``STATUS.framing_error`` change at the
first ``clk`` edge after the edge at which the beat that they count
transfers: beat 7 of a round, the beat that carries an end marker, and the
erroneous beat.

Weight words (address ``0x1000 + a``):

==========================  ==============================================
``a``                       Content, byte ``n`` in bits ``8n+7:8n``
==========================  ==============================================
``0x00 + h*8 + k``,         hidden unit ``h``: byte ``n`` is ``w1[h][4k+n]``
``k`` = 0..6                for ``4k+n`` up to 26, and byte 3 of ``k`` = 6 is
                            ``b1[h]``
``0x80 + o*4 + k``,         output ``o`` (0 east, 1 south, 2 time): byte
``k`` = 0..2                ``n`` is ``w2[o][4k+n]`` for ``4k+n`` below
                            ``HIDDEN_UNITS``, and byte 3 of ``k`` = 2 is
                            ``b2[o]``
==========================  ==============================================

Weights and biases are two's complement. Bytes for hidden units at or above
``HIDDEN_UNITS`` and words at other addresses are ignored. A write of
``0x10FF`` is ignored too, because the top never forwards it to the tiles'
control copy at ``wgt_addr`` ``0xFF``. A weight write
reaches all sixteen tiles in the same cycle. The weights are not reset and are
unknown after power-up, which does no harm while ``enable`` is 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================  =====================================
Case                                      Outcome
========================================  =====================================
weight write during a pass                the tiles apply it in one cycle, so
                                          the sites of that pass split into a
                                          first part using the old value and
                                          a last part using the new one. Where
                                          the split falls is not fixed. A
                                          pass that starts after ``cfg_ack``
                                          rose uses the new value for every
                                          site.
``CTRL`` write during a pass              ``enable`` is sampled when a pass
                                          starts, so it acts from the next
                                          pass on. ``shift`` acts like a
                                          weight write.
pass start and ``enable``                 the pass of round ``t`` starts only
                                          after the last beat of round ``t+1``
                                          is accepted, so a ``CTRL`` write
                                          acknowledged before that beat is
                                          sent governs round ``t``, and one
                                          made after the end marker of round
                                          ``t`` does not.
write and read of ``STATUS``              a framing error in the same cycle as
                                          a write of 1 to ``framing_error``
                                          leaves the flag set
request while the core is in reset        held pending. It is carried out
                                          once, after the core reset ends, and
                                          acknowledged then
core reset while a request is pending     a request whose ``cfg_ack`` has not
                                          risen by the time the front end sees
                                          the core reset is carried out again
                                          after the reset and acknowledged
                                          once. A request whose ``cfg_ack`` has
                                          risen is never repeated, even if
                                          ``cfg_req`` is still 1
register port reset                       ``cfg_ack`` is 0 from the third
                                          ``cfg_clk`` edge and the front end
                                          ignores ``cfg_req`` until it runs
                                          again. A request in progress may or
                                          may not have been carried out
========================================  =====================================

The front end sees the core reset through a two-flop synchronizer, so it
knows of it two or three ``cfg_clk`` edges after the core reset takes effect.
Together with the rule above, an access has exactly one of two outcomes, and
the time of its ``cfg_ack`` tells you which:

- ``cfg_ack`` rises before ``rst_n`` rises: the access was carried out before
  the core reset took effect. A ``CTRL`` write is then undone by the reset
  and a weight write stands, and a read returns data from before it.
- ``cfg_ack`` rises after ``rst_n`` rises: the access was carried out after
  the core reset ended.

``cfg_ack`` never rises while the front end sees the core in reset. Write the
configuration again after every core reset.

Tile ports
----------

Every tile input goes to a flop before any logic, and every tile output comes
from a flop. ``tc`` and ``tr`` below are the tile's column and row.

=============================  ====  =====  =====  ============================================
Port                           Dir   Width  Edge   Function
=============================  ====  =====  =====  ============================================
``clk``                        in    1      south  core clock
``rst_n``                      in    1      south  synchronous reset, active low
``dist_data``                  in    32     south  one half of the tile's syndrome, from the
                                                   column lane
``dist_load``                  in    2      south  bit ``h`` loads half ``h`` (rows ``4h`` to
                                                   ``4h+3``)
``dist_start``                 in    1      south  starts a pass
``wgt_we``                     in    1      south  weight or control write
``wgt_addr``                   in    8      south  tile register address
``wgt_data``                   in    32     south  write data
``rmap_sel``                   in    1      south  round parity of the bitmap to present
``rmap_bits``                  out   64     south  residual bitmap, bit ``k`` = local site ``k``
``north_event_out``            out   8      north  events of row 0 of the staging plane, by
                                                   column
``north_state_out``            out   8      north  claim state of row 0 in the current round
``north_event_in``             in    8      north  the north tile's row 7 events
``north_claim_in``             in    8      north  claims on row 0, by column
``north_claim_parity_in``      in    1      north  round parity of ``north_claim_in``
``south_event_out``            out   8      south  events of row 7 of the staging plane
``south_claim_out``            out   8      south  claims on the south tile's row 0
``south_claim_parity_out``     out   1      south  round parity of ``south_claim_out``
``south_event_in``             in    8      south  the south tile's row 0 events
``south_state_in``             in    8      south  the south tile's row 0 claim state
``east_event_out``             out   10     east   events of column 7, rows -1 to 8 (index
                                                   ``row+1``)
``east_claim_out``             out   8      east   claims on the east tile's column 0, by row
``east_claim_parity_out``      out   1      east   round parity of ``east_claim_out``
``east_event_in``              in    10     east   the east tile's column 0, rows -1 to 8
``east_state_in``              in    8      east   the east tile's column 0 claim state
``west_event_out``             out   10     west   events of column 0, rows -1 to 8
``west_state_out``             out   8      west   claim state of column 0 in the current
                                                   round
``west_event_in``              in    10     west   the west tile's column 7, rows -1 to 8
``west_claim_in``              in    8      west   claims on column 0, by row
``west_claim_parity_in``       in    1      west   round parity of ``west_claim_in``
``scan_en``                    in    1      south  scan shift enable, also the clock gates'
                                                   test enable
``test_mode``                  in    1      south  test mode, not used inside the tile
``scan_in``                    in    5      south  scan chain inputs
``scan_out``                   out   5      south  scan chain outputs
=============================  ====  =====  =====  ============================================

``east_X_out`` of one tile meets ``west_X_in`` of its east neighbor at the same
offset along the edge, ``west_X_out`` meets ``east_X_in``, and the same holds
for ``north_X_out`` and ``south_X_in``, and for ``south_X_out`` and
``north_X_in``. The rows -1 and 8 of ``east_event_out`` and ``west_event_out``
are the corner sites that the tile received on ``north_event_in`` and
``south_event_in``. At the array's edge the top ties every neighbor input to
0, and it ties the east-west signals between tile columns 1 and 2 to 0, so
that the X and Z halves never exchange halo or claims.

Tile timing
~~~~~~~~~~~

The tile's port budgets in func count from the mean clock arrival at its
registers. A neighbor path splits the period between the sender, the
channel and the receiver, and the sender covers the 25 ps inter-tile skew by
holding its pin that long past its mean arrival.

==================================  ==========================================
Port group                          Budget in func
==================================  ==========================================
neighbor outputs                    300 ps from the register to the pin
                                    (output delay 643 ps), held at least
                                    25 ps before the mean arrival for hold
neighbor inputs                     543 ps from the pin to the register
                                    (input delay 400 ps: sender and a
                                    100 ps channel with the skew), at least
                                    0 ps for hold
``dist_``, ``wgt_``, ``rmap_sel``,  input delay 50% of the period, at least
``rst_n``                           -25 ps
``rmap_bits``                       output delay 50% of the period, 60 fF
``scan_out``                        25% of the period, 60 fF; 0 in func
``scan_in``, ``scan_en``,           input delay 25% of the period, at least
``test_mode``                       -25 ps
==================================  ==========================================

Each ``scan_out`` is the AND of its chain's last register and ``scan_en``, so
it reads 0 whenever ``scan_en`` is low. The top's ``scan_out`` bits 0 to 79,
which carry the tiles' chains, therefore also read 0 in func, and the wire
above the array does not toggle. In shift every port has 25% of the 10 ns
period.

Cycle numbers count ``clk`` edges at the tile pins. A signal that the top
drives in cycle ``n`` is sampled by the tile at the end of cycle ``n``.

- ``dist_data`` with ``dist_load[h]`` in cycle ``n`` loads half ``h``. Half 0 of
  a round always comes before half 1. With half 1 the tile forms the round's
  events from both halves and its last raw syndrome, writes them to its
  staging plane and keeps the new raw syndrome.
- The halo of the staging plane is complete ``HALO_SETTLE_CYCLES`` (6) cycles
  after the last ``dist_load`` of the round at any tile. The top issues
  ``dist_start`` no earlier than that.
- ``dist_start`` in cycle ``m`` moves the stored rounds on by one (the staging
  plane becomes round ``t+1``), toggles the tile's round parity, samples
  ``enable`` and starts the pass. The first pass after a reset has parity 1,
  the round -1 pass. The top sends no ``dist_load`` in cycle ``m`` and starts
  the next round's loads after it. The next ``dist_start`` comes no earlier
  than cycle ``m+64``.
- ``rmap_bits`` in cycle ``n`` shows the bitmap of the round parity that
  ``rmap_sel`` had in cycle ``n-2``, as stored in cycle ``n-1``. The bitmap of
  the pass started in cycle ``m`` is final from cycle ``m +
  RMAP_READY_CYCLES`` (78) until the pass started two passes later reaches its
  last site, which the top's flow control prevents until it has taken it.
- ``wgt_we`` in cycle ``n`` writes the register in cycle ``n+1``, and the new
  value is used from cycle ``n+2``.
- ``rst_n`` low in cycle ``n`` clears the tile's registers at the end of cycle
  ``n+1``. The weight registers are not reset.

Tile registers on the ``wgt_`` bus (``wgt_addr``) are the weight words of the
register map with ``a = wgt_addr``, and ``0xFF``, which holds the copy of
``CTRL`` (``enable`` in bit 0 and ``shift`` in bits 7:4). The top writes
``0xFF`` whenever ``CTRL`` is written.

Testbench data
--------------

The testbench reads its cases from ``tests/cases/NAME/``, written by the
reference model's generator. A case is a list of segments, each with the
register writes to make before it, its syndrome beats and the residual beats
it must produce.

==================  =========================================================
File                Content
==================  =========================================================
``sizes.hex``       one line per segment: four 8-digit hex numbers, the
                    number of register writes, of syndrome beats, of
                    expected beats, and flags (bit 0: apply a core reset
                    before the segment)
``regs_N.hex``      one line per write: 12 hex digits, address then data
``beats_N.hex``     one line per beat: 33 hex digits, ``syn_first`` then the
                    128 data bits
``expect_N.hex``    one line per residual beat: 16 hex digits
==================  =========================================================

Segments without a reset between them continue one stream. The model assumes
that each segment's register writes are acknowledged after all of the
previous segment's expected beats have arrived and before the segment's first
beat is sent. The last round of each segment is evaluated only once the next
round arrives, so its records belong to the next segment's expected beats or,
for the last segment, are never expected.
