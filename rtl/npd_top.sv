// Predecoder top

module npd_top
  import npd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  syn_valid,
  input  logic                  syn_first,
  input  logic [127:0]          syn_data,
  output logic                  syn_ready,
  output logic                  res_valid,
  output logic [63:0]           res_data,
  input  logic                  res_ready,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  logic                  core_rst_n;
  logic                  cfg_core_rst_n;
  logic                  tile_rst_n [TILE_COLS];
  logic                  tiles_live;

  logic                  read_request;
  logic                  read_ram;
  logic [7:0]            read_address;
  logic                  read_grant;
  logic [1:0]            synbuf_ce;
  logic [1:0]            synbuf_we;
  logic [7:0]            synbuf_addr [2];
  logic [127:0]          synbuf_wdata;
  logic [127:0]          synbuf_rdata [2];
  logic                  round_done;
  logic                  round_freed;
  logic                  framing_error;
  logic                  rounds_ready;
  logic [6:0]            rounds_waiting;

  logic                  pass_start;
  logic                  last_load;
  logic                  bitmap_ready;
  logic                  capture;
  logic [31:0]           dist_data [TILE_COLS];
  logic [1:0]            dist_load [TILES];
  logic [TILES-1:0]      dist_start;
  logic [TILES-1:0]      rmap_sel;
  logic [TILE_SITES-1:0] rmap_bits [TILES];

  logic                  beat_valid;
  logic [63:0]           beat_data;
  logic                  beat_ready;
  logic [3:0]            resq_ce;
  logic [3:0]            resq_we;
  logic [7:0]            resq_addr [4];
  logic [63:0]           resq_wdata;
  logic [63:0]           resq_rdata [4];
  logic                  marker_sent;

  logic                  wgt_we [TILE_COLS];
  logic [7:0]            wgt_addr [TILE_COLS];
  logic [31:0]           wgt_data [TILE_COLS];

  logic [7:0]            north_event_out [TILE_ROWS][TILE_COLS];
  logic [7:0]            north_state_out [TILE_ROWS][TILE_COLS];
  logic [7:0]            north_event_in [TILE_ROWS][TILE_COLS];
  logic [7:0]            north_claim_in [TILE_ROWS][TILE_COLS];
  logic                  north_claim_parity_in [TILE_ROWS][TILE_COLS];
  logic [7:0]            south_event_out [TILE_ROWS][TILE_COLS];
  logic [7:0]            south_claim_out [TILE_ROWS][TILE_COLS];
  logic                  south_claim_parity_out [TILE_ROWS][TILE_COLS];
  logic [7:0]            south_event_in [TILE_ROWS][TILE_COLS];
  logic [7:0]            south_state_in [TILE_ROWS][TILE_COLS];
  logic [9:0]            east_event_out [TILE_ROWS][TILE_COLS];
  logic [7:0]            east_claim_out [TILE_ROWS][TILE_COLS];
  logic                  east_claim_parity_out [TILE_ROWS][TILE_COLS];
  logic [9:0]            east_event_in [TILE_ROWS][TILE_COLS];
  logic [7:0]            east_state_in [TILE_ROWS][TILE_COLS];
  logic [9:0]            west_event_out [TILE_ROWS][TILE_COLS];
  logic [7:0]            west_state_out [TILE_ROWS][TILE_COLS];
  logic [9:0]            west_event_in [TILE_ROWS][TILE_COLS];
  logic [7:0]            west_claim_in [TILE_ROWS][TILE_COLS];
  logic                  west_claim_parity_in [TILE_ROWS][TILE_COLS];

  // Synchronize the resets
  npd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  npd_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_core_rst_n)
  );

  // Copy the core reset under each tile column
  for (genvar column = 0; column < TILE_COLS; column++) begin : g_tile_reset
    logic reset_copy;

    always_ff @(posedge clk) begin
      reset_copy <= core_rst_n;
    end

    assign tile_rst_n[column] = reset_copy;
  end

  // Hold back the tile strobes until the tiles leave reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tiles_live <= 1'b0;
    end else begin
      tiles_live <= tile_rst_n[0];
    end
  end

  // Syndrome buffer
  npd_syn_ingress u_syn_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .syn_valid      (syn_valid),
    .syn_first      (syn_first),
    .syn_data       (syn_data),
    .syn_ready      (syn_ready),
    .read_request   (read_request),
    .read_ram       (read_ram),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .ram_ce         (synbuf_ce),
    .ram_we         (synbuf_we),
    .ram_addr       (synbuf_addr),
    .ram_wdata      (synbuf_wdata),
    .round_freed    (round_freed),
    .round_done     (round_done),
    .framing_error  (framing_error),
    .rounds_ready   (rounds_ready),
    .rounds_waiting (rounds_waiting)
  );

  npd_sram_256x128 u_synbuf_ram0 (
    .clk   (clk),
    .ce    (synbuf_ce[0]),
    .we    (synbuf_we[0]),
    .addr  (synbuf_addr[0]),
    .wdata (synbuf_wdata),
    .rdata (synbuf_rdata[0])
  );

  npd_sram_256x128 u_synbuf_ram1 (
    .clk   (clk),
    .ce    (synbuf_ce[1]),
    .we    (synbuf_we[1]),
    .addr  (synbuf_addr[1]),
    .wdata (synbuf_wdata),
    .rdata (synbuf_rdata[1])
  );

  // Dealer and sequencer
  npd_dealer u_dealer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tiles_live   (tiles_live),
    .rounds_ready (rounds_ready),
    .pass_start   (pass_start),
    .round_freed  (round_freed),
    .last_load    (last_load),
    .read_request (read_request),
    .read_ram     (read_ram),
    .read_address (read_address),
    .read_grant   (read_grant),
    .ram0_rdata   (synbuf_rdata[0]),
    .ram1_rdata   (synbuf_rdata[1]),
    .dist_data    (dist_data),
    .dist_load    (dist_load)
  );

  npd_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tiles_live   (tiles_live),
    .last_load    (last_load),
    .capture      (capture),
    .pass_start   (pass_start),
    .bitmap_ready (bitmap_ready),
    .dist_start   (dist_start),
    .rmap_sel     (rmap_sel)
  );

  // Compactor and residual queue
  npd_compactor u_compactor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rmap_bits    (rmap_bits),
    .bitmap_ready (bitmap_ready),
    .capture      (capture),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready)
  );

  npd_res_queue u_res_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_ready  (beat_ready),
    .ram_ce      (resq_ce),
    .ram_we      (resq_we),
    .ram_addr    (resq_addr),
    .ram_wdata   (resq_wdata),
    .ram_rdata   (resq_rdata),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .marker_sent (marker_sent)
  );

  npd_sram_256x64 u_resq_ram0 (
    .clk   (clk),
    .ce    (resq_ce[0]),
    .we    (resq_we[0]),
    .addr  (resq_addr[0]),
    .wdata (resq_wdata),
    .rdata (resq_rdata[0])
  );

  npd_sram_256x64 u_resq_ram1 (
    .clk   (clk),
    .ce    (resq_ce[1]),
    .we    (resq_we[1]),
    .addr  (resq_addr[1]),
    .wdata (resq_wdata),
    .rdata (resq_rdata[1])
  );

  npd_sram_256x64 u_resq_ram2 (
    .clk   (clk),
    .ce    (resq_ce[2]),
    .we    (resq_we[2]),
    .addr  (resq_addr[2]),
    .wdata (resq_wdata),
    .rdata (resq_rdata[2])
  );

  npd_sram_256x64 u_resq_ram3 (
    .clk   (clk),
    .ce    (resq_ce[3]),
    .we    (resq_we[3]),
    .addr  (resq_addr[3]),
    .wdata (resq_wdata),
    .rdata (resq_rdata[3])
  );

  // Register port
  npd_reg_port u_reg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .round_done     (round_done),
    .framing_error  (framing_error),
    .rounds_waiting (rounds_waiting),
    .marker_sent    (marker_sent),
    .wgt_we         (wgt_we),
    .wgt_addr       (wgt_addr),
    .wgt_data       (wgt_data)
  );

  // Connect neighbor tiles
  // The array edges and the boundary between tile columns 1 and 2 read 0,
  // so the X and Z halves never exchange halo or claims.
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar column = 0; column < TILE_COLS; column++) begin : g_column
      if (row == 0) begin : g_north_edge
        assign north_event_in[row][column] = '0;
        assign north_claim_in[row][column] = '0;
        assign north_claim_parity_in[row][column] = 1'b0;
      end else begin : g_north
        assign north_event_in[row][column] = south_event_out[row-1][column];
        assign north_claim_in[row][column] = south_claim_out[row-1][column];
        assign north_claim_parity_in[row][column] = south_claim_parity_out[row-1][column];
      end

      if (row == TILE_ROWS - 1) begin : g_south_edge
        assign south_event_in[row][column] = '0;
        assign south_state_in[row][column] = '0;
      end else begin : g_south
        assign south_event_in[row][column] = north_event_out[row+1][column];
        assign south_state_in[row][column] = north_state_out[row+1][column];
      end

      if (column % (TILE_COLS / 2) == 0) begin : g_west_edge
        assign west_event_in[row][column] = '0;
        assign west_claim_in[row][column] = '0;
        assign west_claim_parity_in[row][column] = 1'b0;
      end else begin : g_west
        assign west_event_in[row][column] = east_event_out[row][column-1];
        assign west_claim_in[row][column] = east_claim_out[row][column-1];
        assign west_claim_parity_in[row][column] = east_claim_parity_out[row][column-1];
      end

      if (column % (TILE_COLS / 2) == TILE_COLS / 2 - 1) begin : g_east_edge
        assign east_event_in[row][column] = '0;
        assign east_state_in[row][column] = '0;
      end else begin : g_east
        assign east_event_in[row][column] = west_event_out[row][column+1];
        assign east_state_in[row][column] = west_state_out[row][column+1];
      end
    end
  end

  // Tile array, tile (tr, tc) on scan chains 5(4tr + tc) to 5(4tr + tc) + 4

  npd_tile u_tile_0_0 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[0]),
    .dist_data              (dist_data[0]),
    .dist_load              (dist_load[0]),
    .dist_start             (dist_start[0]),
    .wgt_we                 (wgt_we[0]),
    .wgt_addr               (wgt_addr[0]),
    .wgt_data               (wgt_data[0]),
    .rmap_sel               (rmap_sel[0]),
    .rmap_bits              (rmap_bits[0]),
    .north_event_out        (north_event_out[0][0]),
    .north_state_out        (north_state_out[0][0]),
    .north_event_in         (north_event_in[0][0]),
    .north_claim_in         (north_claim_in[0][0]),
    .north_claim_parity_in  (north_claim_parity_in[0][0]),
    .south_event_out        (south_event_out[0][0]),
    .south_claim_out        (south_claim_out[0][0]),
    .south_claim_parity_out (south_claim_parity_out[0][0]),
    .south_event_in         (south_event_in[0][0]),
    .south_state_in         (south_state_in[0][0]),
    .east_event_out         (east_event_out[0][0]),
    .east_claim_out         (east_claim_out[0][0]),
    .east_claim_parity_out  (east_claim_parity_out[0][0]),
    .east_event_in          (east_event_in[0][0]),
    .east_state_in          (east_state_in[0][0]),
    .west_event_out         (west_event_out[0][0]),
    .west_state_out         (west_state_out[0][0]),
    .west_event_in          (west_event_in[0][0]),
    .west_claim_in          (west_claim_in[0][0]),
    .west_claim_parity_in   (west_claim_parity_in[0][0]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_0_1 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[1]),
    .dist_data              (dist_data[1]),
    .dist_load              (dist_load[1]),
    .dist_start             (dist_start[1]),
    .wgt_we                 (wgt_we[1]),
    .wgt_addr               (wgt_addr[1]),
    .wgt_data               (wgt_data[1]),
    .rmap_sel               (rmap_sel[1]),
    .rmap_bits              (rmap_bits[1]),
    .north_event_out        (north_event_out[0][1]),
    .north_state_out        (north_state_out[0][1]),
    .north_event_in         (north_event_in[0][1]),
    .north_claim_in         (north_claim_in[0][1]),
    .north_claim_parity_in  (north_claim_parity_in[0][1]),
    .south_event_out        (south_event_out[0][1]),
    .south_claim_out        (south_claim_out[0][1]),
    .south_claim_parity_out (south_claim_parity_out[0][1]),
    .south_event_in         (south_event_in[0][1]),
    .south_state_in         (south_state_in[0][1]),
    .east_event_out         (east_event_out[0][1]),
    .east_claim_out         (east_claim_out[0][1]),
    .east_claim_parity_out  (east_claim_parity_out[0][1]),
    .east_event_in          (east_event_in[0][1]),
    .east_state_in          (east_state_in[0][1]),
    .west_event_out         (west_event_out[0][1]),
    .west_state_out         (west_state_out[0][1]),
    .west_event_in          (west_event_in[0][1]),
    .west_claim_in          (west_claim_in[0][1]),
    .west_claim_parity_in   (west_claim_parity_in[0][1]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_0_2 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[2]),
    .dist_data              (dist_data[2]),
    .dist_load              (dist_load[2]),
    .dist_start             (dist_start[2]),
    .wgt_we                 (wgt_we[2]),
    .wgt_addr               (wgt_addr[2]),
    .wgt_data               (wgt_data[2]),
    .rmap_sel               (rmap_sel[2]),
    .rmap_bits              (rmap_bits[2]),
    .north_event_out        (north_event_out[0][2]),
    .north_state_out        (north_state_out[0][2]),
    .north_event_in         (north_event_in[0][2]),
    .north_claim_in         (north_claim_in[0][2]),
    .north_claim_parity_in  (north_claim_parity_in[0][2]),
    .south_event_out        (south_event_out[0][2]),
    .south_claim_out        (south_claim_out[0][2]),
    .south_claim_parity_out (south_claim_parity_out[0][2]),
    .south_event_in         (south_event_in[0][2]),
    .south_state_in         (south_state_in[0][2]),
    .east_event_out         (east_event_out[0][2]),
    .east_claim_out         (east_claim_out[0][2]),
    .east_claim_parity_out  (east_claim_parity_out[0][2]),
    .east_event_in          (east_event_in[0][2]),
    .east_state_in          (east_state_in[0][2]),
    .west_event_out         (west_event_out[0][2]),
    .west_state_out         (west_state_out[0][2]),
    .west_event_in          (west_event_in[0][2]),
    .west_claim_in          (west_claim_in[0][2]),
    .west_claim_parity_in   (west_claim_parity_in[0][2]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_0_3 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[3]),
    .dist_data              (dist_data[3]),
    .dist_load              (dist_load[3]),
    .dist_start             (dist_start[3]),
    .wgt_we                 (wgt_we[3]),
    .wgt_addr               (wgt_addr[3]),
    .wgt_data               (wgt_data[3]),
    .rmap_sel               (rmap_sel[3]),
    .rmap_bits              (rmap_bits[3]),
    .north_event_out        (north_event_out[0][3]),
    .north_state_out        (north_state_out[0][3]),
    .north_event_in         (north_event_in[0][3]),
    .north_claim_in         (north_claim_in[0][3]),
    .north_claim_parity_in  (north_claim_parity_in[0][3]),
    .south_event_out        (south_event_out[0][3]),
    .south_claim_out        (south_claim_out[0][3]),
    .south_claim_parity_out (south_claim_parity_out[0][3]),
    .south_event_in         (south_event_in[0][3]),
    .south_state_in         (south_state_in[0][3]),
    .east_event_out         (east_event_out[0][3]),
    .east_claim_out         (east_claim_out[0][3]),
    .east_claim_parity_out  (east_claim_parity_out[0][3]),
    .east_event_in          (east_event_in[0][3]),
    .east_state_in          (east_state_in[0][3]),
    .west_event_out         (west_event_out[0][3]),
    .west_state_out         (west_state_out[0][3]),
    .west_event_in          (west_event_in[0][3]),
    .west_claim_in          (west_claim_in[0][3]),
    .west_claim_parity_in   (west_claim_parity_in[0][3]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_1_0 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[0]),
    .dist_data              (dist_data[0]),
    .dist_load              (dist_load[4]),
    .dist_start             (dist_start[4]),
    .wgt_we                 (wgt_we[0]),
    .wgt_addr               (wgt_addr[0]),
    .wgt_data               (wgt_data[0]),
    .rmap_sel               (rmap_sel[4]),
    .rmap_bits              (rmap_bits[4]),
    .north_event_out        (north_event_out[1][0]),
    .north_state_out        (north_state_out[1][0]),
    .north_event_in         (north_event_in[1][0]),
    .north_claim_in         (north_claim_in[1][0]),
    .north_claim_parity_in  (north_claim_parity_in[1][0]),
    .south_event_out        (south_event_out[1][0]),
    .south_claim_out        (south_claim_out[1][0]),
    .south_claim_parity_out (south_claim_parity_out[1][0]),
    .south_event_in         (south_event_in[1][0]),
    .south_state_in         (south_state_in[1][0]),
    .east_event_out         (east_event_out[1][0]),
    .east_claim_out         (east_claim_out[1][0]),
    .east_claim_parity_out  (east_claim_parity_out[1][0]),
    .east_event_in          (east_event_in[1][0]),
    .east_state_in          (east_state_in[1][0]),
    .west_event_out         (west_event_out[1][0]),
    .west_state_out         (west_state_out[1][0]),
    .west_event_in          (west_event_in[1][0]),
    .west_claim_in          (west_claim_in[1][0]),
    .west_claim_parity_in   (west_claim_parity_in[1][0]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_1_1 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[1]),
    .dist_data              (dist_data[1]),
    .dist_load              (dist_load[5]),
    .dist_start             (dist_start[5]),
    .wgt_we                 (wgt_we[1]),
    .wgt_addr               (wgt_addr[1]),
    .wgt_data               (wgt_data[1]),
    .rmap_sel               (rmap_sel[5]),
    .rmap_bits              (rmap_bits[5]),
    .north_event_out        (north_event_out[1][1]),
    .north_state_out        (north_state_out[1][1]),
    .north_event_in         (north_event_in[1][1]),
    .north_claim_in         (north_claim_in[1][1]),
    .north_claim_parity_in  (north_claim_parity_in[1][1]),
    .south_event_out        (south_event_out[1][1]),
    .south_claim_out        (south_claim_out[1][1]),
    .south_claim_parity_out (south_claim_parity_out[1][1]),
    .south_event_in         (south_event_in[1][1]),
    .south_state_in         (south_state_in[1][1]),
    .east_event_out         (east_event_out[1][1]),
    .east_claim_out         (east_claim_out[1][1]),
    .east_claim_parity_out  (east_claim_parity_out[1][1]),
    .east_event_in          (east_event_in[1][1]),
    .east_state_in          (east_state_in[1][1]),
    .west_event_out         (west_event_out[1][1]),
    .west_state_out         (west_state_out[1][1]),
    .west_event_in          (west_event_in[1][1]),
    .west_claim_in          (west_claim_in[1][1]),
    .west_claim_parity_in   (west_claim_parity_in[1][1]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_1_2 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[2]),
    .dist_data              (dist_data[2]),
    .dist_load              (dist_load[6]),
    .dist_start             (dist_start[6]),
    .wgt_we                 (wgt_we[2]),
    .wgt_addr               (wgt_addr[2]),
    .wgt_data               (wgt_data[2]),
    .rmap_sel               (rmap_sel[6]),
    .rmap_bits              (rmap_bits[6]),
    .north_event_out        (north_event_out[1][2]),
    .north_state_out        (north_state_out[1][2]),
    .north_event_in         (north_event_in[1][2]),
    .north_claim_in         (north_claim_in[1][2]),
    .north_claim_parity_in  (north_claim_parity_in[1][2]),
    .south_event_out        (south_event_out[1][2]),
    .south_claim_out        (south_claim_out[1][2]),
    .south_claim_parity_out (south_claim_parity_out[1][2]),
    .south_event_in         (south_event_in[1][2]),
    .south_state_in         (south_state_in[1][2]),
    .east_event_out         (east_event_out[1][2]),
    .east_claim_out         (east_claim_out[1][2]),
    .east_claim_parity_out  (east_claim_parity_out[1][2]),
    .east_event_in          (east_event_in[1][2]),
    .east_state_in          (east_state_in[1][2]),
    .west_event_out         (west_event_out[1][2]),
    .west_state_out         (west_state_out[1][2]),
    .west_event_in          (west_event_in[1][2]),
    .west_claim_in          (west_claim_in[1][2]),
    .west_claim_parity_in   (west_claim_parity_in[1][2]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_1_3 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[3]),
    .dist_data              (dist_data[3]),
    .dist_load              (dist_load[7]),
    .dist_start             (dist_start[7]),
    .wgt_we                 (wgt_we[3]),
    .wgt_addr               (wgt_addr[3]),
    .wgt_data               (wgt_data[3]),
    .rmap_sel               (rmap_sel[7]),
    .rmap_bits              (rmap_bits[7]),
    .north_event_out        (north_event_out[1][3]),
    .north_state_out        (north_state_out[1][3]),
    .north_event_in         (north_event_in[1][3]),
    .north_claim_in         (north_claim_in[1][3]),
    .north_claim_parity_in  (north_claim_parity_in[1][3]),
    .south_event_out        (south_event_out[1][3]),
    .south_claim_out        (south_claim_out[1][3]),
    .south_claim_parity_out (south_claim_parity_out[1][3]),
    .south_event_in         (south_event_in[1][3]),
    .south_state_in         (south_state_in[1][3]),
    .east_event_out         (east_event_out[1][3]),
    .east_claim_out         (east_claim_out[1][3]),
    .east_claim_parity_out  (east_claim_parity_out[1][3]),
    .east_event_in          (east_event_in[1][3]),
    .east_state_in          (east_state_in[1][3]),
    .west_event_out         (west_event_out[1][3]),
    .west_state_out         (west_state_out[1][3]),
    .west_event_in          (west_event_in[1][3]),
    .west_claim_in          (west_claim_in[1][3]),
    .west_claim_parity_in   (west_claim_parity_in[1][3]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_2_0 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[0]),
    .dist_data              (dist_data[0]),
    .dist_load              (dist_load[8]),
    .dist_start             (dist_start[8]),
    .wgt_we                 (wgt_we[0]),
    .wgt_addr               (wgt_addr[0]),
    .wgt_data               (wgt_data[0]),
    .rmap_sel               (rmap_sel[8]),
    .rmap_bits              (rmap_bits[8]),
    .north_event_out        (north_event_out[2][0]),
    .north_state_out        (north_state_out[2][0]),
    .north_event_in         (north_event_in[2][0]),
    .north_claim_in         (north_claim_in[2][0]),
    .north_claim_parity_in  (north_claim_parity_in[2][0]),
    .south_event_out        (south_event_out[2][0]),
    .south_claim_out        (south_claim_out[2][0]),
    .south_claim_parity_out (south_claim_parity_out[2][0]),
    .south_event_in         (south_event_in[2][0]),
    .south_state_in         (south_state_in[2][0]),
    .east_event_out         (east_event_out[2][0]),
    .east_claim_out         (east_claim_out[2][0]),
    .east_claim_parity_out  (east_claim_parity_out[2][0]),
    .east_event_in          (east_event_in[2][0]),
    .east_state_in          (east_state_in[2][0]),
    .west_event_out         (west_event_out[2][0]),
    .west_state_out         (west_state_out[2][0]),
    .west_event_in          (west_event_in[2][0]),
    .west_claim_in          (west_claim_in[2][0]),
    .west_claim_parity_in   (west_claim_parity_in[2][0]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[8*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[8*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_2_1 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[1]),
    .dist_data              (dist_data[1]),
    .dist_load              (dist_load[9]),
    .dist_start             (dist_start[9]),
    .wgt_we                 (wgt_we[1]),
    .wgt_addr               (wgt_addr[1]),
    .wgt_data               (wgt_data[1]),
    .rmap_sel               (rmap_sel[9]),
    .rmap_bits              (rmap_bits[9]),
    .north_event_out        (north_event_out[2][1]),
    .north_state_out        (north_state_out[2][1]),
    .north_event_in         (north_event_in[2][1]),
    .north_claim_in         (north_claim_in[2][1]),
    .north_claim_parity_in  (north_claim_parity_in[2][1]),
    .south_event_out        (south_event_out[2][1]),
    .south_claim_out        (south_claim_out[2][1]),
    .south_claim_parity_out (south_claim_parity_out[2][1]),
    .south_event_in         (south_event_in[2][1]),
    .south_state_in         (south_state_in[2][1]),
    .east_event_out         (east_event_out[2][1]),
    .east_claim_out         (east_claim_out[2][1]),
    .east_claim_parity_out  (east_claim_parity_out[2][1]),
    .east_event_in          (east_event_in[2][1]),
    .east_state_in          (east_state_in[2][1]),
    .west_event_out         (west_event_out[2][1]),
    .west_state_out         (west_state_out[2][1]),
    .west_event_in          (west_event_in[2][1]),
    .west_claim_in          (west_claim_in[2][1]),
    .west_claim_parity_in   (west_claim_parity_in[2][1]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[9*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[9*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_2_2 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[2]),
    .dist_data              (dist_data[2]),
    .dist_load              (dist_load[10]),
    .dist_start             (dist_start[10]),
    .wgt_we                 (wgt_we[2]),
    .wgt_addr               (wgt_addr[2]),
    .wgt_data               (wgt_data[2]),
    .rmap_sel               (rmap_sel[10]),
    .rmap_bits              (rmap_bits[10]),
    .north_event_out        (north_event_out[2][2]),
    .north_state_out        (north_state_out[2][2]),
    .north_event_in         (north_event_in[2][2]),
    .north_claim_in         (north_claim_in[2][2]),
    .north_claim_parity_in  (north_claim_parity_in[2][2]),
    .south_event_out        (south_event_out[2][2]),
    .south_claim_out        (south_claim_out[2][2]),
    .south_claim_parity_out (south_claim_parity_out[2][2]),
    .south_event_in         (south_event_in[2][2]),
    .south_state_in         (south_state_in[2][2]),
    .east_event_out         (east_event_out[2][2]),
    .east_claim_out         (east_claim_out[2][2]),
    .east_claim_parity_out  (east_claim_parity_out[2][2]),
    .east_event_in          (east_event_in[2][2]),
    .east_state_in          (east_state_in[2][2]),
    .west_event_out         (west_event_out[2][2]),
    .west_state_out         (west_state_out[2][2]),
    .west_event_in          (west_event_in[2][2]),
    .west_claim_in          (west_claim_in[2][2]),
    .west_claim_parity_in   (west_claim_parity_in[2][2]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[10*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[10*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_2_3 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[3]),
    .dist_data              (dist_data[3]),
    .dist_load              (dist_load[11]),
    .dist_start             (dist_start[11]),
    .wgt_we                 (wgt_we[3]),
    .wgt_addr               (wgt_addr[3]),
    .wgt_data               (wgt_data[3]),
    .rmap_sel               (rmap_sel[11]),
    .rmap_bits              (rmap_bits[11]),
    .north_event_out        (north_event_out[2][3]),
    .north_state_out        (north_state_out[2][3]),
    .north_event_in         (north_event_in[2][3]),
    .north_claim_in         (north_claim_in[2][3]),
    .north_claim_parity_in  (north_claim_parity_in[2][3]),
    .south_event_out        (south_event_out[2][3]),
    .south_claim_out        (south_claim_out[2][3]),
    .south_claim_parity_out (south_claim_parity_out[2][3]),
    .south_event_in         (south_event_in[2][3]),
    .south_state_in         (south_state_in[2][3]),
    .east_event_out         (east_event_out[2][3]),
    .east_claim_out         (east_claim_out[2][3]),
    .east_claim_parity_out  (east_claim_parity_out[2][3]),
    .east_event_in          (east_event_in[2][3]),
    .east_state_in          (east_state_in[2][3]),
    .west_event_out         (west_event_out[2][3]),
    .west_state_out         (west_state_out[2][3]),
    .west_event_in          (west_event_in[2][3]),
    .west_claim_in          (west_claim_in[2][3]),
    .west_claim_parity_in   (west_claim_parity_in[2][3]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[11*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[11*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_3_0 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[0]),
    .dist_data              (dist_data[0]),
    .dist_load              (dist_load[12]),
    .dist_start             (dist_start[12]),
    .wgt_we                 (wgt_we[0]),
    .wgt_addr               (wgt_addr[0]),
    .wgt_data               (wgt_data[0]),
    .rmap_sel               (rmap_sel[12]),
    .rmap_bits              (rmap_bits[12]),
    .north_event_out        (north_event_out[3][0]),
    .north_state_out        (north_state_out[3][0]),
    .north_event_in         (north_event_in[3][0]),
    .north_claim_in         (north_claim_in[3][0]),
    .north_claim_parity_in  (north_claim_parity_in[3][0]),
    .south_event_out        (south_event_out[3][0]),
    .south_claim_out        (south_claim_out[3][0]),
    .south_claim_parity_out (south_claim_parity_out[3][0]),
    .south_event_in         (south_event_in[3][0]),
    .south_state_in         (south_state_in[3][0]),
    .east_event_out         (east_event_out[3][0]),
    .east_claim_out         (east_claim_out[3][0]),
    .east_claim_parity_out  (east_claim_parity_out[3][0]),
    .east_event_in          (east_event_in[3][0]),
    .east_state_in          (east_state_in[3][0]),
    .west_event_out         (west_event_out[3][0]),
    .west_state_out         (west_state_out[3][0]),
    .west_event_in          (west_event_in[3][0]),
    .west_claim_in          (west_claim_in[3][0]),
    .west_claim_parity_in   (west_claim_parity_in[3][0]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[12*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[12*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_3_1 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[1]),
    .dist_data              (dist_data[1]),
    .dist_load              (dist_load[13]),
    .dist_start             (dist_start[13]),
    .wgt_we                 (wgt_we[1]),
    .wgt_addr               (wgt_addr[1]),
    .wgt_data               (wgt_data[1]),
    .rmap_sel               (rmap_sel[13]),
    .rmap_bits              (rmap_bits[13]),
    .north_event_out        (north_event_out[3][1]),
    .north_state_out        (north_state_out[3][1]),
    .north_event_in         (north_event_in[3][1]),
    .north_claim_in         (north_claim_in[3][1]),
    .north_claim_parity_in  (north_claim_parity_in[3][1]),
    .south_event_out        (south_event_out[3][1]),
    .south_claim_out        (south_claim_out[3][1]),
    .south_claim_parity_out (south_claim_parity_out[3][1]),
    .south_event_in         (south_event_in[3][1]),
    .south_state_in         (south_state_in[3][1]),
    .east_event_out         (east_event_out[3][1]),
    .east_claim_out         (east_claim_out[3][1]),
    .east_claim_parity_out  (east_claim_parity_out[3][1]),
    .east_event_in          (east_event_in[3][1]),
    .east_state_in          (east_state_in[3][1]),
    .west_event_out         (west_event_out[3][1]),
    .west_state_out         (west_state_out[3][1]),
    .west_event_in          (west_event_in[3][1]),
    .west_claim_in          (west_claim_in[3][1]),
    .west_claim_parity_in   (west_claim_parity_in[3][1]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[13*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[13*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_3_2 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[2]),
    .dist_data              (dist_data[2]),
    .dist_load              (dist_load[14]),
    .dist_start             (dist_start[14]),
    .wgt_we                 (wgt_we[2]),
    .wgt_addr               (wgt_addr[2]),
    .wgt_data               (wgt_data[2]),
    .rmap_sel               (rmap_sel[14]),
    .rmap_bits              (rmap_bits[14]),
    .north_event_out        (north_event_out[3][2]),
    .north_state_out        (north_state_out[3][2]),
    .north_event_in         (north_event_in[3][2]),
    .north_claim_in         (north_claim_in[3][2]),
    .north_claim_parity_in  (north_claim_parity_in[3][2]),
    .south_event_out        (south_event_out[3][2]),
    .south_claim_out        (south_claim_out[3][2]),
    .south_claim_parity_out (south_claim_parity_out[3][2]),
    .south_event_in         (south_event_in[3][2]),
    .south_state_in         (south_state_in[3][2]),
    .east_event_out         (east_event_out[3][2]),
    .east_claim_out         (east_claim_out[3][2]),
    .east_claim_parity_out  (east_claim_parity_out[3][2]),
    .east_event_in          (east_event_in[3][2]),
    .east_state_in          (east_state_in[3][2]),
    .west_event_out         (west_event_out[3][2]),
    .west_state_out         (west_state_out[3][2]),
    .west_event_in          (west_event_in[3][2]),
    .west_claim_in          (west_claim_in[3][2]),
    .west_claim_parity_in   (west_claim_parity_in[3][2]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[14*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[14*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  npd_tile u_tile_3_3 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[3]),
    .dist_data              (dist_data[3]),
    .dist_load              (dist_load[15]),
    .dist_start             (dist_start[15]),
    .wgt_we                 (wgt_we[3]),
    .wgt_addr               (wgt_addr[3]),
    .wgt_data               (wgt_data[3]),
    .rmap_sel               (rmap_sel[15]),
    .rmap_bits              (rmap_bits[15]),
    .north_event_out        (north_event_out[3][3]),
    .north_state_out        (north_state_out[3][3]),
    .north_event_in         (north_event_in[3][3]),
    .north_claim_in         (north_claim_in[3][3]),
    .north_claim_parity_in  (north_claim_parity_in[3][3]),
    .south_event_out        (south_event_out[3][3]),
    .south_claim_out        (south_claim_out[3][3]),
    .south_claim_parity_out (south_claim_parity_out[3][3]),
    .south_event_in         (south_event_in[3][3]),
    .south_state_in         (south_state_in[3][3]),
    .east_event_out         (east_event_out[3][3]),
    .east_claim_out         (east_claim_out[3][3]),
    .east_claim_parity_out  (east_claim_parity_out[3][3]),
    .east_event_in          (east_event_in[3][3]),
    .east_state_in          (east_state_in[3][3]),
    .west_event_out         (west_event_out[3][3]),
    .west_state_out         (west_state_out[3][3]),
    .west_event_in          (west_event_in[3][3]),
    .west_claim_in          (west_claim_in[3][3]),
    .west_claim_parity_in   (west_claim_parity_in[3][3]),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[15*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out               (scan_out[15*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tie the top's own chains low until they are stitched
  assign scan_out[SCAN_PORTS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
