// Residual queue

module npd_res_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beats from the compactor
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        beat_ready,

  // queue SRAMs
  output logic [3:0]  ram_ce,
  output logic [3:0]  ram_we,
  output logic [7:0]  ram_addr [4],
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata [4],

  // residual stream
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        marker_sent
);

  localparam int ENTRIES = 4;

  logic        write_valid;
  logic        write_go;
  logic        write_clk;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [10:0] stored;
  logic        queue_full;
  logic        read_want;
  logic        read_go;

  logic        fetch_pending;
  logic [1:0]  fetch_bank;
  logic [63:0] fetch_data;
  logic [63:0] entries [ENTRIES];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  held;
  logic        available;
  logic        head_marker;
  logic        advance;
  logic        take;
  logic        output_clk;
  logic        res_marker;

  // Register the beat into the queue
  assign queue_full = stored[10];
  assign write_go = write_valid & ~queue_full;
  assign beat_ready = ~write_valid | ~queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (beat_ready) begin
      write_valid <= beat_valid;
    end
  end

  npd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_ready),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_wdata <= beat_data;
  end

  // Keep at most four beats read or being read ahead of the output
  assign read_want = (stored != 11'd0) & ((held + 3'(fetch_pending)) < 3'(ENTRIES));
  assign read_go = read_want & ~(write_go & (write_pointer[1:0] == read_pointer[1:0]));

  // Drive the banks, the write first
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign ram_we[bank] = write_go & (write_pointer[1:0] == bank[1:0]);
    assign ram_ce[bank] = ram_we[bank] | (read_go & (read_pointer[1:0] == bank[1:0]));
    assign ram_addr[bank] = ram_we[bank] ? write_pointer[9:2] : read_pointer[9:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      stored <= 11'd0;
    end else begin
      write_pointer <= write_pointer + 10'(write_go);
      read_pointer <= read_pointer + 10'(read_go);
      stored <= stored + 11'(write_go) - 11'(read_go);
    end
  end

  // Register the read data into the skid entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_pointer[1:0];
  end

  assign fetch_data = ram_rdata[fetch_bank];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] beat;

    npd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fetch_pending & (tail == entry[1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= fetch_data;
    end

    assign entries[entry] = beat;
  end

  // Move the head entry to the output
  // res_ready only chooses between the held beat and the next one.
  assign available = held != 3'd0;
  assign advance = res_ready | ~res_valid;
  assign take = advance & available;

  always_comb begin
    head_marker = 1'b0;
    for (int record = 0; record < 4; record++) begin
      head_marker = head_marker | (entries[head][record*16 +: 11] == 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 2'd0;
      head <= 2'd0;
      held <= 3'd0;
      res_valid <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      tail <= tail + 2'(fetch_pending);
      head <= advance ? head + 2'(available) : head;
      held <= advance ? held + 3'(fetch_pending) - 3'(available) : held + 3'(fetch_pending);
      res_valid <= advance ? available : res_valid;
      marker_sent <= res_ready & res_valid & res_marker;
    end
  end

  npd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= entries[head];
    res_marker <= head_marker;
  end

endmodule
