// Tile netlist with a scan input that also feeds a data pin

module npd_tile (clk, rst_n, dist_data, dist_load, dist_start, wgt_we, wgt_addr, wgt_data,
    rmap_sel, rmap_bits, north_event_out, north_state_out, north_event_in, north_claim_in,
    north_claim_parity_in, south_event_out, south_claim_out, south_claim_parity_out,
    south_event_in, south_state_in, east_event_out, east_claim_out, east_claim_parity_out,
    east_event_in, east_state_in, west_event_out, west_state_out, west_event_in, west_claim_in,
    west_claim_parity_in, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input [31:0] dist_data;
 input [1:0] dist_load;
 input dist_start;
 input wgt_we;
 input [7:0] wgt_addr;
 input [31:0] wgt_data;
 input rmap_sel;
 output [63:0] rmap_bits;
 output [7:0] north_event_out;
 output [7:0] north_state_out;
 input [7:0] north_event_in;
 input [7:0] north_claim_in;
 input north_claim_parity_in;
 output [7:0] south_event_out;
 output [7:0] south_claim_out;
 output south_claim_parity_out;
 input [7:0] south_event_in;
 input [7:0] south_state_in;
 output [9:0] east_event_out;
 output [7:0] east_claim_out;
 output east_claim_parity_out;
 input [9:0] east_event_in;
 input [7:0] east_state_in;
 output [9:0] west_event_out;
 output [7:0] west_state_out;
 input [9:0] west_event_in;
 input [7:0] west_claim_in;
 input west_claim_parity_in;
 input scan_en;
 input test_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire enable;
 wire chain_0_in;
 wire chain_0_a;
 wire chain_0_link;
 wire chain_0_b;
 wire chain_1_in;
 wire chain_1_a;
 wire chain_1_link;
 wire chain_1_b;
 wire chain_2_in;
 wire chain_2_a;
 wire chain_2_link;
 wire chain_2_b;
 wire chain_3_in;
 wire chain_3_a;
 wire chain_3_link;
 wire chain_3_b;
 wire chain_4_in;
 wire chain_4_a;
 wire chain_4_link;
 wire chain_4_b;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));

 BUFx2_ASAP7_75t_L in_buffer_0 (.A(scan_in[0]), .Y(chain_0_in));
 SDFHx1_ASAP7_75t_L flop_0_a (.CLK(clk), .D(dist_data[0]), .SE(scan_en), .SI(chain_0_in), .QN(chain_0_a));
 BUFx2_ASAP7_75t_L logic_buffer_0 (.A(chain_0_a), .Y(rmap_bits[0]));
 INVx1_ASAP7_75t_L link_inverter_0 (.A(chain_0_a), .Y(chain_0_link));
 SDFHx1_ASAP7_75t_L flop_0_b (.CLK(clk), .D(dist_data[1]), .SE(scan_en), .SI(chain_0_link), .QN(chain_0_b));
 AND2x4_ASAP7_75t_L scan_out_gate_0 (.A(chain_0_b), .B(enable), .Y(scan_out[0]));

 BUFx2_ASAP7_75t_L in_buffer_1 (.A(scan_in[1]), .Y(chain_1_in));
 SDFHx1_ASAP7_75t_L flop_1_a (.CLK(clk), .D(dist_data[2]), .SE(scan_en), .SI(chain_1_in), .QN(chain_1_a));
 BUFx2_ASAP7_75t_L logic_buffer_1 (.A(chain_1_a), .Y(rmap_bits[1]));
 INVx1_ASAP7_75t_L link_inverter_1 (.A(chain_1_a), .Y(chain_1_link));
 SDFHx1_ASAP7_75t_L flop_1_b (.CLK(clk), .D(dist_data[3]), .SE(scan_en), .SI(chain_1_link), .QN(chain_1_b));
 AND2x4_ASAP7_75t_L scan_out_gate_1 (.A(chain_1_b), .B(enable), .Y(scan_out[1]));

 BUFx2_ASAP7_75t_L in_buffer_2 (.A(scan_in[2]), .Y(chain_2_in));
 SDFHx1_ASAP7_75t_L flop_2_a (.CLK(clk), .D(dist_data[4]), .SE(scan_en), .SI(chain_2_in), .QN(chain_2_a));
 BUFx2_ASAP7_75t_L logic_buffer_2 (.A(chain_2_a), .Y(rmap_bits[2]));
 INVx1_ASAP7_75t_L link_inverter_2 (.A(chain_2_a), .Y(chain_2_link));
 SDFHx1_ASAP7_75t_L flop_2_b (.CLK(clk), .D(dist_data[5]), .SE(scan_en), .SI(chain_2_link), .QN(chain_2_b));
 AND2x4_ASAP7_75t_L scan_out_gate_2 (.A(chain_2_b), .B(enable), .Y(scan_out[2]));

 BUFx2_ASAP7_75t_L in_buffer_3 (.A(scan_in[3]), .Y(chain_3_in));
 SDFHx1_ASAP7_75t_L flop_3_a (.CLK(clk), .D(dist_data[6]), .SE(scan_en), .SI(chain_3_in), .QN(chain_3_a));
 BUFx2_ASAP7_75t_L logic_buffer_3 (.A(chain_3_a), .Y(rmap_bits[3]));
 INVx1_ASAP7_75t_L link_inverter_3 (.A(chain_3_a), .Y(chain_3_link));
 // The second flop of chain 3 samples the buffered scan_in[3] on its data pin,
 // so the scan input is sampled with scan_en at 0
 SDFHx1_ASAP7_75t_L flop_3_b (.CLK(clk), .D(chain_3_in), .SE(scan_en), .SI(chain_3_link), .QN(chain_3_b));
 AND2x4_ASAP7_75t_L scan_out_gate_3 (.A(chain_3_b), .B(enable), .Y(scan_out[3]));

 BUFx2_ASAP7_75t_L in_buffer_4 (.A(scan_in[4]), .Y(chain_4_in));
 SDFHx1_ASAP7_75t_L flop_4_a (.CLK(clk), .D(dist_data[8]), .SE(scan_en), .SI(chain_4_in), .QN(chain_4_a));
 BUFx2_ASAP7_75t_L logic_buffer_4 (.A(chain_4_a), .Y(rmap_bits[4]));
 INVx1_ASAP7_75t_L link_inverter_4 (.A(chain_4_a), .Y(chain_4_link));
 SDFHx1_ASAP7_75t_L flop_4_b (.CLK(clk), .D(dist_data[9]), .SE(scan_en), .SI(chain_4_link), .QN(chain_4_b));
 AND2x4_ASAP7_75t_L scan_out_gate_4 (.A(chain_4_b), .B(enable), .Y(scan_out[4]));

endmodule
