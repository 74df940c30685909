// Hachioji-NPD tile

module npd_tile
  import npd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [31:0]                 dist_data,
  input  logic [1:0]                  dist_load,
  input  logic                        dist_start,
  input  logic                        wgt_we,
  input  logic [7:0]                  wgt_addr,
  input  logic [31:0]                 wgt_data,
  input  logic                        rmap_sel,
  output logic [63:0]                 rmap_bits,
  output logic [7:0]                  north_event_out,
  output logic [7:0]                  north_state_out,
  input  logic [7:0]                  north_event_in,
  input  logic [7:0]                  north_claim_in,
  input  logic                        north_claim_parity_in,
  output logic [7:0]                  south_event_out,
  output logic [7:0]                  south_claim_out,
  output logic                        south_claim_parity_out,
  input  logic [7:0]                  south_event_in,
  input  logic [7:0]                  south_state_in,
  output logic [9:0]                  east_event_out,
  output logic [7:0]                  east_claim_out,
  output logic                        east_claim_parity_out,
  input  logic [9:0]                  east_event_in,
  input  logic [7:0]                  east_state_in,
  output logic [9:0]                  west_event_out,
  output logic [7:0]                  west_state_out,
  input  logic [9:0]                  west_event_in,
  input  logic [7:0]                  west_claim_in,
  input  logic                        west_claim_parity_in,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int DECISION_STAGE = 6;

  // Tie the scan outputs low. The flow stitches the chains after placement.
  assign scan_out = '0;

  // register reset and pass start
  logic reset_n;
  logic start_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= dist_start;
    end
  end

  // decode the weight bus
  logic [31:0]                         weight_data;
  logic [HIDDEN_UNITS-1:0][6:0]        hidden_word_we;
  logic [OUTPUTS-1:0][2:0]             output_word_we;
  logic                                enable;
  logic [3:0]                          shift;

  npd_tile_regs u_regs (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .wgt_we        (wgt_we),
    .wgt_addr      (wgt_addr),
    .wgt_data      (wgt_data),
    .weight_data   (weight_data),
    .hidden_word_we(hidden_word_we),
    .output_word_we(output_word_we),
    .enable        (enable),
    .shift         (shift)
  );

  // form events and exchange the halo
  logic                                stage_write;
  logic [TILE_SITES-1:0]               stage_events;
  logic [TILE_SIDE-1:0]                halo_north;
  logic [TILE_SIDE-1:0]                halo_south;
  logic [TILE_SIDE+1:0]                halo_east;
  logic [TILE_SIDE+1:0]                halo_west;
  logic [TILE_SIDE-1:0][TILE_SIDE-1:0] staging_sites;

  npd_tile_ingress u_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .dist_data      (dist_data),
    .dist_load      (dist_load),
    .north_event_in (north_event_in),
    .south_event_in (south_event_in),
    .east_event_in  (east_event_in),
    .west_event_in  (west_event_in),
    .staging_sites  (staging_sites),
    .stage_write    (stage_write),
    .stage_events   (stage_events),
    .halo_north     (halo_north),
    .halo_south     (halo_south),
    .halo_east      (halo_east),
    .halo_west      (halo_west),
    .north_event_out(north_event_out),
    .south_event_out(south_event_out),
    .east_event_out (east_event_out),
    .west_event_out (west_event_out)
  );

  // store the rounds
  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_a;
  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_b;
  logic [TILE_SIDE+1:0][TILE_SIDE+1:0] plane_c;
  logic [TILE_SITES-1:0]               sites_a;
  logic [TILE_SITES-1:0]               sites_b;

  npd_event_store u_events (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .stage_write  (stage_write),
    .stage_events (stage_events),
    .halo_north   (halo_north),
    .halo_south   (halo_south),
    .halo_east    (halo_east),
    .halo_west    (halo_west),
    .advance      (start_q),
    .staging_sites(staging_sites),
    .plane_a      (plane_a),
    .plane_b      (plane_b),
    .plane_c      (plane_c),
    .sites_a      (sites_a),
    .sites_b      (sites_b)
  );

  // select the window
  logic [TAPS-1:0]             taps;
  logic [DECISION_STAGE:0]     stage_valid;
  logic [3:0]                  decision_events;

  npd_window #(
    .DECISION_STAGE(DECISION_STAGE)
  ) u_window (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start          (start_q),
    .enable         (enable),
    .plane_a        (plane_a),
    .plane_b        (plane_b),
    .plane_c        (plane_c),
    .taps           (taps),
    .stage_valid    (stage_valid),
    .decision_events(decision_events)
  );

  // evaluate the hidden units
  logic [HIDDEN_UNITS-1:0][3:0] hidden;

  for (genvar h = 0; h < HIDDEN_UNITS; h++) begin : u_hidden
    npd_hidden_unit u_unit (
      .clk          (clk),
      .scan_en      (scan_en),
      .weight_data  (weight_data),
      .word_we      (hidden_word_we[h]),
      .taps         (taps),
      .taps_valid   (stage_valid[1]),
      .partial_valid(stage_valid[2]),
      .shift        (shift),
      .hidden       (hidden[h])
    );
  end

  // evaluate the outputs
  logic [OUTPUTS-1:0] positive;

  npd_output_layer u_output (
    .clk         (clk),
    .scan_en     (scan_en),
    .weight_data (weight_data),
    .word_we     (output_word_we),
    .hidden      (hidden),
    .hidden_valid(stage_valid[4]),
    .positive    (positive)
  );

  // decide and claim
  npd_claim u_claim (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .decision_valid        (stage_valid[DECISION_STAGE]),
    .decision_events       (decision_events),
    .positive              (positive),
    .advance               (start_q),
    .sites_a               (sites_a),
    .sites_b               (sites_b),
    .east_state_in         (east_state_in),
    .south_state_in        (south_state_in),
    .west_claim_in         (west_claim_in),
    .west_claim_parity_in  (west_claim_parity_in),
    .north_claim_in        (north_claim_in),
    .north_claim_parity_in (north_claim_parity_in),
    .rmap_sel              (rmap_sel),
    .east_claim_out        (east_claim_out),
    .east_claim_parity_out (east_claim_parity_out),
    .south_claim_out       (south_claim_out),
    .south_claim_parity_out(south_claim_parity_out),
    .west_state_out        (west_state_out),
    .north_state_out       (north_state_out),
    .rmap_bits             (rmap_bits)
  );

endmodule
