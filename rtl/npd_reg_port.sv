// Register port

module npd_reg_port
  import npd_pkg::*;
(
  // host side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_done,
  input  logic        framing_error,
  input  logic [6:0]  rounds_waiting,
  input  logic        marker_sent,

  // weight broadcast, one copy per tile column
  output logic        wgt_we [TILE_COLS],
  output logic [7:0]  wgt_addr [TILE_COLS],
  output logic [31:0] wgt_data [TILE_COLS]
);

  localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_ROUNDS_IN = 16'h0002;
  localparam logic [15:0] ADDRESS_ROUNDS_OUT = 16'h0003;
  localparam logic [15:0] ADDRESS_PARAMS = 16'h0004;
  localparam logic [7:0] WEIGHT_PAGE = 8'h10;

  logic        host_request;
  logic        core_running;
  logic        core_done;
  logic        front_request;
  logic        front_idle;
  logic        ack_rise;
  logic        hold_clk;
  logic        read_clk;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;

  logic        core_request;
  logic        armed;
  logic        access_start;
  logic        access;
  logic        core_ack;
  logic        access_clk;
  logic        result_clk;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_value;
  logic [31:0] core_rdata;

  logic        write_strobe;
  logic        ctrl_hit;
  logic        status_hit;
  logic        weight_hit;
  logic        broadcast;
  logic [31:0] ctrl_value;
  logic        ctrl_enable;
  logic [3:0]  ctrl_shift;
  logic        framing_error_flag;
  logic [31:0] rounds_in;
  logic [31:0] rounds_out;

  // Register the host request
  always_ff @(posedge cfg_clk) begin
    host_request <= cfg_req;
  end

  npd_sync u_core_reset_sync (
    .clk (cfg_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  npd_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (core_done)
  );

  // Hold address and data while a request is open
  assign front_idle = ~front_request & ~cfg_ack;

  npd_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (front_idle),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= cfg_we;
    held_address <= cfg_addr;
    held_data <= cfg_wdata;
  end

  // Run the four-phase handshake
  // A request still open when the core reset is seen drops back to idle
  // and is made again once the core runs. Once the core's acknowledge is
  // seen, the request to the core is dropped at once, so it is never
  // repeated.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      front_request <= 1'b0;
      cfg_ack <= 1'b0;
    end else if (front_idle) begin
      front_request <= host_request & core_running & ~core_done;
    end else if (front_request) begin
      if (!core_running) begin
        front_request <= 1'b0;
      end else if (core_done) begin
        front_request <= 1'b0;
        cfg_ack <= 1'b1;
      end
    end else if (~host_request & ~core_done) begin
      cfg_ack <= 1'b0;
    end
  end

  assign ack_rise = front_request & core_running & core_done;

  npd_clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (ack_rise),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= core_rdata;
  end

  // Take the request into the core
  // After a core reset the request must be seen low once, so that a
  // request already dropped by the front end is not carried out.
  npd_sync u_request_sync (
    .clk (clk),
    .d   (front_request),
    .q   (core_request)
  );

  assign access_start = core_request & armed & ~core_ack & ~access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!core_request) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access <= access_start;
      if (access) begin
        core_ack <= 1'b1;
      end else if (!core_request) begin
        core_ack <= 1'b0;
      end
    end
  end

  npd_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_data <= held_data;
  end

  // Decode the access
  assign write_strobe = access & access_write;
  assign ctrl_hit = access_address == ADDRESS_CTRL;
  assign status_hit = access_address == ADDRESS_STATUS;
  assign weight_hit = (access_address[15:8] == WEIGHT_PAGE) & (access_address[7:0] != WGT_CONTROL);
  assign ctrl_value = {24'd0, access_data[7:4], 3'd0, access_data[0]};

  always_comb begin
    case (access_address)
      ADDRESS_CTRL: read_value = {24'd0, ctrl_shift, 3'd0, ctrl_enable};
      ADDRESS_STATUS: read_value = {17'd0, rounds_waiting, 7'd0, framing_error_flag};
      ADDRESS_ROUNDS_IN: read_value = rounds_in;
      ADDRESS_ROUNDS_OUT: read_value = rounds_out;
      ADDRESS_PARAMS: read_value = 32'(HIDDEN_UNITS);
      default: read_value = 32'd0;
    endcase
  end

  npd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_rdata <= read_value;
  end

  // Control and status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_shift <= 4'd0;
    end else if (write_strobe & ctrl_hit) begin
      ctrl_enable <= access_data[0];
      ctrl_shift <= access_data[7:4];
    end
  end

  // A framing error in the cycle of the clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error_flag <= 1'b0;
    end else if (framing_error) begin
      framing_error_flag <= 1'b1;
    end else if (write_strobe & status_hit & access_data[0]) begin
      framing_error_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds_in <= 32'd0;
    end else if (round_done) begin
      rounds_in <= rounds_in + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds_out <= 32'd0;
    end else if (marker_sent) begin
      rounds_out <= rounds_out + 32'd1;
    end
  end

  // Broadcast weight and CTRL writes
  // CTRL is copied to tile address 0xFF, and a weight write to 0x10FF is
  // dropped so that it cannot reach that copy.
  assign broadcast = write_strobe & (ctrl_hit | weight_hit);

  for (genvar column = 0; column < TILE_COLS; column++) begin : g_column
    logic        broadcast_clk;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;

    npd_clock_gate u_broadcast_gate (
      .clk         (clk),
      .enable      (broadcast),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write <= 1'b0;
      end else begin
        write <= broadcast;
      end
    end

    always_ff @(posedge broadcast_clk) begin
      address <= ctrl_hit ? WGT_CONTROL : access_address[7:0];
      data <= ctrl_hit ? ctrl_value : access_data;
    end

    assign wgt_we[column] = write;
    assign wgt_addr[column] = address;
    assign wgt_data[column] = data;
  end

endmodule
