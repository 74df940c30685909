// Hidden unit

module npd_hidden_unit
  import npd_pkg::*;
(
  input  logic            clk,
  input  logic            scan_en,
  input  logic [31:0]     weight_data,
  input  logic [6:0]      word_we,
  input  logic [TAPS-1:0] taps,
  input  logic            taps_valid,
  input  logic            partial_valid,
  input  logic [3:0]      shift,
  output logic [3:0]      hidden
);

  localparam int WORDS = 7;
  localparam int GROUPS = 4;
  localparam int GROUP_TERMS = (TAPS + 1) / GROUPS;
  localparam int PARTIAL_BITS = 11;

  // hold the weight and bias words
  logic [TAPS-1:0][7:0] weight;
  logic [7:0]           bias;

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic word_clk;

    npd_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (word_we[k]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    for (genvar n = 0; n < 4; n++) begin : g_byte
      if (4 * k + n < TAPS) begin : g_weight
        logic [7:0] weight_q;

        always_ff @(posedge word_clk) begin
          weight_q <= weight_data[8*n +: 8];
        end

        assign weight[4*k+n] = weight_q;
      end else begin : g_bias
        logic [7:0] bias_q;

        always_ff @(posedge word_clk) begin
          bias_q <= weight_data[8*n +: 8];
        end

        assign bias = bias_q;
      end
    end
  end

  // Offset every term by +128 so that all 28 terms are unsigned and the
  // adder trees carry no sign extension. Stage two takes the offsets back.
  localparam logic [HIDDEN_SUM_BITS-1:0] OFFSET = HIDDEN_SUM_BITS'(-(TAPS + 1) * 128);

  logic [TAPS:0][7:0]                  term;
  logic [GROUPS-1:0][PARTIAL_BITS-1:0] group_sum;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      term[i] = {~(taps[i] & weight[i][7]), weight[i][6:0] & {7{taps[i]}}};
    end
    term[TAPS] = {~bias[7], bias[6:0]};
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int j = 0; j < GROUP_TERMS; j++) begin
        group_sum[g] = group_sum[g] + PARTIAL_BITS'(term[g*GROUP_TERMS+j]);
      end
    end
  end

  logic                                partial_clk;
  logic [GROUPS-1:0][PARTIAL_BITS-1:0] partial_q;

  npd_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (taps_valid),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_q <= group_sum;
  end

  // add the groups
  logic signed [HIDDEN_SUM_BITS-1:0] total;

  always_comb begin
    total = OFFSET;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + HIDDEN_SUM_BITS'(partial_q[g]);
    end
  end

  logic                              sum_clk;
  logic signed [HIDDEN_SUM_BITS-1:0] sum_q;

  npd_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (partial_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= total;
  end

  // Shift the doubled value so that the rounding bit lands in bit 0. Then
  // (scaled + 1) / 2 rounds half up for every shift, including 0.
  logic [HIDDEN_SUM_BITS-1:0] positive;
  logic [HIDDEN_SUM_BITS-1:0] scaled;
  logic                       saturated;
  logic [3:0]                 rounded;
  logic [3:0]                 hidden_q;

  assign positive  = sum_q[HIDDEN_SUM_BITS-1] ? '0 : {sum_q[HIDDEN_SUM_BITS-2:0], 1'b0};
  assign scaled    = positive >> shift;
  assign saturated = |scaled[HIDDEN_SUM_BITS-1:5] || &scaled[4:0];
  assign rounded   = scaled[4:1] + {3'd0, scaled[0]};

  always_ff @(posedge clk) begin
    hidden_q <= saturated ? 4'd15 : rounded;
  end

  assign hidden = hidden_q;

endmodule
