// Tile ingress and halo exchange

module npd_tile_ingress
  import npd_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic [31:0]                       dist_data,
  input  logic [1:0]                        dist_load,
  input  logic [TILE_SIDE-1:0]              north_event_in,
  input  logic [TILE_SIDE-1:0]              south_event_in,
  input  logic [TILE_SIDE+1:0]              east_event_in,
  input  logic [TILE_SIDE+1:0]              west_event_in,
  input  logic [TILE_SIDE-1:0][TILE_SIDE-1:0] staging_sites,
  output logic                              stage_write,
  output logic [TILE_SITES-1:0]             stage_events,
  output logic [TILE_SIDE-1:0]              halo_north,
  output logic [TILE_SIDE-1:0]              halo_south,
  output logic [TILE_SIDE+1:0]              halo_east,
  output logic [TILE_SIDE+1:0]              halo_west,
  output logic [TILE_SIDE-1:0]              north_event_out,
  output logic [TILE_SIDE-1:0]              south_event_out,
  output logic [TILE_SIDE+1:0]              east_event_out,
  output logic [TILE_SIDE+1:0]              west_event_out
);

  localparam int LAST = TILE_SIDE - 1;

  logic [31:0] data_q;
  logic [1:0]  load_q;

  // register the lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_q <= 2'b00;
    end else begin
      load_q <= dist_load;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= dist_data;
  end

  // hold half 0 until half 1 arrives
  logic        half_clk;
  logic [31:0] half_q;

  npd_clock_gate u_half_gate (
    .clk        (clk),
    .enable     (load_q[0]),
    .test_enable(scan_en),
    .gated_clk  (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_q <= data_q;
  end

  // form events against the last raw syndrome
  logic                         round_clk;
  logic [TILE_SITES-1:0]        raw_q;
  logic [TILE_SITES-1:0]        raw_round;
  logic [TILE_SIDE-1:0][TILE_SIDE-1:0] events;

  assign raw_round    = {data_q, half_q};
  assign events       = raw_round ^ raw_q;
  assign stage_events = events;
  assign stage_write  = load_q[1];

  npd_clock_gate u_round_gate (
    .clk        (clk),
    .enable     (load_q[1] || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  // The north and south outputs load with the staging plane rather than
  // from it. That saves a cycle of the halo settle time.
  logic [TILE_SIDE-1:0] north_out_q;
  logic [TILE_SIDE-1:0] south_out_q;

  always_ff @(posedge round_clk) begin
    if (!reset_n) begin
      raw_q       <= '0;
      north_out_q <= '0;
      south_out_q <= '0;
    end else begin
      raw_q       <= raw_round;
      north_out_q <= events[0];
      south_out_q <= events[LAST];
    end
  end

  assign north_event_out = north_out_q;
  assign south_event_out = south_out_q;

  // Register the neighbor events. These flops are also the halo of the
  // staging plane, because a neighbor changes its outputs only after the
  // next pass start has copied the staging plane.
  logic [TILE_SIDE-1:0] north_in_q;
  logic [TILE_SIDE-1:0] south_in_q;
  logic [TILE_SIDE+1:0] east_in_q;
  logic [TILE_SIDE+1:0] west_in_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_in_q <= '0;
      south_in_q <= '0;
      east_in_q  <= '0;
      west_in_q  <= '0;
    end else begin
      north_in_q <= north_event_in;
      south_in_q <= south_event_in;
      east_in_q  <= east_event_in;
      west_in_q  <= west_event_in;
    end
  end

  assign halo_north = north_in_q;
  assign halo_south = south_in_q;
  assign halo_east  = east_in_q;
  assign halo_west  = west_in_q;

  // send the edge columns with their corners
  logic [TILE_SIDE+1:0] east_out_q;
  logic [TILE_SIDE+1:0] west_out_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_out_q <= '0;
      west_out_q <= '0;
    end else begin
      east_out_q[0]           <= north_in_q[LAST];
      west_out_q[0]           <= north_in_q[0];
      east_out_q[TILE_SIDE+1] <= south_in_q[LAST];
      west_out_q[TILE_SIDE+1] <= south_in_q[0];
      for (int r = 0; r < TILE_SIDE; r++) begin
        east_out_q[r+1] <= staging_sites[r][LAST];
        west_out_q[r+1] <= staging_sites[r][0];
      end
    end
  end

  assign east_event_out = east_out_q;
  assign west_event_out = west_out_q;

endmodule
