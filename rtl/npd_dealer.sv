// Syndrome dealer

module npd_dealer
  import npd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // flow control
  input  logic         tiles_live,
  input  logic         rounds_ready,
  input  logic         pass_start,
  output logic         round_freed,
  output logic         last_load,

  // buffer reads
  output logic         read_request,
  output logic         read_ram,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [127:0] ram0_rdata,
  input  logic [127:0] ram1_rdata,

  // tile lanes
  output logic [31:0]  dist_data [TILE_COLS],
  output logic [1:0]   dist_load [TILES]
);

  logic         dealing;
  logic         plane_busy;
  logic [2:0]   read_beat;
  logic [5:0]   read_slot;
  logic         deal_start;

  logic         fetch_valid;
  logic [2:0]   fetch_beat;
  logic         fetch_clk;

  logic         lane_valid;
  logic [2:0]   lane_beat;
  logic [127:0] lane_source;
  logic [127:0] site_used;
  logic [127:0] masked_beat;

  // Start a round only into an empty staging plane
  assign deal_start = ~dealing & ~plane_busy & rounds_ready & tiles_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dealing <= 1'b0;
    end else if (deal_start) begin
      dealing <= 1'b1;
    end else if (round_freed) begin
      dealing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_busy <= 1'b0;
    end else if (deal_start) begin
      plane_busy <= 1'b1;
    end else if (pass_start) begin
      plane_busy <= 1'b0;
    end
  end

  // Read the eight beats in order
  assign read_request = dealing;
  assign read_ram = read_beat[0];
  assign read_address = {read_slot, read_beat[2:1]};
  assign round_freed = read_grant & (read_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 3'd0;
    end else if (read_grant) begin
      read_beat <= read_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 6'd0;
    end else if (round_freed) begin
      read_slot <= read_slot + 6'd1;
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      fetch_valid <= read_grant;
      lane_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_beat <= read_beat;
    lane_beat <= fetch_beat;
  end

  npd_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    lane_source <= fetch_beat[0] ? ram1_rdata : ram0_rdata;
  end

  // Mask unused sites
  always_comb begin
    for (int position = 0; position < 128; position++) begin
      automatic int row = position / GRID_SIDE;
      automatic int column = position % GRID_SIDE;
      if (column < GRID_SIDE / 2) begin
        site_used[position] = (row % 2 == 0) ? (column != 0) : (column != GRID_SIDE / 2 - 1);
      end else if (row == 0) begin
        site_used[position] = lane_beat != 3'd0;
      end else if (row == 3) begin
        site_used[position] = lane_beat != 3'd7;
      end else begin
        site_used[position] = 1'b1;
      end
    end
  end

  assign masked_beat = lane_source & site_used;

  // Launch one lane per tile column
  for (genvar column = 0; column < TILE_COLS; column++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane;

    npd_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      for (int row = 0; row < 4; row++) begin
        lane[row*8 +: 8] <= masked_beat[row*GRID_SIDE + column*TILE_SIDE +: TILE_SIDE];
      end
    end

    assign dist_data[column] = lane;
  end

  // Strobe the loads of each tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_load
    logic [1:0] load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load <= 2'b00;
      end else begin
        load[0] <= lane_valid & (lane_beat == 3'(2 * (tile / TILE_COLS)));
        load[1] <= lane_valid & (lane_beat == 3'(2 * (tile / TILE_COLS) + 1));
      end
    end

    assign dist_load[tile] = load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_load <= 1'b0;
    end else begin
      last_load <= lane_valid & (lane_beat == 3'd7);
    end
  end

endmodule
