// Hachioji-NPD top-level testbench
`timescale 1ns/1ps

module npd_tb;
  import npd_pkg::*;

  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS = 40.0;
  localparam int CFG_RESET_CYCLES = 3;
  localparam int PACE_CYCLES = 1060;
  localparam int ROUND_CYCLES_LIMIT = 64;
  localparam int MARKER_LATENCY_LIMIT = 160;
  localparam int STALL_LIMIT = 20000;
  localparam int MAX_SEGMENTS = 64;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_ROUNDS_IN = 16'h0002;
  localparam logic [15:0] ADDR_ROUNDS_OUT = 16'h0003;
  localparam logic [15:0] ADDR_PARAMS = 16'h0004;

  // ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         syn_valid = 1'b0;
  logic         syn_first = 1'b0;
  logic [127:0] syn_data = '0;
  logic         syn_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [SCAN_PORTS-1:0] scan_out;

  npd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .syn_valid (syn_valid),
    .syn_first (syn_first),
    .syn_data  (syn_data),
    .syn_ready (syn_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ({SCAN_PORTS{1'b0}}),
    .scan_out  (scan_out)
  );

  // run state
  string test_name = "";
  bit failed = 1'b0;
  real period_ns = 0.943;
  longint cycle = 0;
  longint max_cycles = 0;
  realtime last_clk_rise = 0;

  function automatic void fail(string reason);
    if (failed) return;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // clocks
  initial begin : core_clock
    int period_ps;
    realtime high, low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin : register_clock
    int phase_ps;
    if (!$value$plusargs("cfg_phase_ps=%d", phase_ps)) phase_ps = 3170;
    #(phase_ps / 1000.0);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise = $realtime;
  end

  // site map
  bit used_site [1024];

  initial begin
    for (int s = 0; s < 1024; s++) begin
      int r, c;
      r = s / 32;
      c = s % 32;
      if (c < 16) used_site[s] = (r % 2 == 0) ? (c != 0) : (c != 15);
      else used_site[s] = (r >= 1 && r <= 30);
    end
  end

  // case files
  string case_dir = "tests/cases";
  int seg_count = 0;
  int seg_regs [MAX_SEGMENTS];
  int seg_beats [MAX_SEGMENTS];
  int seg_expect [MAX_SEGMENTS];
  int seg_flags [MAX_SEGMENTS];
  int regs_base [MAX_SEGMENTS];
  int beats_base [MAX_SEGMENTS];
  int expect_base [MAX_SEGMENTS];
  logic [47:0] case_regs [$];
  logic [128:0] case_beats [$];
  logic [63:0] case_expect [$];

  function automatic logic [191:0] parse_hex(string line, output int digits);
    logic [191:0] value;
    value = '0;
    digits = 0;
    for (int i = 0; i < line.len(); i++) begin
      byte ch;
      logic [3:0] d;
      ch = line.getc(i);
      if (ch >= "0" && ch <= "9") d = 4'(ch - "0");
      else if (ch >= "a" && ch <= "f") d = 4'(ch - "a" + 10);
      else if (ch >= "A" && ch <= "F") d = 4'(ch - "A" + 10);
      else continue;
      value = {value[187:0], d};
      digits++;
    end
    return value;
  endfunction

  function automatic int open_case_file(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) fail($sformatf("cannot read %s", name));
    return fd;
  endfunction

  task automatic read_hex_file(string name, int width_digits, int count, ref logic [191:0] values [$]);
    int fd, digits;
    string line;
    values.delete();
    fd = open_case_file(name);
    while ($fgets(line, fd) != 0) begin
      logic [191:0] v;
      v = parse_hex(line, digits);
      if (digits == 0) continue;
      if (digits != width_digits) fail($sformatf("%s: line %0d has %0d digits", name, values.size() + 1, digits));
      values.push_back(v);
    end
    $fclose(fd);
    if (values.size() != count) fail($sformatf("%s: %0d lines, sizes.hex says %0d", name, values.size(), count));
  endtask

  task automatic load_case(string name);
    string dir, line;
    int fd;
    logic [191:0] values [$];
    dir = {case_dir, "/", name};
    seg_count = 0;
    case_regs.delete();
    case_beats.delete();
    case_expect.delete();

    // read segment sizes
    fd = open_case_file({dir, "/sizes.hex"});
    while ($fgets(line, fd) != 0) begin
      int regs, beats, expected, flags;
      if (line.len() < 8) continue;
      if ($sscanf(line, "%h %h %h %h", regs, beats, expected, flags) != 4) fail({"bad line in sizes.hex: ", line});
      if (seg_count == MAX_SEGMENTS) fail("too many segments");
      seg_regs[seg_count] = regs;
      seg_beats[seg_count] = beats;
      seg_expect[seg_count] = expected;
      seg_flags[seg_count] = flags;
      seg_count++;
    end
    $fclose(fd);

    // read each segment
    for (int n = 0; n < seg_count; n++) begin
      regs_base[n] = case_regs.size();
      beats_base[n] = case_beats.size();
      expect_base[n] = case_expect.size();
      if (seg_regs[n] > 0) begin
        read_hex_file($sformatf("%s/regs_%0d.hex", dir, n), 12, seg_regs[n], values);
        foreach (values[i]) case_regs.push_back(values[i][47:0]);
      end
      if (seg_beats[n] > 0) begin
        read_hex_file($sformatf("%s/beats_%0d.hex", dir, n), 33, seg_beats[n], values);
        foreach (values[i]) case_beats.push_back(values[i][128:0]);
      end
      if (seg_expect[n] > 0) begin
        read_hex_file($sformatf("%s/expect_%0d.hex", dir, n), 16, seg_expect[n], values);
        foreach (values[i]) case_expect.push_back(values[i][63:0]);
      end
    end
    note($sformatf("case %s: %0d segments, %0d writes, %0d beats, %0d expected beats",
                   name, seg_count, case_regs.size(), case_beats.size(), case_expect.size()));
  endtask

  // core clock side: reset pin, syndrome source, matcher sink, scoreboard
  typedef enum int {SRC_BURST, SRC_PACED, SRC_GAPS} source_mode_t;
  typedef enum int {SINK_ALWAYS, SINK_RANDOM, SINK_STALL, SINK_LONG_STALLS} sink_mode_t;
  typedef enum int {SB_EXACT, SB_NONE, SB_STRUCT} scoreboard_mode_t;

  logic [31:0] traffic_random = 32'h2545_f491;
  int core_reset_cycles = 43;
  int rst_edges = 0;
  bit rst_rose = 1'b0;
  bit reset_seen = 1'b0;
  int reset_id = 0;
  bit effect_valid = 1'b0;
  bit run_valid = 1'b0;
  realtime effect_time = 0;
  realtime run_time = 0;
  realtime rst_fall_time = 0;
  realtime rst_rise_time = 0;
  int rst_low_left = 64;
  bit rst_cmd = 1'b0;
  bit rst_cmd_on_req = 1'b0;
  int rst_cmd_delay = 0;
  bit rst_cmd_start_source = 1'b0;
  bit prev_req_seen = 1'b0;

  source_mode_t src_mode = SRC_BURST;
  bit src_enable = 1'b0;
  int src_gap_percent = 0;
  logic [128:0] src_list [$];
  int src_next = 0;
  longint src_pace_start = 0;
  longint src_accept_cycle [$];
  realtime src_accept_time = 0;

  sink_mode_t sink_mode = SINK_ALWAYS;
  int sink_percent = 50;
  int sink_run_left = 0;

  scoreboard_mode_t sb_mode = SB_NONE;
  bit sb_struct_after = 1'b0;
  logic [63:0] sb_expect [$];
  int sb_segment [$];
  int sb_matched = 0;
  int beats_received = 0;
  int markers_since_reset = 0;
  int marker_segment [$];
  longint marker_cycle [$];

  // bench copy of the ingress
  int track_state = 0;
  int track_beat = 0;
  int rounds_since_reset = 0;
  bit framing_expected = 1'b0;
  logic [127:0] track_partial [8];
  logic [1023:0] track_prev = '0;
  bit track_events = 1'b0;
  logic [1023:0] round_events [$];
  int round_events_first = 0;

  // structural checks
  int struct_round = 0;
  int struct_last_key = -1;
  int struct_records = 0;
  bit struct_complete = 1'b0;
  bit struct_same_tiles = 1'b0;
  int records_kept = 0;
  logic [63:0] tile_residual [16];

  // output protocol
  bit prev_res_valid = 1'b0;
  logic [63:0] prev_res_data = '0;
  bit prev_res_transfer = 1'b0;
  longint last_progress = 0;
  longint host_activity = 0;

  function automatic bit is_marker(logic [15:0] record);
    return record != 16'hFFFF && record[10:0] == 11'd0;
  endfunction

  function automatic void track_reset();
    track_state = 0;
    track_beat = 0;
    rounds_since_reset = 0;
    framing_expected = 1'b0;
    track_prev = '0;
    round_events.delete();
    round_events_first = 0;
    markers_since_reset = 0;
  endfunction

  function automatic void track_round_complete();
    logic [1023:0] masked;
    for (int b = 0; b < 8; b++) masked[128*b +: 128] = track_partial[b];
    for (int s = 0; s < 1024; s++) if (!used_site[s]) masked[s] = 1'b0;
    if (track_events) round_events.push_back(masked ^ track_prev);
    else round_events_first = rounds_since_reset + 1;
    track_prev = masked;
    rounds_since_reset++;
  endfunction

  // ingress rules of the interface, applied to every accepted beat
  function automatic void track_beat_accepted(logic first, logic [127:0] data);
    if (first) begin
      if (track_state == 1) framing_expected = 1'b1;
      track_partial[0] = data;
      track_beat = 1;
      track_state = 1;
    end else if (track_state == 1) begin
      track_partial[track_beat] = data;
      track_beat++;
      if (track_beat == 8) begin
        track_round_complete();
        track_state = 2;
        track_beat = 0;
      end
    end else if (track_state == 2) begin
      framing_expected = 1'b1;
      track_state = 0;
    end
  endfunction

  function automatic void check_structure(logic [63:0] beat);
    bit filling;
    filling = 1'b0;
    for (int n = 0; n < 4; n++) begin
      logic [15:0] record;
      int site, key, index;
      record = beat[16*n +: 16];
      if (filling) begin
        if (record != 16'hFFFF) fail($sformatf("record %0d of beat %h follows a marker but is not FFFF", n, beat));
        continue;
      end
      if (record == 16'hFFFF) fail($sformatf("FFFF before the marker in beat %h", beat));
      if (record[15:11] != 5'(struct_round)) fail($sformatf("record %h carries the wrong tag, round %0d", record, struct_round));
      if (is_marker(record)) begin
        index = struct_round - round_events_first;
        if (struct_complete && index >= 0 && index < round_events.size() &&
            $countones(round_events[index]) != struct_records)
          fail($sformatf("round %0d has %0d records for %0d events", struct_round, struct_records,
                         $countones(round_events[index])));
        if (struct_same_tiles)
          for (int t = 1; t < 16; t++)
            if (tile_residual[t] != tile_residual[0])
              fail($sformatf("round %0d: tile %0d keeps %h where tile 0 keeps %h", struct_round, t,
                             tile_residual[t], tile_residual[0]));
        for (int t = 0; t < 16; t++) tile_residual[t] = '0;
        struct_round++;
        struct_last_key = -1;
        struct_records = 0;
        filling = 1'b1;
        continue;
      end
      site = record[9:0];
      if (!used_site[site]) fail($sformatf("record %h names an unused site", record));
      if (record[10] != (site % 32 >= 16)) fail($sformatf("record %h has the wrong basis", record));
      key = ((site / 256) * 4 + (site % 32) / 8) * 64 + ((site / 32) % 8) * 8 + site % 8;
      if (key <= struct_last_key) fail($sformatf("record %h is out of order", record));
      struct_last_key = key;
      struct_records++;
      tile_residual[key / 64][key % 64] = 1'b1;
      records_kept++;
      index = struct_round - round_events_first;
      if (index >= 0 && index < round_events.size() && !round_events[index][site])
        fail($sformatf("record %h is not an event of round %0d", record, struct_round));
    end
  endfunction

  function automatic void receive_beat(logic [63:0] beat, longint at);
    beats_received++;
    for (int n = 0; n < 4; n++) if (is_marker(beat[16*n +: 16])) markers_since_reset++;
    if (sb_mode == SB_EXACT && sb_expect.size() == 0 && sb_struct_after) sb_mode = SB_STRUCT;
    case (sb_mode)
      SB_EXACT: begin
        if (sb_expect.size() == 0) fail($sformatf("unexpected residual beat %h", beat));
        if (beat !== sb_expect[0])
          fail($sformatf("residual beat %0d of segment %0d is %h, expected %h",
                         sb_matched, sb_segment[0], beat, sb_expect[0]));
        for (int n = 0; n < 4; n++)
          if (is_marker(beat[16*n +: 16])) begin
            marker_segment.push_back(sb_segment[0]);
            marker_cycle.push_back(at);
            struct_round++;
            struct_last_key = -1;
            struct_records = 0;
          end
        void'(sb_expect.pop_front());
        void'(sb_segment.pop_front());
        sb_matched++;
      end
      SB_STRUCT: check_structure(beat);
      default: ;
    endcase
  endfunction

  always @(negedge clk) begin : core_side
    longint at;
    bit in_reset, hold_exempt, progress;
    logic [159:0] noise;
    at = cycle + 1;
    progress = 1'b0;

    // reset pin bookkeeping
    rst_edges++;
    if (!rst_n && rst_edges == 3) begin
      effect_time = last_clk_rise;
      effect_valid = 1'b1;
      track_reset();
      sb_matched = 0;
      struct_round = 0;
      struct_last_key = -1;
      struct_records = 0;
    end
    if (rst_n && rst_rose && rst_edges == 3) begin
      run_time = last_clk_rise;
      run_valid = 1'b1;
    end
    if (!rst_n && rst_edges >= 4) reset_seen = 1'b1;
    in_reset = (!rst_n && rst_edges >= 4) || (rst_n && rst_rose && rst_edges <= 2);
    hold_exempt = (!rst_n && rst_edges >= 3) || (rst_n && rst_rose && rst_edges <= 2);

    // output rules
    if (reset_seen) begin
      if (in_reset && syn_ready !== 1'b0) fail("syn_ready is not 0 while the core is in reset");
      if (in_reset && res_valid !== 1'b0) fail("res_valid is not 0 while the core is in reset");
      if (!in_reset && (syn_ready === 1'bx || res_valid === 1'bx)) fail("syn_ready or res_valid is unknown");
      if (prev_res_valid && !prev_res_transfer && !hold_exempt) begin
        if (res_valid !== 1'b1) fail("res_valid fell before the beat transferred");
        if (res_data !== prev_res_data) fail("res_data changed before the beat transferred");
      end
    end

    // core reset commands
    if (rst_cmd) begin
      if (rst_cmd_on_req) begin
        if (cfg_req && !prev_req_seen) rst_cmd_on_req = 1'b0;
      end
      if (!rst_cmd_on_req) begin
        if (rst_cmd_delay == 0) begin
          rst_n = 1'b0;
          rst_edges = 0;
          rst_rose = 1'b0;
          rst_low_left = core_reset_cycles;
          rst_fall_time = $realtime;
          reset_id++;
          effect_valid = 1'b0;
          run_valid = 1'b0;
          rst_cmd = 1'b0;
        end else begin
          rst_cmd_delay--;
        end
      end
    end else if (!rst_n && rst_low_left > 0) begin
      rst_low_left--;
      if (rst_low_left == 0) begin
        rst_n = 1'b1;
        rst_edges = 0;
        rst_rose = 1'b1;
        rst_rise_time = $realtime;
        if (rst_cmd_start_source) begin
          src_enable = 1'b1;
          src_pace_start = at;
          rst_cmd_start_source = 1'b0;
        end
      end
    end
    prev_req_seen = cfg_req;

    // syndrome source
    syn_valid = 1'b0;
    if (src_enable && src_next < src_list.size()) begin
      case (src_mode)
        SRC_BURST: syn_valid = 1'b1;
        SRC_PACED: syn_valid = at >= src_pace_start + longint'(src_next / 8) * PACE_CYCLES;
        SRC_GAPS:  syn_valid = (next_random(traffic_random) % 100) >= src_gap_percent;
        default:   syn_valid = 1'b0;
      endcase
    end
    if (syn_valid) begin
      {syn_first, syn_data} = src_list[src_next];
    end else begin
      // drive noise while idle to catch data taken without syn_valid
      noise = {next_random(traffic_random), next_random(traffic_random),
               next_random(traffic_random), next_random(traffic_random), next_random(traffic_random)};
      {syn_first, syn_data} = noise[128:0];
    end
    if (syn_valid && syn_ready === 1'b1 && reset_seen) begin
      track_beat_accepted(syn_first, syn_data);
      src_accept_cycle.push_back(at);
      src_accept_time = last_clk_rise + period_ns;
      src_next++;
      progress = 1'b1;
    end

    // matcher sink
    case (sink_mode)
      SINK_ALWAYS: res_ready = 1'b1;
      SINK_RANDOM: res_ready = (next_random(traffic_random) % 100) < sink_percent;
      SINK_STALL:  res_ready = 1'b0;
      SINK_LONG_STALLS: begin
        if (sink_run_left == 0) begin
          res_ready = !res_ready;
          sink_run_left = res_ready ? 20 + next_random(traffic_random) % 200
                                    : 100 + next_random(traffic_random) % 1500;
        end
        sink_run_left--;
      end
      default: res_ready = 1'b1;
    endcase
    prev_res_valid = (res_valid === 1'b1);
    prev_res_data = res_data;
    prev_res_transfer = 1'b0;
    if (reset_seen && !in_reset && res_valid === 1'b1 && res_ready) begin
      prev_res_transfer = 1'b1;
      receive_beat(res_data, at);
      progress = 1'b1;
    end

    // watchdogs
    if (progress || host_activity >= cycle - 1) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
    if (max_cycles > 0 && cycle > max_cycles) fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
  end

  // register port host
  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_RELEASE} host_state_t;

  host_state_t host_state = HOST_IDLE;
  bit host_busy = 1'b0;
  bit host_we = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;
  realtime host_req_time = 0;
  realtime host_ack_time = 0;
  bit host_abandoned = 1'b0;
  bit host_started_in_reset = 1'b0;
  bit host_hold_for_release = 1'b0;
  int host_wait = 0;

  int cfg_rst_edges = 0;
  realtime cfg_rise_time = 0;
  int cfg_rst_left = 5;
  bit cfg_rst_cmd = 1'b0;
  int cfg_rst_cmd_delay = 0;
  bit cfg_seen = 1'b0;
  bit prev_ack = 1'b0;
  logic [31:0] prev_rdata = '0;
  int acks_this_request = 0;
  int host_reset_id = 0;
  int edges_after_effect = 0;
  int edges_after_run = 0;

  always @(negedge cfg_clk) begin : register_side
    realtime edge_time;
    bit ack_rose, ack_fell, ack_now, in_cfg_reset;
    logic [63:0] noise;
    edge_time = $realtime - CFG_PERIOD_NS / 2.0;

    // reset bookkeeping
    cfg_rst_edges++;
    if (!cfg_rst_n && cfg_rst_edges >= 3) cfg_seen = 1'b1;
    in_cfg_reset = !cfg_rst_n || cfg_rst_edges < 3;
    if (host_reset_id != reset_id) begin
      host_reset_id = reset_id;
      edges_after_effect = 0;
      edges_after_run = 0;
    end
    if (effect_valid && edge_time > effect_time) edges_after_effect++;
    if (run_valid && edge_time > run_time) edges_after_run++;

    // handshake rules
    ack_now = (cfg_ack === 1'b1);
    ack_rose = ack_now && !prev_ack;
    ack_fell = !ack_now && prev_ack;
    if (ack_rose) host_activity = cycle;
    if (cfg_seen) begin
      if (cfg_rst_n && cfg_ack === 1'bx) fail("cfg_ack is unknown");
      if (!cfg_rst_n && cfg_rst_edges >= 3 && ack_now) fail("cfg_ack is not 0 during the register port reset");
      if (ack_rose && !cfg_req && !in_cfg_reset) fail("cfg_ack rose without cfg_req");
      if (ack_fell && cfg_req && !in_cfg_reset) fail("cfg_ack fell while cfg_req was 1");
      if (ack_rose) begin
        acks_this_request++;
        if (acks_this_request > 1) fail("cfg_ack rose twice for one request");
      end
      if (ack_now && prev_ack && cfg_rdata !== prev_rdata && !in_cfg_reset)
        fail("cfg_rdata changed while cfg_ack was 1");
      if (ack_rose && effect_valid && edges_after_effect >= 5 && !(run_valid && edges_after_run >= 3))
        fail("cfg_ack rose while the port saw the core in reset");
    end
    prev_ack = ack_now;
    prev_rdata = cfg_rdata;

    // register port reset pin
    if (cfg_rst_cmd) begin
      if (cfg_rst_cmd_delay == 0) begin
        cfg_rst_n = 1'b0;
        cfg_rst_edges = 0;
        cfg_rst_left = CFG_RESET_CYCLES;
        cfg_rst_cmd = 1'b0;
      end else begin
        cfg_rst_cmd_delay--;
      end
    end else if (!cfg_rst_n && cfg_rst_left > 0) begin
      cfg_rst_left--;
      if (cfg_rst_left == 0) begin
        cfg_rst_n = 1'b1;
        cfg_rst_edges = 0;
        cfg_rise_time = $realtime;
      end
    end

    // four-phase access
    case (host_state)
      HOST_IDLE: if (host_busy && !(host_hold_for_release && (cfg_rst_cmd || !cfg_rst_n))) begin
        host_hold_for_release = 1'b0;
        cfg_we = host_we;
        cfg_addr = host_addr;
        cfg_wdata = host_we ? host_wdata : next_random(traffic_random);
        cfg_req = 1'b1;
        acks_this_request = 0;
        host_req_time = $realtime;
        host_started_in_reset = !cfg_rst_n;
        host_abandoned = 1'b0;
        host_wait = 0;
        host_state = HOST_WAIT_ACK;
      end
      HOST_WAIT_ACK: begin
        if (ack_now) begin
          host_rdata = cfg_rdata;
          host_ack_time = edge_time;
          cfg_req = 1'b0;
          host_wait = 0;
          host_state = HOST_WAIT_RELEASE;
        end else if (!cfg_rst_n && !host_started_in_reset) begin
          // drop a request cut by the register port reset, the caller decides how to repeat it
          cfg_req = 1'b0;
          host_abandoned = 1'b1;
          host_busy = 1'b0;
          host_state = HOST_IDLE;
        end else if (++host_wait > 1000) begin
          fail($sformatf("no cfg_ack for the access to %h", host_addr));
        end
      end
      HOST_WAIT_RELEASE: begin
        if (!ack_now) begin
          host_busy = 1'b0;
          host_state = HOST_IDLE;
          host_activity = cycle;
        end else if (++host_wait > 1000) begin
          fail("cfg_ack stayed 1 after cfg_req fell");
        end
      end
      default: host_state = HOST_IDLE;
    endcase
    if (host_state == HOST_IDLE) begin
      noise = {next_random(traffic_random), next_random(traffic_random)};
      {cfg_we, cfg_addr, cfg_wdata} = noise[48:0];
    end
  end

  // control helpers
  logic [31:0] control_random = 32'h9e37_79b9;
  logic [31:0] ctrl_value = '0;

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reg_access(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    do begin
      wait (!host_busy);
      host_we = we;
      host_addr = addr;
      host_wdata = wdata;
      host_busy = 1'b1;
      wait (!host_busy);
    end while (host_abandoned);
    rdata = host_rdata;
    if (we && addr == ADDR_STATUS && wdata[0]) framing_expected = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data & mask, value & mask));
  endtask

  // reset the core for the minimum time, starting after delay cycles
  task automatic core_reset(int delay = 0, bit on_req = 1'b0, bit start_source = 1'b0);
    wait (!rst_cmd && rst_n);
    rst_cmd_delay = delay;
    rst_cmd_on_req = on_req;
    rst_cmd_start_source = start_source;
    rst_cmd = 1'b1;
  endtask

  task automatic wait_reset_effect();
    wait (!rst_cmd && !rst_n);
    wait (effect_valid);
  endtask

  task automatic wait_core_running();
    wait (!rst_cmd && rst_n && rst_rose && rst_edges >= 4);
  endtask

  task automatic cfg_reset(int delay = 0);
    wait (!cfg_rst_cmd && cfg_rst_n);
    cfg_rst_cmd_delay = delay;
    cfg_rst_cmd = 1'b1;
  endtask

  task automatic wait_cfg_running();
    wait (!cfg_rst_cmd && cfg_rst_n && cfg_rst_edges >= 3);
  endtask

  task automatic start_bench();
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 0;
    core_reset_cycles = int'($ceil(CORE_RESET_NS / period_ns));
    wait (rst_n && cfg_rst_n);
    wait_core_running();
    wait_cfg_running();
    // leave the port idle for a while, so that a spurious cfg_ack shows
    repeat (20) @(negedge cfg_clk);
    note($sformatf("resets released, clk %0.3f ns, core reset %0d cycles", period_ns, core_reset_cycles));
  endtask

  // case playback
  task automatic apply_writes(int seg, bit weights, bit others);
    for (int i = 0; i < seg_regs[seg]; i++) begin
      logic [47:0] entry;
      bit is_weight;
      entry = case_regs[regs_base[seg] + i];
      is_weight = entry[47:40] == 8'h10;
      if ((is_weight && weights) || (!is_weight && others)) begin
        reg_write(entry[47:32], entry[31:0]);
        if (entry[47:32] == ADDR_CTRL) ctrl_value = entry[31:0];
      end
    end
  endtask

  task automatic expect_segment(int seg);
    for (int i = 0; i < seg_expect[seg]; i++) begin
      sb_expect.push_back(case_expect[expect_base[seg] + i]);
      sb_segment.push_back(seg);
    end
  endtask

  task automatic load_source(int first, int count, source_mode_t mode);
    src_enable = 1'b0;
    src_list.delete();
    for (int i = 0; i < count; i++) src_list.push_back(case_beats[first + i]);
    src_next = 0;
    src_mode = mode;
    src_accept_cycle.delete();
  endtask

  task automatic start_source();
    src_pace_start = cycle + 1;
    src_enable = 1'b1;
  endtask

  task automatic wait_segment_done(int seg);
    int last_report;
    last_report = 0;
    while (src_next < src_list.size() || sb_expect.size() > 0) begin
      cycles(64);
      if (sb_matched - last_report >= 512) begin
        last_report = sb_matched;
        note($sformatf("segment %0d: %0d of %0d beats sent, %0d residual beats matched",
                       seg, src_next, src_list.size(), sb_matched));
      end
    end
  endtask

  task automatic play_segment(int seg, source_mode_t mode);
    string after_reset;
    after_reset = seg_flags[seg][0] ? ", after a core reset" : "";
    note($sformatf("segment %0d: %0d writes, %0d beats, %0d expected beats%s", seg, seg_regs[seg],
                   seg_beats[seg], seg_expect[seg], after_reset));
    if (seg_flags[seg][0]) begin
      core_reset();
      wait_core_running();
      repeat (20) @(negedge cfg_clk);
    end
    apply_writes(seg, 1'b1, 1'b1);
    sb_mode = SB_EXACT;
    expect_segment(seg);
    load_source(beats_base[seg], seg_beats[seg], mode);
    start_source();
    wait_segment_done(seg);
    note($sformatf("segment %0d done: %0d residual beats matched", seg, seg_expect[seg]));
  endtask

  task automatic play_case(source_mode_t mode);
    for (int seg = 0; seg < seg_count; seg++) play_segment(seg, mode);
  endtask

  task automatic check_counters(string what);
    expect_reg(ADDR_ROUNDS_IN, '1, rounds_since_reset, {what, ", ROUNDS_IN"});
    expect_reg(ADDR_ROUNDS_OUT, '1, markers_since_reset, {what, ", ROUNDS_OUT"});
    expect_reg(ADDR_STATUS, 32'h1, 32'(framing_expected), {what, ", STATUS.framing_error"});
  endtask

  // random traffic with no expected output
  task automatic load_random_traffic(int beats);
    src_enable = 1'b0;
    src_list.delete();
    for (int i = 0; i < beats; i++) begin
      logic [127:0] data;
      logic first;
      first = (i % 8 == 0) ? (next_random(control_random) % 16 != 0) : (next_random(control_random) % 32 == 0);
      for (int w = 0; w < 4; w++)
        data[32*w +: 32] = next_random(control_random) & next_random(control_random) & next_random(control_random);
      src_list.push_back({first, data});
    end
    src_next = 0;
    src_mode = SRC_GAPS;
    src_gap_percent = 20;
    src_accept_cycle.delete();
  endtask

  function automatic void finish_pass();
    if (failed) return;
    note($sformatf("run %s done after %0d clk cycles", test_name, cycle));
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic string case_name(string fallback);
    string name;
    if (!$value$plusargs("case=%s", name)) name = fallback;
    return name;
  endfunction

  bit random_writes = 1'b0;
  bit stop_random_writes = 1'b0;

  function automatic void flush_expected();
    sb_expect.delete();
    sb_segment.delete();
  endfunction

  // workload: burst for the throughput figure, paced rounds for the latency figure
  task automatic run_workload();
    int first, last, count, worst, rounds, round_cycles;
    real mean;
    load_case(case_name("workload"));
    if (seg_count < 2) fail("the workload case needs a burst and a paced segment");
    expect_reg(ADDR_PARAMS, 32'hF, HIDDEN_UNITS, "PARAMS");
    sink_mode = SINK_ALWAYS;

    play_segment(0, SRC_BURST);
    first = -1;
    count = 0;
    foreach (marker_segment[i])
      if (marker_segment[i] == 0) begin
        if (first < 0) first = i;
        last = i;
        count++;
      end
    if (count < 2) fail("the burst produced fewer than two end markers");
    // round to whole cycles, because the first and last markers shift with the record counts of their rounds
    mean = real'(marker_cycle[last] - marker_cycle[first]) / real'(count - 1);
    note($sformatf("burst: %0d rounds, %0d end markers over %0d cycles, mean %0.3f",
                   seg_beats[0] / 8, count, marker_cycle[last] - marker_cycle[first], mean));
    round_cycles = int'(mean);
    $display("FIGURE round_cycles %0d", round_cycles);

    play_segment(1, SRC_PACED);
    rounds = seg_beats[1] / 8;
    worst = 0;
    count = 0;
    foreach (marker_segment[i])
      if (marker_segment[i] == 1) begin
        int latency;
        if (8 * count + 7 >= src_accept_cycle.size()) fail("more end markers than paced rounds");
        latency = int'(marker_cycle[i] - src_accept_cycle[8 * count + 7]);
        if (latency > worst) worst = latency;
        count++;
      end
    if (count != rounds) fail($sformatf("%0d end markers for %0d paced rounds", count, rounds));
    $display("FIGURE marker_latency %0d", worst);

    for (int seg = 2; seg < seg_count; seg++) play_segment(seg, SRC_BURST);
    check_counters("after the workload");
    note($sformatf("%0d rounds and %0d residual beats since the reset", rounds_since_reset, beats_received));
    if (rounds_since_reset <= 64 || beats_received <= 1024)
      fail("the workload case does not reuse the syndrome buffer and the residual queue");
    if (round_cycles > ROUND_CYCLES_LIMIT) fail($sformatf("round_cycles %0d is above %0d", round_cycles, ROUND_CYCLES_LIMIT));
    if (worst > MARKER_LATENCY_LIMIT) fail($sformatf("marker_latency %0d is above %0d", worst, MARKER_LATENCY_LIMIT));
  endtask

  // cut the running segment with a core reset, then play segment seg from the first cycle after it
  task automatic cut_into_segment(int seg);
    int lead;
    core_reset(0, 1'b0, 1'b1);
    wait_reset_effect();
    src_enable = 1'b0;
    note($sformatf("reset in effect after %0d beats sent, output so far a prefix of the expected beats", src_next));
    flush_expected();
    sb_mode = SB_EXACT;
    expect_segment(seg);

    // offer beats up to the first syn_first at once, the rest after the writes
    lead = 0;
    while (lead < seg_beats[seg] - 1 && !case_beats[beats_base[seg] + lead][128]) lead++;
    load_source(beats_base[seg], lead + 1, SRC_GAPS);
    wait (rst_n);
    wait (!random_writes);
    apply_writes(seg, 1'b1, 1'b1);
    for (int i = lead + 1; i < seg_beats[seg]; i++) src_list.push_back(case_beats[beats_base[seg] + i]);
    wait_segment_done(seg);
    note($sformatf("segment %0d matched after the reset", seg));
  endtask

  // core reset alone: mid-traffic, then from a random state
  task automatic run_reset_core();
    load_case(case_name("reset"));
    if (seg_count < 4 || !seg_flags[1][0] || !seg_flags[3][0]) fail("the reset case needs reset flags on segments 1 and 3");
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    src_gap_percent = 10;

    // cut segment 0 in the middle of a round
    apply_writes(0, 1'b1, 1'b1);
    sb_mode = SB_EXACT;
    expect_segment(0);
    load_source(beats_base[0], seg_beats[0], SRC_GAPS);
    src_gap_percent = 50;
    start_source();
    wait (src_next >= seg_beats[0] / 2 && sb_matched > 0);
    wait (src_next % 8 == 3 || src_next == src_list.size());
    src_gap_percent = 10;
    note($sformatf("core reset in mid-traffic, %0d residual beats matched", sb_matched));
    cut_into_segment(1);
    check_counters("after the mid-traffic reset");

    // with no CTRL write after a reset, every event must pass through
    reg_write(ADDR_CTRL, 32'h31);
    core_reset();
    wait_core_running();
    repeat (20) @(negedge cfg_clk);
    track_events = 1'b1;
    struct_complete = 1'b1;
    sb_mode = SB_STRUCT;
    flush_expected();
    load_source(beats_base[0], 48, SRC_BURST);
    start_source();
    wait (src_next == src_list.size());
    wait (markers_since_reset == rounds_since_reset - 1);
    expect_reg(ADDR_CTRL, '1, 0, "CTRL after a core reset");
    check_counters("after the pass-through rounds");
    note($sformatf("%0d rounds passed every event through after the reset", rounds_since_reset - 1));
    track_events = 1'b0;
    struct_complete = 1'b0;
    play_segment(2, SRC_GAPS);

    // random traffic and CTRL writes, reset at a random time
    sb_mode = SB_NONE;
    flush_expected();
    load_random_traffic(320 + next_random(control_random) % 320);
    start_source();
    random_writes = 1'b1;
    fork
      while (random_writes) begin
        reg_write(ADDR_CTRL, next_random(control_random) & 32'hF1);
        if (random_writes) reg_write(ADDR_STATUS, 32'h1);
        if (stop_random_writes) random_writes = 1'b0;
      end
    join_none
    cycles(200 + next_random(control_random) % 1200);
    note($sformatf("core reset from random traffic after %0d beats", src_next));

    // a write still in flight may be carried out after the reset, before the segment's own writes
    stop_random_writes = 1'b1;
    cut_into_segment(3);
    check_counters("after the random-state reset");
  endtask

  task automatic check_access(int kind, logic [47:0] weight);
    case (kind)
      0: if (host_rdata[3:0] !== 4'(HIDDEN_UNITS)) fail($sformatf("PARAMS reads %h", host_rdata));
      1: if (host_rdata !== ctrl_value) fail($sformatf("CTRL reads %h, expected %h", host_rdata, ctrl_value));
      default: ;
    endcase
  endtask

  task automatic post_access(int kind, logic [47:0] weight);
    wait (!host_busy);
    case (kind)
      0: begin host_we = 1'b0; host_addr = ADDR_PARAMS; end
      1: begin host_we = 1'b0; host_addr = ADDR_CTRL; end
      2: begin host_we = 1'b1; host_addr = ADDR_CTRL; host_wdata = ctrl_value; end
      default: if (weight != 0) begin
        host_we = 1'b1;
        host_addr = weight[47:32];
        host_wdata = weight[31:0];
      end else begin
        host_we = 1'b1;
        host_addr = ADDR_CTRL;
        host_wdata = ctrl_value;
      end
    endcase
    host_busy = 1'b1;
  endtask

  // register port reset alone, while the streams run
  task automatic run_reset_cfg();
    logic [47:0] weight;
    string outcome;
    load_case(case_name("workload"));
    apply_writes(0, 1'b1, 1'b1);
    weight = '0;
    for (int i = 0; i < seg_regs[0]; i++)
      if (case_regs[regs_base[0] + i][47:40] == 8'h10) weight = case_regs[regs_base[0] + i];
    sb_mode = SB_EXACT;
    expect_segment(0);
    load_source(beats_base[0], seg_beats[0], SRC_GAPS);
    src_gap_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    start_source();
    cycles(300);

    // sweep the reset start over the cycles of an access
    for (int k = 0; k < 8; k++)
      for (int idle = 0; idle < 2; idle++) begin
        int kind, other;
        kind = k % 4;
        other = (kind == 0) ? 1 : 0;
        post_access(kind, weight);
        wait (cfg_req);
        cfg_reset(k);
        wait (!host_busy);
        if (!host_abandoned) check_access(kind, weight);
        outcome = host_abandoned ? "cut" : "completed before the reset";
        note($sformatf("register port reset %0d cycles into access %0d: %s", k, kind, outcome));

        // a different read in the first cycle after the reset, or after 20 idle cycles
        if (idle) begin
          wait_cfg_running();
          repeat (20) @(negedge cfg_clk);
        end
        host_hold_for_release = 1'b1;
        post_access(other, weight);
        wait (!host_busy);
        if (host_abandoned) fail("an access after the register port reset was cut");
        check_access(other, weight);

        // repeat the access
        post_access(kind, weight);
        wait (!host_busy);
        check_access(kind, weight);
        wait_cfg_running();
        cycles(50 + next_random(control_random) % 100);
      end
    if (ctrl_value == 0 && weight == 0) note("segment 0 writes neither CTRL nor a weight");

    wait_segment_done(0);
    for (int seg = 1; seg < seg_count && !seg_flags[seg][0]; seg++) play_segment(seg, SRC_GAPS);
    expect_reg(ADDR_CTRL, '1, ctrl_value, "CTRL after the register port resets");
    check_counters("after the register port resets");
  endtask

  // both resets at their minimum lengths, with different starts
  task automatic run_reset_both();
    bit core_first [5] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
    int later_start_ns [5] = '{0, 0, 20, 20, 10};
    load_case(case_name("reset"));
    apply_writes(0, 1'b1, 1'b1);
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    for (int p = 0; p < 5; p++) begin
      logic [31:0] value;
      realtime later;

      // random traffic for the resets to land in
      sb_mode = SB_NONE;
      flush_expected();
      load_random_traffic(200);
      start_source();
      cycles(150 + next_random(control_random) % 100);

      // the second reset starts later_start_ns after the first, to within one cycle of its clock
      if (core_first[p]) begin
        core_reset();
        wait (!rst_n);
        cfg_reset(later_start_ns[p] / 10);
      end else begin
        cfg_reset();
        wait (!cfg_rst_n);
        core_reset(int'(later_start_ns[p] / period_ns));
      end
      wait (!rst_n && !cfg_rst_n);
      src_enable = 1'b0;
      value = {24'd0, 4'(p + 3), 3'd0, 1'b1};
      note($sformatf("both resets low, %s reset %0d ns after the %s reset", core_first[p] ? "port" : "core",
                     later_start_ns[p], core_first[p] ? "core" : "port"));
      reg_write(ADDR_CTRL, value);
      later = (rst_rise_time > cfg_rise_time) ? rst_rise_time : cfg_rise_time;
      if (rst_n !== 1'b1 || cfg_rst_n !== 1'b1 || host_ack_time < later)
        fail("a request made during both resets was acknowledged before they ended");
      ctrl_value = value;
      expect_reg(ADDR_CTRL, '1, value, "CTRL written during both resets");
      expect_reg(ADDR_ROUNDS_IN, '1, 0, "ROUNDS_IN after both resets");
      expect_reg(ADDR_ROUNDS_OUT, '1, 0, "ROUNDS_OUT after both resets");
      expect_reg(ADDR_STATUS, 32'h0000_7F01, 0, "STATUS after both resets");
    end

    // the core must come back clean
    apply_writes(0, 1'b0, 1'b1);
    play_segment(0, SRC_GAPS);
    check_counters("after both resets");
  endtask

  // raise the next request when the first clk negedge after it falls in the given third of a clk cycle
  task automatic align_request(int third);
    forever begin
      realtime raise, lag;
      @(posedge cfg_clk);
      raise = $realtime + CFG_PERIOD_NS / 2.0;
      lag = $ceil(raise / period_ns) * period_ns - raise;
      if (int'($floor(3.0 * lag / period_ns)) == third) break;
    end
  endtask

  // core reset in every clk cycle of a CTRL write and of a CTRL read
  task automatic run_reset_transfer();
    int span, early, late;
    logic [31:0] data;
    sink_mode = SINK_ALWAYS;

    // measure an access without a reset
    reg_write(ADDR_CTRL, 32'h11);
    span = int'($ceil((host_ack_time - host_req_time) / period_ns)) + 2;
    note($sformatf("CTRL write takes %0d clk cycles from cfg_req to cfg_ack", span - 2));
    core_reset();
    wait_core_running();

    // writes, at three phases of cfg_clk against clk
    for (int third = 0; third < 3; third++) begin
      early = 0;
      late = 0;
      for (int k = 0; k <= span; k++) begin
        logic [31:0] value;
        value = {24'd0, 4'(k % 15 + 1), 3'd0, 1'b1};
        core_reset(k, 1'b1);
        align_request(third);
        reg_write(ADDR_CTRL, value);
        wait_core_running();
        if (host_ack_time < rst_rise_time) begin
          early++;
          expect_reg(ADDR_CTRL, '1, 0, $sformatf("write acknowledged before the reset ended, start %0d", k));
        end else begin
          late++;
          expect_reg(ADDR_CTRL, '1, value, $sformatf("write acknowledged after the reset ended, start %0d", k));
        end
      end
      note($sformatf("CTRL writes at phase %0d: %0d undone by the reset, %0d carried out after it", third, early, late));
      if (early == 0 || late == 0) fail("the write sweep did not reach both outcomes");
    end

    // reads, with the phase turning from trial to trial
    early = 0;
    late = 0;
    for (int k = 0; k <= span; k++) begin
      logic [31:0] value;
      value = {24'd0, 4'(k % 15 + 1), 3'd0, 1'b1};
      reg_write(ADDR_CTRL, value);
      core_reset(k, 1'b1);
      align_request(k % 3);
      reg_read(ADDR_CTRL, data);
      wait_core_running();
      if (host_ack_time < rst_rise_time) begin
        early++;
        if (data !== value) fail($sformatf("read acknowledged before the reset ended returns %h, start %0d", data, k));
      end else begin
        late++;
        if (data !== 0) fail($sformatf("read acknowledged after the reset ended returns %h, start %0d", data, k));
      end
    end
    note($sformatf("CTRL reads: %0d before the reset, %0d after it", early, late));
    if (early == 0 || late == 0) fail("the read sweep did not reach both outcomes");
    expect_reg(ADDR_PARAMS, 32'hF, HIDDEN_UNITS, "PARAMS after the sweep");
  endtask

  // full residual queue and full syndrome buffer
  task automatic run_backpressure();
    int fills, last_round;
    load_case(case_name("dense"));
    apply_writes(0, 1'b1, 1'b1);
    track_events = 1'b1;
    sb_mode = SB_EXACT;
    sb_struct_after = 1'b1;
    expect_segment(0);

    // repeat the last round so that enough rounds follow to fill the buffer
    load_source(beats_base[0], seg_beats[0], SRC_BURST);
    last_round = beats_base[0] + seg_beats[0] - 8;
    for (int r = 0; r < 72; r++)
      for (int b = 0; b < 8; b++) src_list.push_back(case_beats[last_round + b]);
    sink_mode = SINK_STALL;
    start_source();

    fills = 0;
    while (src_next < src_list.size()) begin
      int low;
      logic [31:0] status;
      bit rose;

      // Stall until syn_ready has stayed low for 2,000 cycles. Every pass frees
      // a buffer round and raises syn_ready within a few hundred cycles while
      // the residual queue takes beats, so only a full queue holds it low.
      low = 0;
      while (low < 2000 && src_next < src_list.size()) begin
        cycles(1);
        low = (syn_ready === 1'b0) ? low + 1 : 0;
      end
      if (low < 2000) break;
      fills++;
      for (int r = 0; r < 3; r++) begin
        rose = 1'b0;
        fork
          reg_read(ADDR_STATUS, status);
          begin
            wait (host_busy);
            while (host_busy) begin
              cycles(1);
              if (syn_ready !== 1'b0) rose = 1'b1;
            end
          end
        join
        if (!rose && (status[14:8] < 63 || status[14:8] > 64))
          fail($sformatf("syn_ready is 0 with %0d rounds waiting", status[14:8]));
        note($sformatf("stall %0d: syn_ready 0, %0d rounds waiting, %0d beats sent, %0d received",
                       fills, status[14:8], src_next, beats_received));
      end

      // drain with long stalls, then stall again
      sink_mode = SINK_LONG_STALLS;
      sink_run_left = 0;
      cycles(3000);
      sink_mode = SINK_STALL;
    end
    if (fills == 0) fail("the syndrome buffer never filled, so syn_ready never fell");

    sink_mode = SINK_ALWAYS;
    wait (src_next == src_list.size());
    wait (markers_since_reset == rounds_since_reset - 1);
    note($sformatf("%0d rounds, %0d beats matched, repeated rounds checked for structure", rounds_since_reset,
                   seg_expect[0]));
    check_counters("after the stalls");
    sb_struct_after = 1'b0;
    track_events = 1'b0;
  endtask

  task automatic run_dense();
    load_case(case_name("dense"));
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    src_gap_percent = 10;
    play_case(SRC_GAPS);
    check_counters("after the dense case");
  endtask

  task automatic run_boundary();
    load_case(case_name("boundary"));
    sink_mode = SINK_ALWAYS;
    play_case(SRC_BURST);
    check_counters("after the boundary case");
  endtask

  task automatic run_enable();
    load_case(case_name("enable"));
    sink_mode = SINK_RANDOM;
    sink_percent = 75;
    play_case(SRC_BURST);
    check_counters("after the enable case");
  endtask

  // one weight write inside a pass, then the case by the segment rule
  task automatic run_weights();
    logic [47:0] entry, changed;
    int tail_rounds;
    load_case(case_name("weights"));
    sink_mode = SINK_ALWAYS;

    // pick a word of segment 0 that segment 1 changes
    changed = '0;
    for (int i = 0; i < seg_regs[0] && changed == 0; i++) begin
      entry = case_regs[regs_base[0] + i];
      if (entry[47:40] == 8'h10 && seg_count > 1)
        for (int j = 0; j < seg_regs[1]; j++)
          if (case_regs[regs_base[1] + j][47:32] == entry[47:32] && case_regs[regs_base[1] + j][31:0] != entry[31:0])
            changed = case_regs[regs_base[1] + j];
    end
    if (changed == 0) fail("segment 1 of the weights case changes no weight of segment 0");

    // segment 0 writes with that word at its segment 1 value
    for (int i = 0; i < seg_regs[0]; i++) begin
      entry = case_regs[regs_base[0] + i];
      if (entry[47:32] == changed[47:32]) reg_write(changed[47:32], changed[31:0]);
      else reg_write(entry[47:32], entry[31:0]);
      if (entry[47:32] == ADDR_CTRL) ctrl_value = entry[31:0];
    end

    // passes run back to back, so the write lands inside one
    track_events = 1'b1;
    sb_mode = SB_STRUCT;
    tail_rounds = (seg_beats[0] / 8 < 16) ? seg_beats[0] / 8 : 16;
    load_source(beats_base[0], 8 * tail_rounds, SRC_BURST);
    start_source();
    wait (src_next >= 40);
    for (int i = 0; i < seg_regs[0]; i++)
      if (case_regs[regs_base[0] + i][47:32] == changed[47:32]) entry = case_regs[regs_base[0] + i];
    reg_write(entry[47:32], entry[31:0]);
    note($sformatf("weight %h written back to %h during a pass, %0d beats sent", entry[47:32], entry[31:0], src_next));
    wait (src_next == src_list.size());
    wait (markers_since_reset == rounds_since_reset - 1);
    note($sformatf("%0d rounds around the write passed the structural checks", tail_rounds));
    track_events = 1'b0;

    // every later pass must use the value written during traffic
    core_reset();
    wait_core_running();
    apply_writes(0, 1'b0, 1'b1);
    sb_mode = SB_EXACT;
    expect_segment(0);
    load_source(beats_base[0], seg_beats[0], SRC_BURST);
    start_source();
    wait_segment_done(0);
    note("segment 0 matched with the weight written during traffic");
    for (int seg = 1; seg < seg_count; seg++) play_segment(seg, SRC_BURST);
    check_counters("after the weights case");

    // the last weights at several shifts, the same rounds in every tile
    for (int shift = 0; shift < 4; shift++) begin
      int events;
      core_reset();
      wait_core_running();
      reg_write(ADDR_CTRL, {24'd0, 4'(shift), 3'd0, 1'b1});
      track_events = 1'b1;
      struct_same_tiles = 1'b1;
      sb_mode = SB_STRUCT;
      records_kept = 0;
      send_tile_rounds(8);
      events = 0;
      for (int i = 0; i < round_events.size() - 1; i++) events += $countones(round_events[i]);
      note($sformatf("shift %0d: the same residuals in all sixteen tiles, %0d of %0d events kept",
                     shift, records_kept, events));
    end
    struct_same_tiles = 1'b0;
    track_events = 1'b0;
  endtask

  // identical rounds inside every tile, away from its edges, must leave identical residuals
  task automatic send_tile_rounds(int rounds);
    logic [63:0] local_state;
    logic [63:0] inner;
    inner = '0;
    for (int r = 1; r < 7; r++)
      for (int c = 1; c < 7; c++) inner[r * 8 + c] = 1'b1;
    local_state = '0;
    src_enable = 1'b0;
    src_list.delete();
    for (int n = 0; n < rounds; n++) begin
      logic [1023:0] grid;
      local_state ^= {next_random(control_random), next_random(control_random)} &
                     {next_random(control_random), next_random(control_random)} & inner;
      for (int s = 0; s < 1024; s++)
        grid[s] = local_state[((s / 32) % 8) * 8 + s % 8];
      for (int b = 0; b < 8; b++) src_list.push_back({b == 0, grid[128 * b +: 128]});
    end
    src_next = 0;
    src_mode = SRC_BURST;
    src_accept_cycle.delete();
    start_source();
    wait (src_next == src_list.size());
    wait (markers_since_reset == rounds_since_reset - 1);
  endtask

  // hidden units in equal pairs, so that a fault in one unit of one tile moves a pair
  task automatic run_balanced();
    load_case(case_name("balanced"));
    sink_mode = SINK_ALWAYS;
    play_case(SRC_BURST);
    check_counters("after the balanced case");
  endtask

  task automatic run_framing();
    load_case(case_name("framing"));
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    src_gap_percent = 5;
    for (int seg = 0; seg < seg_count; seg++) begin
      play_segment(seg, SRC_GAPS);
      check_counters($sformatf("after framing segment %0d", seg));
    end
    if (!framing_expected) fail("the framing case leaves no framing error");
    check_counters("after the framing case");
    clear_during_errors();
    check_counters("after the clears during framing errors");
    reg_write(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_STATUS, 32'h1, 0, "STATUS.framing_error after a write of 1");
  endtask

  // Clear framing_error while every beat is a framing error, and stop the
  // errors at each clk cycle of the access in turn. The acknowledge reaches
  // cfg_ack through a two-flop synchronizer, so the clear was carried out at
  // least one cfg_clk period before cfg_ack rose, and an error accepted after
  // that must leave the flag set.
  task automatic clear_during_errors();
    int span, kept, cleared;
    logic [31:0] status;
    sink_mode = SINK_ALWAYS;

    // measure a clear without errors
    reg_write(ADDR_STATUS, 32'h1);
    span = int'($ceil((host_ack_time - host_req_time) / period_ns));
    note($sformatf("STATUS write takes %0d clk cycles from cfg_req to cfg_ack", span));

    kept = 0;
    cleared = 0;
    for (int k = 0; k <= span; k++) begin
      bit done;
      realtime last_error, ack_time;

      // syn_first on every beat, so that each one is a framing error
      src_enable = 1'b0;
      src_list.delete();
      for (int i = 0; i <= span; i++) src_list.push_back({1'b1, next_random(control_random), 96'd0});
      src_next = 0;
      src_mode = SRC_BURST;
      src_accept_cycle.delete();

      done = 1'b0;
      fork
        begin
          reg_write(ADDR_STATUS, 32'h1);
          done = 1'b1;
        end
      join_none
      wait (cfg_req);
      start_source();
      cycles(k);
      src_enable = 1'b0;
      wait (done);
      last_error = src_accept_time;
      ack_time = host_ack_time;

      reg_read(ADDR_STATUS, status);
      framing_expected = status[0];
      if (status[0]) kept++;
      else cleared++;
      if (!status[0] && last_error > ack_time - CFG_PERIOD_NS)
        fail($sformatf("framing_error cleared by a write acknowledged %0.3f ns after the last error",
                       ack_time - last_error));
    end
    note($sformatf("clears during framing errors: %0d left the flag set, %0d cleared it", kept, cleared));
    if (kept == 0 || cleared == 0) fail("the clear sweep did not reach both outcomes");
  endtask

  initial begin : control
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "") test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        traffic_random ^= 32'(seed) * 32'h0101_0101;
        control_random ^= 32'(seed) * 32'h1000_0193;
      end
    end
    note($sformatf("run %s", test_name));
    start_bench();
    case (test_name)
      "workload":       run_workload();
      "reset_core":     run_reset_core();
      "reset_cfg":      run_reset_cfg();
      "reset_both":     run_reset_both();
      "reset_transfer": run_reset_transfer();
      "backpressure":   run_backpressure();
      "dense":          run_dense();
      "boundary":       run_boundary();
      "enable":         run_enable();
      "weights":        run_weights();
      "framing":        run_framing();
      "balanced":       run_balanced();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_pass();
  end
endmodule
