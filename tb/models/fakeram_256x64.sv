// Simulation model of fakeram_256x64

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [63:0] rd_out;
  input  logic [7:0]  addr_in;
  input  logic        we_in;
  input  logic [63:0] wd_in;
  input  logic        clk;
  input  logic        ce_in;

  logic [63:0] memory [256];

  // Replace the word on a write and return the old word on the same edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
