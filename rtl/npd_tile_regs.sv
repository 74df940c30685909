// Tile weight and control registers

module npd_tile_regs
  import npd_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                wgt_we,
  input  logic [7:0]                          wgt_addr,
  input  logic [31:0]                         wgt_data,
  output logic [31:0]                         weight_data,
  output logic [HIDDEN_UNITS-1:0][6:0]        hidden_word_we,
  output logic [OUTPUTS-1:0][2:0]             output_word_we,
  output logic                                enable,
  output logic [3:0]                          shift
);

  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;

  // register the bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= wgt_we;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= wgt_addr;
    data_q    <= wgt_data;
  end

  assign weight_data = data_q;

  // decode hidden unit words
  logic [3:0] hidden_index;
  logic [2:0] hidden_word;

  assign hidden_index = address_q[6:3];
  assign hidden_word  = address_q[2:0];

  always_comb begin
    for (int h = 0; h < HIDDEN_UNITS; h++) begin
      for (int k = 0; k < 7; k++) begin
        hidden_word_we[h][k] = write_q
                               && address_q[7] == WGT_HIDDEN_BASE[7]
                               && hidden_index == 4'(h)
                               && hidden_word == 3'(k);
      end
    end
  end

  // decode output words
  logic [1:0] output_index;
  logic [1:0] output_word;

  assign output_index = address_q[3:2];
  assign output_word  = address_q[1:0];

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int k = 0; k < 3; k++) begin
        output_word_we[o][k] = write_q
                               && address_q[7:4] == WGT_OUTPUT_BASE[7:4]
                               && output_index == 2'(o)
                               && output_word == 2'(k);
      end
    end
  end

  // keep the control copy
  logic control_clk;
  logic enable_q;
  logic [3:0] shift_q;

  npd_clock_gate u_control_gate (
    .clk        (clk),
    .enable     ((write_q && address_q == WGT_CONTROL) || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      shift_q  <= 4'd0;
    end else begin
      enable_q <= data_q[0];
      shift_q  <= data_q[7:4];
    end
  end

  assign enable = enable_q;
  assign shift  = shift_q;

endmodule
