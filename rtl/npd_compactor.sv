// Residual compactor

module npd_compactor
  import npd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // tile bitmaps
  input  logic [TILE_SITES-1:0] rmap_bits [TILES],
  input  logic                  bitmap_ready,
  output logic                  capture,

  // residual beats
  output logic                  beat_valid,
  output logic [63:0]           beat_data,
  input  logic                  beat_ready
);

  typedef enum logic [1:0] {
    CAPTURE_EMPTY,
    CAPTURE_LOADED,
    CAPTURE_ACTIVE
  } capture_state_t;

  capture_state_t        capture_state;
  logic [TILE_SITES-1:0] captured_bits [TILES];
  logic [TILES-1:0]      tile_pending;
  logic [TILES-1:0]      pending_below;
  logic [TILES-1:0]      first_tile;
  logic [3:0]            first_tile_index;
  logic [TILE_SITES-1:0] first_tile_bits;
  logic [4:0]            round_tag;

  logic                  token_valid;
  logic                  token_marker;
  logic [3:0]            token_tile;
  logic [4:0]            token_tag;
  logic [TILE_SITES-1:0] token_bits;
  logic                  token_free;
  logic                  token_take;
  logic                  token_load;
  logic                  token_clk;

  logic                  work_valid;
  logic                  work_marker;
  logic [3:0]            work_tile;
  logic [4:0]            work_tag;
  logic [TILE_SITES-1:0] work_bits;
  logic [TILE_SITES-1:0] work_below;
  logic [TILE_SITES-1:0] work_lowest;
  logic [TILE_SITES-1:0] work_remaining;
  logic [5:0]            site;
  logic                  work_fire;
  logic                  work_done;
  logic                  work_take;
  logic                  work_load;
  logic                  work_clk;

  logic                  record_valid;
  logic                  record_marker;
  logic [15:0]           record;
  logic                  record_ready;
  logic                  record_take;
  logic                  record_clk;

  logic [1:0]            slot_count;
  logic [2:0][15:0]      slots;
  logic                  beat_end;
  logic                  slot_clk;

  // Capture all sixteen bitmaps at once
  assign capture = bitmap_ready & (capture_state == CAPTURE_EMPTY);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_capture
    logic                  capture_clk;
    logic [TILE_SITES-1:0] bits;

    npd_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      bits <= rmap_bits[tile];
    end

    assign captured_bits[tile] = bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_EMPTY;
    end else begin
      case (capture_state)
        CAPTURE_EMPTY: begin
          if (capture) begin
            capture_state <= CAPTURE_LOADED;
          end
        end
        CAPTURE_LOADED: begin
          capture_state <= CAPTURE_ACTIVE;
        end
        default: begin
          if (token_take & ~|tile_pending) begin
            capture_state <= CAPTURE_EMPTY;
          end
        end
      endcase
    end
  end

  // Mark the tiles that hold events
  always_ff @(posedge clk) begin
    if (capture_state == CAPTURE_LOADED) begin
      for (int tile = 0; tile < TILES; tile++) begin
        tile_pending[tile] <= |captured_bits[tile];
      end
    end else if (token_take) begin
      tile_pending <= tile_pending & ~first_tile;
    end
  end

  // Pick the lowest tile with events left
  always_comb begin
    pending_below = {tile_pending[TILES-2:0], 1'b0};
    for (int step = 1; step < TILES; step = step * 2) begin
      pending_below = pending_below | (pending_below << step);
    end
  end

  assign first_tile = tile_pending & ~pending_below;

  always_comb begin
    first_tile_index = 4'd0;
    first_tile_bits = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      first_tile_index = first_tile_index | ({4{first_tile[tile]}} & 4'(tile));
      first_tile_bits = first_tile_bits | ({TILE_SITES{first_tile[tile]}} & captured_bits[tile]);
    end
  end

  // Queue one tile, or the end marker once no tile is left
  // With the token register empty, the tile goes straight to the working
  // register, which saves a cycle at the start of every round.
  assign token_free = ~token_valid | work_take;
  assign token_take = token_free & (capture_state == CAPTURE_ACTIVE);
  assign token_load = token_take & (token_valid | ~work_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (token_free) begin
      token_valid <= token_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_tag <= 5'd0;
    end else if (token_take & ~|tile_pending) begin
      round_tag <= round_tag + 5'd1;
    end
  end

  npd_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_load),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_marker <= ~|tile_pending;
    token_tile <= first_tile_index;
    token_tag <= round_tag;
    token_bits <= first_tile_bits;
  end

  // Take the lowest set bit of the working bitmap
  always_comb begin
    work_below = {work_bits[TILE_SITES-2:0], 1'b0};
    for (int step = 1; step < TILE_SITES; step = step * 2) begin
      work_below = work_below | (work_below << step);
    end
  end

  assign work_lowest = work_bits & ~work_below;
  assign work_remaining = work_bits & work_below;

  always_comb begin
    site = 6'd0;
    for (int bit_index = 0; bit_index < TILE_SITES; bit_index++) begin
      site = site | ({6{work_lowest[bit_index]}} & 6'(bit_index));
    end
  end

  assign work_fire = work_valid & record_ready;
  assign work_done = work_marker | ~|work_remaining;
  assign work_take = ~work_valid | (work_fire & work_done);

  assign work_load = work_take & (token_valid | token_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end else if (work_take) begin
      work_valid <= work_load;
    end
  end

  npd_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load | work_fire),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (work_take & token_valid) begin
      work_marker <= token_marker;
      work_tile <= token_tile;
      work_tag <= token_tag;
      work_bits <= token_bits;
    end else if (work_take) begin
      work_marker <= ~|tile_pending;
      work_tile <= first_tile_index;
      work_tag <= round_tag;
      work_bits <= first_tile_bits;
    end else begin
      work_bits <= work_remaining;
    end
  end

  // Form the record
  // Site index (8tr + r)*32 + 8tc + c is the bit string {tr, r, tc, c}.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (record_ready) begin
      record_valid <= work_valid;
    end
  end

  npd_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (work_fire),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_marker <= work_marker;
    if (work_marker) begin
      record <= {work_tag, 11'd0};
    end else begin
      record <= {work_tag, work_tile[1], work_tile[3:2], site[5:3], work_tile[1:0], site[2:0]};
    end
  end

  // Pack four records per beat
  assign beat_end = record_marker | (slot_count == 2'd3);
  assign beat_valid = record_valid & beat_end;
  assign record_take = record_valid & (~beat_end | beat_ready);
  assign record_ready = ~record_valid | record_take;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) < slot_count) begin
        beat_data[slot*16 +: 16] = slots[slot];
      end else if (2'(slot) == slot_count) begin
        beat_data[slot*16 +: 16] = record;
      end else begin
        beat_data[slot*16 +: 16] = 16'hFFFF;
      end
    end
    beat_data[63:48] = (slot_count == 2'd3) ? record : 16'hFFFF;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
    end else if (record_take) begin
      slot_count <= beat_end ? 2'd0 : slot_count + 2'd1;
    end
  end

  npd_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (record_take & ~beat_end),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) == slot_count) begin
        slots[slot] <= record;
      end
    end
  end

endmodule
