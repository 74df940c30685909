// Tile event store

module npd_event_store
  import npd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_en,
  input  logic                                    stage_write,
  input  logic [TILE_SITES-1:0]                   stage_events,
  input  logic [TILE_SIDE-1:0]                    halo_north,
  input  logic [TILE_SIDE-1:0]                    halo_south,
  input  logic [TILE_SIDE+1:0]                    halo_east,
  input  logic [TILE_SIDE+1:0]                    halo_west,
  input  logic                                    advance,
  output logic [TILE_SIDE-1:0][TILE_SIDE-1:0]     staging_sites,
  output logic [TILE_SIDE+1:0][TILE_SIDE+1:0]     plane_a,
  output logic [TILE_SIDE+1:0][TILE_SIDE+1:0]     plane_b,
  output logic [TILE_SIDE+1:0][TILE_SIDE+1:0]     plane_c,
  output logic [TILE_SITES-1:0]                   sites_a,
  output logic [TILE_SITES-1:0]                   sites_b
);

  localparam int LAST = TILE_SIDE + 1;

  // write the staging plane
  logic                                staging_clk;
  logic [TILE_SIDE-1:0][TILE_SIDE-1:0] staging_q;

  npd_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (stage_write || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!reset_n) begin
      staging_q <= '0;
    end else begin
      staging_q <= stage_events;
    end
  end

  assign staging_sites = staging_q;

  // add the halo to the staging plane
  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] staging_plane;

  always_comb begin
    staging_plane[0]    = {halo_east[0], halo_north, halo_west[0]};
    staging_plane[LAST] = {halo_east[LAST], halo_south, halo_west[LAST]};
    for (int r = 0; r < TILE_SIDE; r++) begin
      staging_plane[r+1] = {halo_east[r+1], staging_q[r], halo_west[r+1]};
    end
  end

  // move the rounds on at a pass start
  logic                                plane_clk;
  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_a_q;
  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_b_q;
  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_c_q;

  npd_clock_gate u_plane_gate (
    .clk        (clk),
    .enable     (advance || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    if (!reset_n) begin
      plane_a_q <= '0;
      plane_b_q <= '0;
      plane_c_q <= '0;
    end else begin
      plane_a_q <= plane_b_q;
      plane_b_q <= plane_c_q;
      plane_c_q <= staging_plane;
    end
  end

  assign plane_a = plane_a_q;
  assign plane_b = plane_b_q;
  assign plane_c = plane_c_q;

  // extract the interiors
  always_comb begin
    for (int r = 0; r < TILE_SIDE; r++) begin
      for (int c = 0; c < TILE_SIDE; c++) begin
        sites_a[r*TILE_SIDE+c] = plane_a_q[r+1][c+1];
        sites_b[r*TILE_SIDE+c] = plane_b_q[r+1][c+1];
      end
    end
  end

endmodule
