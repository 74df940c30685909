// Liberty check case
module liberty_case (clk, enable, data_in, data_out, flag_out);
  input clk;
  input enable;
  input data_in;
  output data_out;
  output flag_out;

  wire clk_buf;
  wire data_buf;
  wire data_q;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_L input_buffer (.A(data_in), .Y(data_buf));
  DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk_buf), .D(data_buf), .QN(data_q));
  INVx2_ASAP7_75t_L output_inverter (.A(data_q), .Y(data_out));
  AND2x2_ASAP7_75t_L flag_gate (.A(enable), .B(data_q), .Y(flag_out));
endmodule
