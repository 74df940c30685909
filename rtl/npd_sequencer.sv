// Pass sequencer

module npd_sequencer
  import npd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tiles_live,
  input  logic             last_load,
  input  logic             capture,
  output logic             pass_start,
  output logic             bitmap_ready,
  output logic [TILES-1:0] dist_start,
  output logic [TILES-1:0] rmap_sel
);

  localparam logic [6:0] AGE_READY = 7'(RMAP_READY_CYCLES);
  localparam logic [6:0] AGE_SPACED = 7'(PASS_CYCLES - 1);
  localparam logic [2:0] SETTLE_START = 3'(HALO_SETTLE_CYCLES - 2);

  logic [6:0] pass_age [2];
  logic       staged;
  logic [2:0] settle_count;
  logic       next_parity;
  logic       primed;
  logic [1:0] rounds_in_flight;
  logic       capture_parity;
  logic       counted_start;

  // Start when the next round has settled, the last pass is 64 cycles old
  // and the bitmaps of round t-2 are taken
  assign pass_start = staged
                    & (settle_count == 3'd0)
                    & tiles_live
                    & (pass_age[~next_parity] >= AGE_SPACED)
                    & (rounds_in_flight < 2'd2);

  assign bitmap_ready = (rounds_in_flight != 2'd0) & (pass_age[capture_parity] == AGE_READY);

  // Track the staging plane
  // The count starts two short of HALO_SETTLE_CYCLES because last_load
  // is seen one cycle after the tiles and dist_start leaves one cycle
  // after the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (last_load) begin
      staged <= 1'b1;
    end else if (pass_start) begin
      staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (last_load) begin
      settle_count <= SETTLE_START;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // Age each pass by round parity
  // Counters start saturated, so the priming pass after reset waits for
  // nothing but its round.
  for (genvar parity = 0; parity < 2; parity++) begin : g_age
    logic [6:0] age;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age <= AGE_READY;
      end else if (pass_start & (next_parity == parity[0])) begin
        age <= 7'd0;
      end else if (age != AGE_READY) begin
        age <= age + 7'd1;
      end
    end

    assign pass_age[parity] = age;
  end

  // Count rounds started and not yet captured
  // The priming pass of round -1 is never captured, so it is not counted.
  assign counted_start = pass_start & primed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_parity <= 1'b1;
      primed <= 1'b0;
    end else if (pass_start) begin
      next_parity <= ~next_parity;
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds_in_flight <= 2'd0;
    end else if (counted_start & ~capture) begin
      rounds_in_flight <= rounds_in_flight + 2'd1;
    end else if (capture & ~counted_start) begin
      rounds_in_flight <= rounds_in_flight - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_parity <= 1'b0;
    end else if (capture) begin
      capture_parity <= ~capture_parity;
    end
  end

  // Launch to every tile
  // Each tile gets its own pair of flops under its column, because one
  // shared flop cannot drive the over-array wires of all sixteen tiles.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_launch
    logic start;
    logic select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start <= 1'b0;
        select <= 1'b0;
      end else begin
        start <= pass_start;
        select <= select ^ capture;
      end
    end

    assign dist_start[tile] = start;
    assign rmap_sel[tile] = select;
  end

endmodule
