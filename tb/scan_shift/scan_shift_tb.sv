// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef NPD_TOP
  localparam string LEVEL = "npd_top";
  localparam int SCAN_PORTS = 84;
`else
  localparam string LEVEL = "npd_tile";
  localparam int SCAN_PORTS = 5;
`endif

  localparam real CLK_PERIOD_NS = 10.0;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_PHASE_NS = 3.17;
  localparam int MAX_CYCLES = 1200;
  localparam int EXTRA_CYCLES = 128;
  localparam int FUNC_CYCLES = 64;
  localparam int CLOCKS = 2;

  logic                  clk = 1'b0;
  logic                  cfg_clk = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;
  logic                  scan_en = 1'b1;
  logic                  test_mode = 1'b1;

  // Shift mode (scan_en and test_mode high) holds the data inputs at 0, functional mode drives them at random
`ifdef NPD_TOP
  logic         syn_valid = 1'b0;
  logic         syn_first = 1'b0;
  logic [127:0] syn_data = '0;
  logic         res_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         syn_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  npd_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .syn_valid (syn_valid),
    .syn_first (syn_first),
    .syn_data  (syn_data),
    .syn_ready (syn_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  logic [31:0] dist_data = '0;
  logic [1:0]  dist_load = '0;
  logic        dist_start = 1'b0;
  logic        wgt_we = 1'b0;
  logic [7:0]  wgt_addr = '0;
  logic [31:0] wgt_data = '0;
  logic        rmap_sel = 1'b0;
  logic [7:0]  north_event_in = '0;
  logic [7:0]  north_claim_in = '0;
  logic        north_claim_parity_in = 1'b0;
  logic [7:0]  south_event_in = '0;
  logic [7:0]  south_state_in = '0;
  logic [9:0]  east_event_in = '0;
  logic [7:0]  east_state_in = '0;
  logic [9:0]  west_event_in = '0;
  logic [7:0]  west_claim_in = '0;
  logic        west_claim_parity_in = 1'b0;
  logic [63:0] rmap_bits;
  logic [7:0]  north_event_out;
  logic [7:0]  north_state_out;
  logic [7:0]  south_event_out;
  logic [7:0]  south_claim_out;
  logic        south_claim_parity_out;
  logic [9:0]  east_event_out;
  logic [7:0]  east_claim_out;
  logic        east_claim_parity_out;
  logic [9:0]  west_event_out;
  logic [7:0]  west_state_out;

  npd_tile dut (
    .clk                   (clk),
    .rst_n                 (1'b1),
    .dist_data             (dist_data),
    .dist_load             (dist_load),
    .dist_start            (dist_start),
    .wgt_we                (wgt_we),
    .wgt_addr              (wgt_addr),
    .wgt_data              (wgt_data),
    .rmap_sel              (rmap_sel),
    .rmap_bits             (rmap_bits),
    .north_event_out       (north_event_out),
    .north_state_out       (north_state_out),
    .north_event_in        (north_event_in),
    .north_claim_in        (north_claim_in),
    .north_claim_parity_in (north_claim_parity_in),
    .south_event_out       (south_event_out),
    .south_claim_out       (south_claim_out),
    .south_claim_parity_out(south_claim_parity_out),
    .south_event_in        (south_event_in),
    .south_state_in        (south_state_in),
    .east_event_out        (east_event_out),
    .east_claim_out        (east_claim_out),
    .east_claim_parity_out (east_claim_parity_out),
    .east_event_in         (east_event_in),
    .east_state_in         (east_state_in),
    .west_event_out        (west_event_out),
    .west_state_out        (west_state_out),
    .west_event_in         (west_event_in),
    .west_claim_in         (west_claim_in),
    .west_claim_parity_in  (west_claim_parity_in),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );
`endif

  // clocks
  initial begin
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // chain list from the tracer
  int chain_length [SCAN_PORTS];
  int chain_inverts [SCAN_PORTS];
  int chain_clock [SCAN_PORTS];
  bit chain_gated [SCAN_PORTS];
  bit chain_listed [SCAN_PORTS];
  int longest = 0;
  bit failed = 1'b0;

  function automatic void fail(string reason);
    $display("SCAN_SHIFT FAIL %s: %s", LEVEL, reason);
    failed = 1'b1;
  endfunction

  task automatic read_chains(string path);
    int fd, port, length, inverts, gated, fields, line_number;
    string line, clock_name;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read the chain list %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() < 2 || line.getc(0) == "#") continue;
      fields = $sscanf(line, "%d %d %d %s %d", port, length, inverts, clock_name, gated);
      if (fields != 5 || port < 0 || port >= SCAN_PORTS || length < 1 || length > MAX_CYCLES - EXTRA_CYCLES) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        continue;
      end
      if (clock_name == "clk") chain_clock[port] = 0;
      else if (clock_name == "cfg_clk") chain_clock[port] = 1;
      else fail($sformatf("chain %0d is clocked by %s, which the bench does not drive", port, clock_name));
      chain_length[port] = length;
      chain_inverts[port] = inverts;
      chain_gated[port] = gated != 0;
      chain_listed[port] = 1'b1;
      if (length > longest) longest = length;
    end
    $fclose(fd);
    for (int p = 0; p < SCAN_PORTS; p++) begin
      if (!chain_listed[p]) fail($sformatf("chain %0d is not in %s", p, path));
    end
  endtask

  // shift engine
  // driven[p][k] is the bit taken at the k-th rising edge of the chain's
  // clock, and seen[p][k] is scan_out after that edge.
  bit driven [SCAN_PORTS][MAX_CYCLES];
  bit seen [SCAN_PORTS][MAX_CYCLES];
  int cycles [CLOCKS];
  logic [31:0] random_state [SCAN_PORTS];
  bit shifting = 1'b0;

  function automatic bit next_bit(int port);
    logic [31:0] state;
    state = random_state[port];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[port] = state;
    return state[0];
  endfunction

  // Sample and drive on the falling edge, half a period from both rising edges
  task automatic shift_step(int clock);
    if (!shifting || cycles[clock] >= longest + EXTRA_CYCLES) return;
    cycles[clock]++;
    for (int p = 0; p < SCAN_PORTS; p++) begin
      if (chain_clock[p] != clock) continue;
      seen[p][cycles[clock]] = scan_out[p];
      driven[p][cycles[clock] + 1] = next_bit(p);
      scan_in[p] = driven[p][cycles[clock] + 1];
    end
  endtask

  // functional mode engine
  // Every tile scan_out, and every top scan_out whose chain ends in a
  // tile's gate, must read 0 on each falling edge of its clock.
  bit held [SCAN_PORTS];
  int held_errors [SCAN_PORTS];
  int held_first [SCAN_PORTS];
  logic held_value [SCAN_PORTS];
  int func_cycles [CLOCKS];
  logic [31:0] input_state = 32'h2545_f491;
  bit functional = 1'b0;

  function automatic logic [31:0] next_word();
    input_state ^= input_state << 13;
    input_state ^= input_state >> 17;
    input_state ^= input_state << 5;
    return input_state;
  endfunction

  task automatic toggle_inputs();
`ifdef NPD_TOP
    syn_valid = next_word();
    syn_first = next_word();
    syn_data = {next_word(), next_word(), next_word(), next_word()};
    res_ready = next_word();
    cfg_req = next_word();
    cfg_we = next_word();
    cfg_addr = next_word();
    cfg_wdata = next_word();
`else
    dist_data = next_word();
    dist_load = next_word();
    dist_start = next_word();
    wgt_we = next_word();
    wgt_addr = next_word();
    wgt_data = next_word();
    rmap_sel = next_word();
    north_event_in = next_word();
    north_claim_in = next_word();
    north_claim_parity_in = next_word();
    south_event_in = next_word();
    south_state_in = next_word();
    east_event_in = next_word();
    east_state_in = next_word();
    west_event_in = next_word();
    west_claim_in = next_word();
    west_claim_parity_in = next_word();
`endif
  endtask

  task automatic func_step(int clock);
    if (!functional || func_cycles[clock] >= FUNC_CYCLES) return;
    func_cycles[clock]++;
    for (int p = 0; p < SCAN_PORTS; p++) begin
      if (chain_clock[p] != clock) continue;
      if (held[p] && scan_out[p] !== 1'b0) begin
        if (held_errors[p] == 0) begin
          held_first[p] = func_cycles[clock];
          held_value[p] = scan_out[p];
        end
        held_errors[p]++;
      end
      scan_in[p] = next_bit(p);
    end
    if (clock == 0) toggle_inputs();
  endtask

  always @(negedge clk) begin
    shift_step(0);
    func_step(0);
  end
  always @(negedge cfg_clk) begin
    shift_step(1);
    func_step(1);
  end

  // Find the delay and inversion at which scan_out follows scan_in
  function automatic string measured_delay(int port, int last);
    for (int delay = 1; delay <= last - 32; delay++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        bit match = 1'b1;
        for (int k = delay; k <= last && match; k++) begin
          if (seen[port][k] != (driven[port][k - delay + 1] ^ inverts[0])) match = 1'b0;
        end
        if (match) return $sformatf("comes out after %0d cycles%s", delay, inverts ? " inverted" : " not inverted");
      end
    end
    return "matches scan_in at no delay";
  endfunction

  // run
  initial begin
    string chains_path, inverted, untraced;
    int last, errors, checked, held_ports;
    if (!$value$plusargs("chains=%s", chains_path)) chains_path = "";
    $display("[scan_shift] %s: reading chains from %s", LEVEL, chains_path);
    read_chains(chains_path);
    if (failed) $finish;

    for (int p = 0; p < SCAN_PORTS; p++) begin
      random_state[p] = 32'h9e37_79b9 * (p + 1);
      driven[p][1] = next_bit(p);
      scan_in[p] = driven[p][1];
    end
    $display("[scan_shift] %s: %0d chains, longest %0d flops, shifting %0d cycles on each clock",
             LEVEL, SCAN_PORTS, longest, longest + EXTRA_CYCLES);
    shifting = 1'b1;
    wait (cycles[0] >= longest + EXTRA_CYCLES && cycles[1] >= longest + EXTRA_CYCLES);
    shifting = 1'b0;

    // Check every chain from the cycle its first bit reaches scan_out
    checked = 0;
    for (int p = 0; p < SCAN_PORTS; p++) begin
      last = cycles[chain_clock[p]];
      errors = 0;
      for (int k = chain_length[p]; k <= last; k++) begin
        checked++;
        if (seen[p][k] != (driven[p][k - chain_length[p] + 1] ^ chain_inverts[p][0])) errors++;
      end
      inverted = chain_inverts[p] ? ", inverted" : "";
      if (errors != 0) begin
        fail($sformatf("scan_out[%0d] differs in %0d of %0d cycles from scan_in %0d cycles earlier%s, it %s",
                       p, errors, last - chain_length[p] + 1, chain_length[p], inverted, measured_delay(p, last)));
      end else begin
        $display("[scan_shift] chain %0d: %0d bits out after %0d cycles%s, as traced",
                 p, last - chain_length[p] + 1, chain_length[p], inverted);
      end
    end

    $display("[scan_shift] %0d scan_out samples checked", checked);

    // Hold every tile scan_out, and at the top those behind a tile's gate
    held_ports = 0;
    for (int p = 0; p < SCAN_PORTS; p++) begin
      held[p] = chain_gated[p] || LEVEL == "npd_tile";
      held_ports += held[p];
    end

    // Leave shift mode away from the falling edges, where outputs are sampled
    @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    functional = 1'b1;
    $display("[scan_shift] %s: functional mode, scan_en and test_mode at 0, random inputs for %0d cycles, %0d scan_out ports to hold at 0",
             LEVEL, FUNC_CYCLES, held_ports);
    wait (func_cycles[0] >= FUNC_CYCLES && func_cycles[1] >= FUNC_CYCLES);
    functional = 1'b0;

    // Check that every held scan_out stayed at 0
    errors = 0;
    for (int p = 0; p < SCAN_PORTS; p++) begin
      if (!held[p]) continue;
      if (held_errors[p] != 0) begin
        untraced = chain_gated[p] ? "" : ", and no scan_en gate was traced on it";
        fail($sformatf("scan_out[%0d] is not held at 0 in functional mode, it reads %b in %0d of %0d cycles from cycle %0d%s",
                       p, held_value[p], held_errors[p], FUNC_CYCLES, held_first[p], untraced));
        errors++;
      end
    end
    if (errors == 0) begin
      $display("[scan_shift] %0d scan_out ports read 0 in all %0d functional cycles", held_ports, FUNC_CYCLES);
    end

    if (!failed) $display("SCAN_SHIFT PASS %s", LEVEL);
    $finish;
  end

endmodule
