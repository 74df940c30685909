// Reset synchronizer

module npd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // Hand the reset to the pin in test mode so that scan patterns control it
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
