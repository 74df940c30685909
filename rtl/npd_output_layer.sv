// Output layer

module npd_output_layer
  import npd_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [31:0]                       weight_data,
  input  logic [OUTPUTS-1:0][2:0]           word_we,
  input  logic [HIDDEN_UNITS-1:0][3:0]      hidden,
  input  logic                              hidden_valid,
  output logic [OUTPUTS-1:0]                positive
);

  localparam int WORDS = 3;
  localparam int BIAS_BYTE = 4 * WORDS - 1;
  localparam int LOWER_UNITS = HIDDEN_UNITS / 2;
  localparam int PARTIAL_BITS = OUTPUT_SUM_BITS - 1;

  // hold the weight and bias words, ignoring bytes past the last unit
  logic [7:0] weight [OUTPUTS][HIDDEN_UNITS];
  logic [7:0] bias [OUTPUTS];

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    for (genvar k = 0; k < WORDS; k++) begin : g_word
      logic word_clk;

      npd_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (word_we[o][k]),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      for (genvar n = 0; n < 4; n++) begin : g_byte
        if (4 * k + n < HIDDEN_UNITS) begin : g_weight
          logic [7:0] weight_q;

          always_ff @(posedge word_clk) begin
            weight_q <= weight_data[8*n +: 8];
          end

          assign weight[o][4*k+n] = weight_q;
        end else if (4 * k + n == BIAS_BYTE) begin : g_bias
          logic [7:0] bias_q;

          always_ff @(posedge word_clk) begin
            bias_q <= weight_data[8*n +: 8];
          end

          assign bias[o] = bias_q;
        end
      end
    end
  end

  // Split each product into one row per hidden bit and offset every row by
  // +128, so that all rows are unsigned. The second stage takes the offsets
  // back.
  localparam logic [OUTPUT_SUM_BITS-1:0] OFFSET = OUTPUT_SUM_BITS'(-128 - 128 * 15 * HIDDEN_UNITS);

  logic [OUTPUTS-1:0][HIDDEN_UNITS-1:0][3:0][7:0] row;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int h = 0; h < HIDDEN_UNITS; h++) begin
        for (int b = 0; b < 4; b++) begin
          row[o][h][b] = {~(hidden[h][b] & weight[o][h][7]), weight[o][h][6:0] & {7{hidden[h][b]}}};
        end
      end
    end
  end

  // sum the lower units with the bias and the upper units apart
  logic [OUTPUTS-1:0][1:0][PARTIAL_BITS-1:0] half_sum;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      half_sum[o][0] = PARTIAL_BITS'({~bias[o][7], bias[o][6:0]});
      half_sum[o][1] = '0;
      for (int h = 0; h < HIDDEN_UNITS; h++) begin
        for (int b = 0; b < 4; b++) begin
          if (h < LOWER_UNITS) begin
            half_sum[o][0] = half_sum[o][0] + (PARTIAL_BITS'(row[o][h][b]) << b);
          end else begin
            half_sum[o][1] = half_sum[o][1] + (PARTIAL_BITS'(row[o][h][b]) << b);
          end
        end
      end
    end
  end

  logic                                      partial_clk;
  logic [OUTPUTS-1:0][1:0][PARTIAL_BITS-1:0] partial_q;

  npd_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (hidden_valid),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_q <= half_sum;
  end

  // keep only the sign of each output
  logic [OUTPUTS-1:0]                       positive_q;
  logic signed [OUTPUT_SUM_BITS-1:0]        out_sum [OUTPUTS];

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      out_sum[o] = OFFSET + OUTPUT_SUM_BITS'(partial_q[o][0]) + OUTPUT_SUM_BITS'(partial_q[o][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      positive_q[o] <= out_sum[o] > 0;
    end
  end

  assign positive = positive_q;

endmodule
