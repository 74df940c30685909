// Tile window select

module npd_window
  import npd_pkg::*;
#(
  parameter int DECISION_STAGE = 6
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic                                enable,
  input  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_a,
  input  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_b,
  input  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_c,
  output logic [TAPS-1:0]                     taps,
  output logic [DECISION_STAGE:0]             stage_valid,
  output logic [3:0]                          decision_events
);

  localparam int TAP_SELF  = 13;
  localparam int TAP_EAST  = 14;
  localparam int TAP_SOUTH = 16;
  localparam int TAP_TIME  = 22;

  // count the sites
  logic [5:0] site_q;
  logic       active_q;
  logic       enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      site_q   <= 6'd0;
      active_q <= 1'b0;
      enable_q <= 1'b0;
    end else if (start) begin
      site_q   <= 6'd0;
      active_q <= 1'b1;
      enable_q <= enable;
    end else if (active_q) begin
      site_q   <= site_q + 6'd1;
      active_q <= site_q != 6'd63;
    end
  end

  // select rows r to r+2 of each plane
  logic [2:0] site_row;
  logic [2:0] site_col;
  logic [2:0][TILE_SIDE+1:0][TILE_SIDE+1:0] planes;
  logic [2:0][2:0][TILE_SIDE+1:0]           window_rows;
  logic [TILE_SIDE-1:0]                     row_options;

  assign site_row = site_q[5:3];
  assign site_col = site_q[2:0];
  assign planes   = {plane_c, plane_b, plane_a};

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int dr = 0; dr < 3; dr++) begin
        for (int col = 0; col < TILE_SIDE + 2; col++) begin
          for (int r = 0; r < TILE_SIDE; r++) begin
            row_options[r] = planes[p][r+dr][col];
          end
          window_rows[p][dr][col] = row_options[site_row];
        end
      end
    end
  end

  // select columns c to c+2 of each row
  logic [TAPS-1:0]      window_taps;
  logic [TILE_SIDE-1:0] col_options;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int dr = 0; dr < 3; dr++) begin
        for (int dc = 0; dc < 3; dc++) begin
          for (int c = 0; c < TILE_SIDE; c++) begin
            col_options[c] = window_rows[p][dr][c+dc];
          end
          window_taps[p*9+dr*3+dc] = col_options[site_col];
        end
      end
    end
  end

  // register the taps
  logic            taps_clk;
  logic [TAPS-1:0] taps_q;
  logic            candidate_q;

  npd_clock_gate u_taps_gate (
    .clk        (clk),
    .enable     (active_q),
    .test_enable(scan_en),
    .gated_clk  (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps_q      <= window_taps;
    candidate_q <= window_taps[TAP_SELF] & enable_q;
  end

  assign taps = taps_q;

  // track the valid stages
  logic [DECISION_STAGE:1] valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DECISION_STAGE-1:1], active_q};
    end
  end

  assign stage_valid = {valid_q, active_q};

  // Carry the site's own events down to the decision stage. The site only
  // counts as a candidate when the pass was started with removal enabled.
  logic [DECISION_STAGE:2][3:0] events_q;

  always_ff @(posedge clk) begin
    events_q[2] <= {taps_q[TAP_TIME], taps_q[TAP_SOUTH], taps_q[TAP_EAST], candidate_q};
    for (int s = 3; s <= DECISION_STAGE; s++) begin
      events_q[s] <= events_q[s-1];
    end
  end

  assign decision_events = events_q[DECISION_STAGE];

endmodule
