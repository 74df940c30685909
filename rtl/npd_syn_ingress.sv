// Syndrome ingress

module npd_syn_ingress (
  input  logic            clk,
  input  logic            rst_n,

  // syndrome stream
  input  logic            syn_valid,
  input  logic            syn_first,
  input  logic [127:0]    syn_data,
  output logic            syn_ready,

  // dealer reads
  input  logic            read_request,
  input  logic            read_ram,
  input  logic [7:0]      read_address,
  output logic            read_grant,

  // buffer SRAMs
  output logic [1:0]      ram_ce,
  output logic [1:0]      ram_we,
  output logic [7:0]      ram_addr [2],
  output logic [127:0]    ram_wdata,

  // round accounting
  input  logic            round_freed,
  output logic            round_done,
  output logic            framing_error,
  output logic            rounds_ready,
  output logic [6:0]      rounds_waiting
);

  localparam int BUFFER_BEATS = 512;

  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat_data;
  logic         ready_seen;
  logic         beat_in;

  logic         in_round;
  logic         round_closed;
  logic [2:0]   beat_index;
  logic [5:0]   write_slot;

  logic         start_beat;
  logic         next_beat;
  logic         stray_beat;
  logic [2:0]   write_beat;
  logic         write_enable;
  logic [7:0]   write_address;

  logic [2:0]   partial_beats;
  logic [9:0]   buffered_beats;

  // Register the pins
  always_ff @(posedge clk) begin
    beat_valid <= syn_valid;
    beat_first <= syn_first;
    beat_data <= syn_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= syn_ready;
    end
  end

  assign beat_in = beat_valid & ready_seen;

  // Frame the beat
  assign start_beat = beat_in & beat_first;
  assign next_beat = beat_in & ~beat_first & in_round;
  assign stray_beat = beat_in & ~beat_first & round_closed;
  assign round_done = next_beat & (beat_index == 3'd7);
  assign framing_error = (start_beat & in_round) | stray_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_round <= 1'b0;
      round_closed <= 1'b0;
      beat_index <= 3'd0;
    end else if (start_beat) begin
      in_round <= 1'b1;
      round_closed <= 1'b0;
      beat_index <= 3'd1;
    end else if (round_done) begin
      in_round <= 1'b0;
      round_closed <= 1'b1;
      beat_index <= 3'd0;
    end else if (next_beat) begin
      beat_index <= beat_index + 3'd1;
    end else if (stray_beat) begin
      round_closed <= 1'b0;
    end
  end

  // Count complete rounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 6'd0;
    end else if (round_done) begin
      write_slot <= write_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds_waiting <= 7'd0;
    end else if (round_done & ~round_freed) begin
      rounds_waiting <= rounds_waiting + 7'd1;
    end else if (round_freed & ~round_done) begin
      rounds_waiting <= rounds_waiting - 7'd1;
    end
  end

  // Let the dealer start while the last beat is written
  assign rounds_ready = round_done | (rounds_waiting != 7'd0);

  // Write the beat, ahead of any dealer read of the same SRAM
  assign write_beat = beat_first ? 3'd0 : beat_index;
  assign write_enable = start_beat | next_beat;
  assign write_address = {write_slot, write_beat[2:1]};
  assign read_grant = read_request & ~ram_we[read_ram];
  assign ram_wdata = beat_data;

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    assign ram_we[ram] = write_enable & (write_beat[0] == ram[0]);
    assign ram_ce[ram] = ram_we[ram] | (read_request & (read_ram == ram[0]));
    assign ram_addr[ram] = ram_we[ram] ? write_address : read_address;
  end

  // Drop syn_ready with fewer than two free beat slots
  assign partial_beats = in_round ? beat_index : 3'd0;
  assign buffered_beats = {rounds_waiting, 3'b000} + 10'(partial_beats) + 10'(beat_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_ready <= 1'b0;
    end else begin
      syn_ready <= buffered_beats <= 10'(BUFFER_BEATS - 2);
    end
  end

endmodule
