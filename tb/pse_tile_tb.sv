`timescale 1ns/1ps

module pse_tile_tb;

  import pse_pkg::*;

  localparam int POOL_BYTES = 1 << 19;
  localparam int CASE_BYTES = 300000;
  localparam int RING_BASE = CASE_BYTES;
  localparam int CASE_PACKETS = 8192;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int CORE_GRACE = 8;            // clk cycles for rst_n to reach the ports
  localparam int AXIL_GRACE = 5;            // aclk cycles for s_axil_aresetn to reach the ports
  localparam int AXIL_CORE_GRACE = 8;       // aclk cycles for the core reset to reach the slave
  localparam int MAX_CANDIDATES = 4;
  localparam int AXIL_TIMEOUT = 2000;
  localparam int RESULT_TIMEOUT = 20000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  // ID register value from the Dolly-PSE interface, section Registers. It is
  // written here and not taken from pse_pkg, so that a wrong value in the
  // package shows at the ports instead of moving the bench with it.
  localparam logic [31:0] SPEC_ID = 32'h5053_4501;

  // CLOCKS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  longint cycle = 0;
  longint acycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        s_axil_aclk = ~s_axil_aclk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge s_axil_aclk) begin
    acycle <= acycle + 1;
  end

  // DUT
  logic                   rst_n = 1'b0;
  logic [255:0]           s_axis_tdata = '0;
  logic [31:0]            s_axis_tkeep = '0;
  logic                   s_axis_tlast = 1'b0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tready;
  logic [63:0]            m_result_data;
  logic                   m_result_valid;
  logic                   m_result_ready = 1'b0;
  logic                   s_axil_aresetn = 1'b0;
  logic [11:0]            s_axil_awaddr = '0;
  logic                   s_axil_awvalid = 1'b0;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_wvalid = 1'b0;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready = 1'b0;
  logic [11:0]            s_axil_araddr = '0;
  logic                   s_axil_arvalid = 1'b0;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready = 1'b0;
  logic                   scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  pse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_result_data(m_result_data),
    .m_result_valid(m_result_valid),
    .m_result_ready(m_result_ready),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0d] check failed: %s", cycle, message);
    end
  endfunction

  task automatic finish_bench();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (errors > 20 && !finished) begin
      finish_bench();
    end
  end

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // PACKET BYTES
  logic [7:0] pool [POOL_BYTES];
  int ring_pointer = RING_BASE;

  function automatic int ring_allocate(int length);
    int start;
    if (ring_pointer + length > POOL_BYTES) begin
      ring_pointer = RING_BASE;
    end
    start = ring_pointer;
    ring_pointer += length;
    return start;
  endfunction

  // REFERENCE MODEL
  // A pattern set packs value p at [128p+63:128p] and mask p at [128p+127:128p+64].
  logic [511:0] pattern_set = '0;
  logic [511:0] pattern_set_old = '0;
  bit           pattern_window = 1'b0;
  int           pattern_epoch = 0;
  logic [63:0]  table_entry [4096];
  bit           group_known [1024];
  bit           table_window = 1'b0;
  int           table_window_group = -1;
  logic [255:0] table_window_old = '0;
  int           table_epoch = 0;
  bit           walk_unknown = 1'b0;

  function automatic logic [10:0] first_offset(int start, int length, logic [63:0] value, logic [63:0] mask);
    logic [63:0] window;
    if (mask == 0) begin
      return NO_HIT;
    end
    for (int o = 0; o + 8 <= length; o++) begin
      for (int j = 0; j < 8; j++) begin
        window[8*j +: 8] = pool[start + o + j];
      end
      if (((window ^ value) & mask) == 0) begin
        return o[10:0];
      end
    end
    return NO_HIT;
  endfunction

  function automatic logic [43:0] packet_offsets(int start, int length, logic [511:0] patterns);
    logic [43:0] offsets;
    for (int p = 0; p < PATTERNS; p++) begin
      offsets[11*p +: 11] = first_offset(start, length, patterns[128*p +: 64], patterns[128*p+64 +: 64]);
    end
    return offsets;
  endfunction

  function automatic logic [127:0] packet_key(int start, int length);
    logic [127:0] key;
    for (int b = 0; b < 16; b++) begin
      key[127-8*b -: 8] = (b < length) ? pool[start + b] : 8'h00;
    end
    return key;
  endfunction

  // Returns {status, result index}. The override stands for one group that a commit in flight may not have reached yet.
  function automatic logic [13:0] walk(logic [127:0] key, int override_group, logic [255:0] override_data);
    logic [127:0] current;
    logic [63:0]  entry;
    logic [63:0]  chosen;
    int           group;
    int           best;
    int           best_length;
    int           length;
    current = key;
    group = 0;
    chosen = '0;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      best = -1;
      best_length = -1;
      if (!group_known[group] && group != override_group) begin
        walk_unknown = 1'b1;
      end
      for (int e = 0; e < 4; e++) begin
        entry = (group == override_group) ? override_data[64*e +: 64] : table_entry[4*group + e];
        length = $countones(entry[ENTRY_MASK_MSB:ENTRY_MASK_LSB]);
        if (entry[ENTRY_VALID]
            && (((current[127:104] ^ entry[ENTRY_KEY_MSB:ENTRY_KEY_LSB]) & entry[ENTRY_MASK_MSB:ENTRY_MASK_LSB]) == 0)
            && length > best_length) begin
          best = e;
          best_length = length;
          chosen = entry;
        end
      end
      if (best < 0) begin
        return {STATUS_MISS, 12'h000};
      end
      if (chosen[ENTRY_RESULT]) begin
        return {STATUS_RESULT, chosen[11:0]};
      end
      current = current << best_length;
      group = int'(chosen[9:0]);
    end
    return {STATUS_DEPTH, 12'h000};
  endfunction

  // EXPECTED RESULTS
  // Offsets and lookup each keep up to four candidates, because a commit in flight lets a packet see either side.
  logic [5:0]   expect_fixed [$];       // {sequence, truncated, after_reset}
  logic [175:0] expect_offsets [$];
  int           expect_offsets_count [$];
  logic [55:0]  expect_lookup [$];
  int           expect_lookup_count [$];
  int           expect_start [$];
  int           expect_length [$];
  logic [127:0] expect_key [$];
  int           expect_index [$];       // packet number, for messages

  function automatic void add_offsets_candidate(int position, logic [43:0] value);
    int count;
    logic [175:0] candidates;
    count = expect_offsets_count[position];
    for (int c = 0; c < count; c++) begin
      if (expect_offsets[position][44*c +: 44] == value) begin
        return;
      end
    end
    if (count == MAX_CANDIDATES) begin
      fail($sformatf("packet %0d has too many pattern sets in flight", expect_index[position]));
      return;
    end
    candidates = expect_offsets[position];
    candidates[44*count +: 44] = value;
    expect_offsets[position] = candidates;
    expect_offsets_count[position] = count + 1;
  endfunction

  function automatic void add_lookup_candidate(int position, logic [13:0] value);
    int count;
    logic [55:0] candidates;
    count = expect_lookup_count[position];
    for (int c = 0; c < count; c++) begin
      if (expect_lookup[position][14*c +: 14] == value) begin
        return;
      end
    end
    if (count == MAX_CANDIDATES) begin
      fail($sformatf("packet %0d has too many table commits in flight", expect_index[position]));
      return;
    end
    candidates = expect_lookup[position];
    candidates[14*count +: 14] = value;
    expect_lookup[position] = candidates;
    expect_lookup_count[position] = count + 1;
  endfunction

  function automatic logic [63:0] model_word(logic [5:0] fixed, logic [43:0] offsets, logic [13:0] lookup);
    return {fixed[5:2], lookup[13:12], fixed[1:0], lookup[11:0], offsets};
  endfunction

  // CASE DATA
  string       case_root = "tests/cases";
  logic [15:0] case_lengths [CASE_PACKETS];
  logic [63:0] case_expected [CASE_PACKETS];
  logic [63:0] case_patterns [8];
  logic [63:0] case_table [4096];
  int          case_count = 0;
  int          case_first_packet = 0;
  bit          case_lookup = 1'b1;       // the case's own table is loaded, so its lookup fields are compared

  // STREAM SOURCE AND RESULT SINK
  int           source_start [$];
  int           source_length [$];
  int           source_case [$];        // line of expected.hex, or -1
  int           source_beat = 0;
  int           source_gap_percent = 0;
  bit           source_pause = 1'b0;
  int           sink_mode = 0;          // 0 ready, 1 random, 2 held low
  int           sink_ready_percent = 100;
  bit           checks_on = 1'b0;

  bit           core_in_reset = 1'b1;
  longint       core_reset_fall = 0;
  int           core_resets = 0;
  bit           dut_first = 1'b1;
  bit           dut_in_packet = 1'b0;
  logic [3:0]   dut_sequence = '0;
  bit           dut_after_reset = 1'b1;
  int           packets_accepted = 0;
  int           results_received = 0;
  longint       beats_accepted = 0;
  longint       first_beat_cycle = -1;
  longint       last_beat_cycle = -1;
  longint       last_progress_cycle = 0;
  int           lost_beats = 0;
  int           seen_pattern_epoch = 0;
  int           seen_table_epoch = 0;
  bit           result_hold_valid = 1'b0;
  logic [63:0]  result_hold_data = '0;
  longint       tready_low_cycles = 0;

  function automatic void open_packet(int start, int length, int case_line);
    logic [5:0]  fixed;
    logic [43:0] offsets;
    logic [13:0] lookup;
    int          kept;
    logic [63:0] case_compare;
    case_compare = case_lookup ? '1 : 64'hF300_0FFF_FFFF_FFFF;
    kept = (length > MAX_BYTES) ? MAX_BYTES : length;
    fixed = {dut_sequence, length > MAX_BYTES, dut_after_reset};
    offsets = packet_offsets(start, kept, pattern_set);
    walk_unknown = 1'b0;
    lookup = walk(packet_key(start, kept), -1, '0);
    if (walk_unknown) begin
      fail($sformatf("packet %0d walks into a group that was never written", packets_accepted));
    end
    expect_fixed.push_back(fixed);
    expect_offsets.push_back({132'b0, offsets});
    expect_offsets_count.push_back(1);
    expect_lookup.push_back({42'b0, lookup});
    expect_lookup_count.push_back(1);
    expect_start.push_back(start);
    expect_length.push_back(kept);
    expect_key.push_back(packet_key(start, kept));
    expect_index.push_back(packets_accepted);
    if (pattern_window) begin
      add_offsets_candidate(expect_fixed.size() - 1, packet_offsets(start, kept, pattern_set_old));
    end
    if (table_window) begin
      add_lookup_candidate(expect_fixed.size() - 1, walk(packet_key(start, kept), table_window_group, table_window_old));
    end
    if (case_line >= 0 && (model_word(fixed, offsets, lookup) & case_compare) != (case_expected[case_line] & case_compare)) begin
      fail($sformatf("case packet %0d: reference model gives %h, bench scoreboard %h",
                     case_line, case_expected[case_line], model_word(fixed, offsets, lookup)));
    end
    packets_accepted++;
    dut_sequence = dut_sequence + 1'b1;
    dut_after_reset = 1'b0;
  endfunction

  logic [63:0] last_result = '0;

  function automatic void check_result(logic [63:0] word);
    logic [5:0] fixed;
    bit         offsets_ok;
    bit         lookup_ok;
    fixed = expect_fixed[0];
    offsets_ok = 1'b0;
    lookup_ok = 1'b0;
    for (int c = 0; c < expect_offsets_count[0]; c++) begin
      offsets_ok |= (word[43:0] == expect_offsets[0][44*c +: 44]);
    end
    for (int c = 0; c < expect_lookup_count[0]; c++) begin
      lookup_ok |= ({word[59:58], word[55:44]} == expect_lookup[0][14*c +: 14]);
    end
    if (word[63:60] != fixed[5:2] || word[57] != fixed[1] || word[56] != fixed[0] || !offsets_ok || !lookup_ok) begin
      fail($sformatf("result of packet %0d is %h, expected %h (%0d pattern and %0d table candidates)",
                     expect_index[0], word, model_word(fixed, expect_offsets[0][43:0], expect_lookup[0][13:0]),
                     expect_offsets_count[0], expect_lookup_count[0]));
    end
    last_result = word;
    expect_fixed.pop_front();
    expect_offsets.pop_front();
    expect_offsets_count.pop_front();
    expect_lookup.pop_front();
    expect_lookup_count.pop_front();
    expect_start.pop_front();
    expect_length.pop_front();
    expect_key.pop_front();
    expect_index.pop_front();
    results_received++;
  endfunction

  function automatic void flush_expected();
    expect_fixed.delete();
    expect_offsets.delete();
    expect_offsets_count.delete();
    expect_lookup.delete();
    expect_lookup_count.delete();
    expect_start.delete();
    expect_length.delete();
    expect_key.delete();
    expect_index.delete();
  endfunction

  always @(posedge clk) begin
    int    beats;
    int    index;
    int    count;
    logic [255:0] data;
    logic [31:0]  keep;

    // CORE RESET TRACKING
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_fall = cycle;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_resets++;
      flush_expected();
      dut_first = 1'b1;
      dut_in_packet = 1'b0;
      dut_sequence = '0;
      dut_after_reset = 1'b1;
      result_hold_valid = 1'b0;
      last_progress_cycle = cycle;
    end

    // COMMITS IN FLIGHT
    if (seen_pattern_epoch != pattern_epoch) begin
      seen_pattern_epoch = pattern_epoch;
      for (int position = 0; position < expect_fixed.size(); position++) begin
        add_offsets_candidate(position, packet_offsets(expect_start[position], expect_length[position], pattern_set));
      end
    end
    if (seen_table_epoch != table_epoch) begin
      seen_table_epoch = table_epoch;
      for (int position = 0; position < expect_fixed.size(); position++) begin
        add_lookup_candidate(position, walk(expect_key[position], -1, '0));
      end
    end

    // RESULT PORT
    if (checks_on) begin
      if (result_hold_valid && !core_in_reset && (!m_result_valid || m_result_data != result_hold_data)) begin
        fail($sformatf("result %h changed or dropped before it was taken", result_hold_data));
      end
      if (core_in_reset && cycle - core_reset_fall > CORE_GRACE && m_result_valid) begin
        fail("m_result_valid is high during the core reset");
      end
      if (m_result_valid && expect_fixed.size() == 0) begin
        fail($sformatf("result %h with no packet outstanding", m_result_data));
      end
      if (m_result_valid && m_result_ready && expect_fixed.size() > 0) begin
        check_result(m_result_data);
        last_progress_cycle = cycle;
      end
      result_hold_valid = m_result_valid && !m_result_ready && !core_in_reset;
      result_hold_data = m_result_data;
      if (expect_fixed.size() == 0) begin
        last_progress_cycle = cycle;
      end
      if (cycle - last_progress_cycle > RESULT_TIMEOUT && sink_mode != 2) begin
        fail("no result for too long");
        last_progress_cycle = cycle;
      end
    end

    // STREAM PORT
    if (checks_on) begin
      if (core_in_reset && cycle - core_reset_fall > CORE_GRACE && s_axis_tready) begin
        fail("s_axis_tready is high during the core reset");
      end
      if (!core_in_reset && dut_in_packet && !s_axis_tready) begin
        fail("s_axis_tready fell inside a packet");
      end
      if (!s_axis_tready) begin
        tready_low_cycles++;
      end
    end
    if (s_axis_tvalid && s_axis_tready) begin
      if (core_in_reset) begin
        lost_beats++;
      end else begin
        if (dut_first) begin
          open_packet(source_start[0] + BEAT_BYTES * source_beat, source_length[0] - BEAT_BYTES * source_beat,
                      (source_beat == 0) ? source_case[0] : -1);
          dut_first = 1'b0;
          dut_in_packet = 1'b1;
        end
        beats_accepted++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
      end
      if (s_axis_tlast) begin
        source_start.pop_front();
        source_length.pop_front();
        source_case.pop_front();
        source_beat = 0;
        dut_first = 1'b1;
        dut_in_packet = 1'b0;
      end else begin
        source_beat++;
      end
      s_axis_tvalid <= 1'b0;
    end

    // NEXT BEAT
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (source_start.size() > 0 && !(source_beat == 0 && source_pause)
          && random_below(100) >= source_gap_percent) begin
        beats = (source_length[0] + BEAT_BYTES - 1) / BEAT_BYTES;
        count = source_length[0] - BEAT_BYTES * source_beat;
        keep = (count >= BEAT_BYTES) ? '1 : ((32'h1 << count) - 1);
        for (int b = 0; b < BEAT_BYTES; b++) begin
          index = BEAT_BYTES * source_beat + b;
          data[8*b +: 8] = keep[b] ? pool[source_start[0] + index] : (8'h01 | 8'(random32()));
        end
        s_axis_tdata <= data;
        s_axis_tkeep <= keep;
        s_axis_tlast <= (source_beat == beats - 1);
        s_axis_tvalid <= 1'b1;
      end
    end

    // RESULT READY
    case (sink_mode)
      0: m_result_ready <= 1'b1;
      1: m_result_ready <= (random_below(100) < sink_ready_percent);
      default: m_result_ready <= 1'b0;
    endcase
  end

  // PACKET HELPERS
  function automatic void queue_packet(int start, int length, int case_line);
    source_start.push_back(start);
    source_length.push_back(length);
    source_case.push_back(case_line);
  endfunction

  // Plants a pattern in a random place now and then, so that the offsets are not all 0x7FF. Half of the copies
  // differ from the value in unmasked bits, which must not matter.
  function automatic void fill_packet(int start, int length);
    int offset;
    int pattern;
    logic [63:0] value;
    logic [63:0] mask;
    for (int b = 0; b < length; b++) begin
      pool[start + b] = 8'(random32());
    end
    for (int plant = 0; plant < 3; plant++) begin
      if (length >= 8 && random_below(100) < 60) begin
        pattern = random_below(PATTERNS);
        offset = random_below(length - 7);
        value = pattern_set[128*pattern +: 64];
        mask = pattern_set[128*pattern+64 +: 64];
        if (random_below(2) == 0) begin
          value = value ^ (random64() & ~mask);
        end
        for (int j = 0; j < 8; j++) begin
          pool[start + offset + j] = value[8*j +: 8];
        end
      end
    end
  endfunction

  function automatic void set_key(int start, int length, logic [127:0] key);
    for (int b = 0; b < 16 && b < length; b++) begin
      pool[start + b] = key[127-8*b -: 8];
    end
  endfunction

  // KEY GENERATION
  int tree_groups [$];

  // Follows random entries of the bench table so that most keys walk several levels.
  function automatic logic [127:0] random_key();
    logic [127:0] key;
    logic [63:0]  entry;
    int           position;
    int           group;
    int           e;
    key = {random64(), random64()};
    position = 0;
    group = 0;
    for (int level = 0; level < MAX_LEVELS && position < 104; level++) begin
      if (!group_known[group] || random_below(100) < 8) begin
        break;
      end
      e = random_below(4);
      entry = table_entry[4*group + e];
      if (!entry[ENTRY_VALID]) begin
        break;
      end
      for (int bit_index = 0; bit_index < STRIDE_BITS; bit_index++) begin
        if (entry[ENTRY_MASK_LSB + bit_index]) begin
          key[127 - position - (23 - bit_index)] = entry[ENTRY_KEY_LSB + bit_index];
        end
      end
      if (entry[ENTRY_RESULT]) begin
        break;
      end
      position += $countones(entry[ENTRY_MASK_MSB:ENTRY_MASK_LSB]);
      group = int'(entry[9:0]);
    end
    return key;
  endfunction

  function automatic void random_packet(int length);
    int start;
    start = ring_allocate(length);
    fill_packet(start, length);
    if (random_below(100) < 85) begin
      set_key(start, length, random_key());
    end
    queue_packet(start, length, -1);
  endfunction

  // AXI4-LITE MASTER
  logic [11:0] write_queue_address [$];
  logic [31:0] write_queue_data [$];
  logic [3:0]  write_queue_strobe [$];
  int          write_queue_skew [$];
  int          write_state = 0;
  int          write_timer = 0;
  int          write_aw_delay = 0;
  int          write_w_delay = 0;
  bit          write_aw_done = 1'b0;
  bit          write_w_done = 1'b0;
  int          writes_done = 0;
  int          writes_queued = 0;
  logic [1:0]  write_response = '0;
  bit          write_aborted = 1'b0;
  longint      write_accept_cycle = 0;

  logic [11:0] read_queue_address [$];
  int          read_state = 0;
  int          read_timer = 0;
  int          reads_done = 0;
  int          reads_queued = 0;
  logic [1:0]  read_response = '0;
  logic [31:0] read_data = '0;
  bit          read_aborted = 1'b0;
  longint      read_accept_cycle = 0;
  bit          response_random = 1'b0;

  always @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      if (write_state != 0) begin
        write_aborted = 1'b1;
        writes_done++;
        write_state = 0;
      end
      if (read_state != 0) begin
        read_aborted = 1'b1;
        reads_done++;
        read_state = 0;
      end
    end else begin

      // WRITE CHANNELS
      case (write_state)
        0: begin
          if (write_queue_address.size() > 0) begin
            s_axil_awaddr <= write_queue_address.pop_front();
            s_axil_wdata <= write_queue_data.pop_front();
            s_axil_wstrb <= write_queue_strobe.pop_front();
            write_aw_delay = (write_queue_skew[0] < 0) ? -write_queue_skew[0] : 0;
            write_w_delay = (write_queue_skew[0] > 0) ? write_queue_skew[0] : 0;
            void'(write_queue_skew.pop_front());
            s_axil_awvalid <= (write_aw_delay == 0);
            s_axil_wvalid <= (write_w_delay == 0);
            write_aw_done = 1'b0;
            write_w_done = 1'b0;
            write_aborted = 1'b0;
            write_timer = 0;
            write_state = 1;
          end
        end
        1: begin
          if (s_axil_awvalid && s_axil_awready) begin
            write_aw_done = 1'b1;
            s_axil_awvalid <= 1'b0;
          end else if (!write_aw_done && write_aw_delay > 0) begin
            write_aw_delay--;
            s_axil_awvalid <= (write_aw_delay == 0);
          end
          if (s_axil_wvalid && s_axil_wready) begin
            write_w_done = 1'b1;
            s_axil_wvalid <= 1'b0;
          end else if (!write_w_done && write_w_delay > 0) begin
            write_w_delay--;
            s_axil_wvalid <= (write_w_delay == 0);
          end
          if (write_aw_done && write_w_done) begin
            write_accept_cycle = cycle;
            write_timer = 0;
            write_state = 2;
          end
        end
        2: begin
          if (s_axil_bvalid && s_axil_bready) begin
            write_response = s_axil_bresp;
            writes_done++;
            write_state = 0;
          end
        end
        default: write_state = 0;
      endcase
      if (write_state != 0) begin
        write_timer++;
        if (write_timer > AXIL_TIMEOUT) begin
          fail($sformatf("AXI4-Lite write to %h timed out in phase %0d", s_axil_awaddr, write_state));
          write_aborted = 1'b1;
          writes_done++;
          write_state = 0;
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
        end
      end

      // READ CHANNELS
      case (read_state)
        0: begin
          if (read_queue_address.size() > 0) begin
            s_axil_araddr <= read_queue_address.pop_front();
            s_axil_arvalid <= 1'b1;
            read_aborted = 1'b0;
            read_timer = 0;
            read_state = 1;
          end
        end
        1: begin
          if (s_axil_arvalid && s_axil_arready) begin
            s_axil_arvalid <= 1'b0;
            read_accept_cycle = cycle;
            read_timer = 0;
            read_state = 2;
          end
        end
        2: begin
          if (s_axil_rvalid && s_axil_rready) begin
            read_response = s_axil_rresp;
            read_data = s_axil_rdata;
            reads_done++;
            read_state = 0;
          end
        end
        default: read_state = 0;
      endcase
      if (read_state != 0) begin
        read_timer++;
        if (read_timer > AXIL_TIMEOUT) begin
          fail($sformatf("AXI4-Lite read of %h timed out in phase %0d", s_axil_araddr, read_state));
          read_aborted = 1'b1;
          reads_done++;
          read_state = 0;
          s_axil_arvalid <= 1'b0;
        end
      end

      s_axil_bready <= !response_random || random_below(4) != 0;
      s_axil_rready <= !response_random || random_below(4) != 0;
    end
  end

  // AXI4-LITE CHECKS
  bit          axil_in_reset = 1'b1;
  longint      axil_reset_fall = 0;
  bit          write_pending = 1'b0;
  bit          read_pending = 1'b0;
  int          last_served = 0;           // 0 none, 1 write, 2 read
  int          both_waiting = 0;
  bit          bvalid_hold = 1'b0;
  logic [1:0]  bresp_hold = '0;
  bit          rvalid_hold = 1'b0;
  logic [33:0] read_hold = '0;
  int          responses_seen = 0;

  always @(posedge s_axil_aclk) begin
    bit write_accept;
    bit read_accept;
    bit core_quiet;
    write_accept = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    read_accept = s_axil_arvalid && s_axil_arready;
    core_quiet = core_in_reset && cycle - core_reset_fall > 2 * AXIL_CORE_GRACE;

    if (!s_axil_aresetn) begin
      if (!axil_in_reset) begin
        axil_in_reset = 1'b1;
        axil_reset_fall = acycle;
      end
      if (checks_on && acycle - axil_reset_fall > AXIL_GRACE
          && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
        fail("AXI4-Lite slave is not quiet in its reset");
      end
      write_pending = 1'b0;
      read_pending = 1'b0;
      last_served = 0;
      both_waiting = 0;
      bvalid_hold = 1'b0;
      rvalid_hold = 1'b0;
    end else begin
      axil_in_reset = 1'b0;
    end

    if (checks_on && !axil_in_reset) begin

      // ACCEPTANCE
      if (s_axil_awready != s_axil_wready) begin
        fail("awready and wready differ");
      end
      if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) begin
        fail("awready raised without awvalid and wvalid");
      end
      if (s_axil_arready && !s_axil_arvalid) begin
        fail("arready raised without arvalid");
      end
      if (core_quiet && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI4-Lite transfer accepted during the core reset");
      end
      if ((write_accept || read_accept) && (write_pending || read_pending)) begin
        fail("AXI4-Lite slave accepted a second transaction");
      end
      if (write_accept && read_accept) begin
        fail("AXI4-Lite slave accepted a write and a read together");
      end
      if (both_waiting >= 4 && last_served != 0 && (write_accept || read_accept)) begin
        if ((write_accept && last_served == 1) || (read_accept && last_served == 2)) begin
          fail("AXI4-Lite arbitration served the same direction twice while both waited");
        end
      end
      if (write_accept) begin
        write_pending = 1'b1;
        last_served = 1;
      end
      if (read_accept) begin
        read_pending = 1'b1;
        last_served = 2;
      end
      if (s_axil_awvalid && s_axil_wvalid && s_axil_arvalid && !write_accept && !read_accept) begin
        both_waiting++;
      end else begin
        both_waiting = 0;
      end

      // RESPONSES
      if (bvalid_hold && (!s_axil_bvalid || s_axil_bresp != bresp_hold)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (rvalid_hold && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != read_hold)) begin
        fail("rvalid, rresp or rdata changed before rready");
      end
      if (s_axil_bvalid && !write_pending) begin
        fail("bvalid with no write outstanding");
      end
      if (s_axil_rvalid && !read_pending) begin
        fail("rvalid with no read outstanding");
      end
      if (s_axil_bvalid && s_axil_bresp != OKAY && s_axil_bresp != SLVERR) begin
        fail($sformatf("bresp %b is neither OKAY nor SLVERR", s_axil_bresp));
      end
      if (s_axil_rvalid && s_axil_rresp != OKAY && s_axil_rresp != SLVERR) begin
        fail($sformatf("rresp %b is neither OKAY nor SLVERR", s_axil_rresp));
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_pending = 1'b0;
        responses_seen++;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_pending = 1'b0;
        responses_seen++;
      end
      bvalid_hold = s_axil_bvalid && !s_axil_bready;
      bresp_hold = s_axil_bresp;
      rvalid_hold = s_axil_rvalid && !s_axil_rready;
      read_hold = {s_axil_rresp, s_axil_rdata};
    end
  end

  // REGISTER ACCESS
  logic [31:0] pattern_stage [16];
  logic [31:0] data_stage [8];
  bit          data_known [8];
  logic [31:0] group_stage = '0;
  bit          group_known_stage = 1'b0;

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_aclk(int count);
    repeat (count) @(posedge s_axil_aclk);
  endtask

  task automatic write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int skew);
    write_queue_address.push_back(address);
    write_queue_data.push_back(data);
    write_queue_strobe.push_back(strobe);
    write_queue_skew.push_back(skew);
    writes_queued++;
  endtask

  task automatic write_wait(output logic [1:0] response, output bit aborted);
    while (writes_done != writes_queued) begin
      @(posedge s_axil_aclk);
    end
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic read_start(logic [11:0] address);
    read_queue_address.push_back(address);
    reads_queued++;
  endtask

  task automatic read_wait(output logic [1:0] response, output logic [31:0] data, output bit aborted);
    while (reads_done != reads_queued) begin
      @(posedge s_axil_aclk);
    end
    response = read_response;
    data = read_data;
    aborted = read_aborted;
  endtask

  function automatic logic [31:0] merge_strobe(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic void stage_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int word;
    word = int'(address[11:2]);
    if (word >= ADDR_PATTERN_BASE && word < ADDR_PATTERN_BASE + 16) begin
      pattern_stage[word - ADDR_PATTERN_BASE] = merge_strobe(pattern_stage[word - ADDR_PATTERN_BASE], data, strobe);
    end else if (word >= ADDR_TDATA_BASE && word < ADDR_TDATA_BASE + 8) begin
      data_stage[word - ADDR_TDATA_BASE] = merge_strobe(data_stage[word - ADDR_TDATA_BASE], data, strobe);
      data_known[word - ADDR_TDATA_BASE] |= (strobe == 4'hF);
    end else if (word == ADDR_TGROUP) begin
      group_stage = merge_strobe(group_stage, data, strobe);
      group_known_stage |= (strobe == 4'hF);
    end
  endfunction

  function automatic bit register_known(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word >= ADDR_TDATA_BASE && word < ADDR_TDATA_BASE + 8) begin
      return data_known[word - ADDR_TDATA_BASE];
    end else if (word == ADDR_TGROUP) begin
      return group_known_stage;
    end
    return 1'b1;
  endfunction

  // A read-back cut by a configuration reset may or may not have reached TDATA.
  function automatic void forget_table_data();
    for (int w = 0; w < 8; w++) begin
      data_known[w] = 1'b0;
    end
  endfunction

  // The core reset clears every staging register, TDATA and TGROUP included.
  function automatic void clear_staging();
    for (int w = 0; w < 16; w++) begin
      pattern_stage[w] = '0;
    end
    for (int w = 0; w < 8; w++) begin
      data_stage[w] = '0;
      data_known[w] = 1'b1;
    end
    group_stage = '0;
    group_known_stage = 1'b1;
  endfunction

  function automatic bit address_mapped(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return word == ADDR_ID || word == ADDR_PARAM || (word >= ADDR_PATTERN_BASE && word < ADDR_PATTERN_BASE + 16)
           || word == ADDR_PCOMMIT || (word >= ADDR_TDATA_BASE && word < ADDR_TDATA_BASE + 8)
           || word == ADDR_TGROUP || word == ADDR_TCMD;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word == ADDR_ID) begin
      return SPEC_ID;
    end else if (word == ADDR_PARAM) begin
      return {20'h0, 4'(ENGINES), 8'(OFFSETS)};
    end else if (word >= ADDR_PATTERN_BASE && word < ADDR_PATTERN_BASE + 16) begin
      return pattern_stage[word - ADDR_PATTERN_BASE];
    end else if (word >= ADDR_TDATA_BASE && word < ADDR_TDATA_BASE + 8) begin
      return data_stage[word - ADDR_TDATA_BASE];
    end else if (word == ADDR_TGROUP) begin
      return group_stage;
    end
    return '0;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         aborted;
    write_start(address, data, strobe, 0);
    write_wait(response, aborted);
    if (aborted) begin
      fail($sformatf("write to %h was dropped", address));
    end else if (response != (address_mapped(address) ? OKAY : SLVERR)) begin
      fail($sformatf("write to %h answered %b", address, response));
    end
    stage_write(address, data, strobe);
  endtask

  task automatic check_register(logic [11:0] address);
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    read_start(address);
    read_wait(response, data, aborted);
    if (aborted) begin
      fail($sformatf("read of %h was dropped", address));
    end else if (response != (address_mapped(address) ? OKAY : SLVERR)
                 || (register_known(address) && data != register_value(address))) begin
      fail($sformatf("read of %h gave %b %h, expected %b %h", address, response, data,
                     address_mapped(address) ? OKAY : SLVERR, register_value(address)));
    end
  endtask

  // PATTERNS AND GROUPS
  function automatic logic [11:0] pattern_address(int pattern, int word);
    return 12'h100 + 12'(16 * pattern + 4 * word);
  endfunction

  task automatic stage_patterns(logic [511:0] patterns);
    logic [63:0] value;
    logic [63:0] mask;
    for (int p = 0; p < PATTERNS; p++) begin
      value = patterns[128*p +: 64];
      mask = patterns[128*p+64 +: 64];
      write_register(pattern_address(p, 0), value[31:0]);
      write_register(pattern_address(p, 1), value[63:32]);
      write_register(pattern_address(p, 2), mask[31:0]);
      write_register(pattern_address(p, 3), mask[63:32]);
    end
  endtask

  // Opens the window in which a packet may see either set, then commits.
  task automatic commit_patterns(logic [511:0] patterns, logic [3:0] strobe = 4'hF);
    pattern_set_old = pattern_set;
    pattern_set = patterns;
    pattern_window = 1'b1;
    pattern_epoch++;
    wait_clk(2);
    write_register(12'h140, random32(), strobe);
    pattern_window = 1'b0;
  endtask

  task automatic load_patterns(logic [511:0] patterns);
    stage_patterns(patterns);
    commit_patterns(patterns);
  endtask

  // Stages every word in two writes of complementary strobes, each carrying other bytes that must not land.
  task automatic stage_patterns_bytes(logic [511:0] patterns);
    logic [31:0] word;
    logic [31:0] noise;
    logic [3:0]  strobe;
    for (int w = 0; w < 16; w++) begin
      word = patterns[32*w +: 32];
      strobe = 4'(random32());
      noise = random32();
      write_register(12'h100 + 12'(4 * w), merge_strobe(noise, word, strobe), strobe);
      noise = random32();
      write_register(12'h100 + 12'(4 * w), merge_strobe(noise, word, ~strobe), ~strobe);
    end
  endtask

  task automatic stage_group(logic [255:0] data);
    for (int w = 0; w < 8; w++) begin
      if (!data_known[w] || data_stage[w] != data[32*w +: 32] || random_below(8) == 0) begin
        write_register(12'h200 + 12'(4 * w), data[32*w +: 32]);
      end
    end
  endtask

  function automatic logic [255:0] group_data(int group);
    return {table_entry[4*group + 3], table_entry[4*group + 2], table_entry[4*group + 1], table_entry[4*group]};
  endfunction

  function automatic void set_group(int group, logic [255:0] data);
    for (int e = 0; e < 4; e++) begin
      table_entry[4*group + e] = data[64*e +: 64];
    end
    group_known[group] = 1'b1;
  endfunction

  task automatic commit_group(int group, logic [255:0] data);
    stage_group(data);
    if (!group_known_stage || group_stage != group) begin
      write_register(12'h220, group);
    end
    table_window_group = group;
    table_window_old = group_known[group] ? group_data(group) : '0;
    table_window = group_known[group];
    set_group(group, data);
    table_epoch++;
    wait_clk(2);
    write_register(12'h224, 32'h1, random_below(4) == 0 ? 4'h0 : 4'hF);
    table_window = 1'b0;
  endtask

  task automatic read_group(int group);
    write_register(12'h220, group);
    write_register(12'h224, 32'h2);
    for (int w = 0; w < 8; w++) begin
      data_stage[w] = table_entry[4*group + w/2][32*(w%2) +: 32];
      data_known[w] = 1'b1;
      check_register(12'h200 + 12'(4 * w));
    end
  endtask

  function automatic logic [63:0] make_entry(bit result, logic [23:0] key, logic [23:0] mask, int index);
    return {1'b1, result, key & mask, mask, 2'b00, 12'(index)};
  endfunction

  function automatic logic [23:0] prefix_mask(int length);
    return (length == 0) ? 24'h0 : ~(24'hFF_FFFF >> length);
  endfunction

  // Builds a tree over the listed groups. Every next-group index stays in the list, so no walk leaves it.
  function automatic void build_tree(int groups[$], int loop_percent);
    logic [255:0] data;
    logic [23:0]  mask;
    int           length;
    int           target;
    bit           result;
    for (int g = 0; g < groups.size(); g++) begin
      for (int e = 0; e < 4; e++) begin
        length = random_below(100) < 15 ? random_below(25) : 4 + 4 * random_below(5);
        mask = (random_below(100) < 20) ? (24'(random32()) & prefix_mask(length)) | prefix_mask(length / 2) : prefix_mask(length);
        if (e == 3 && random_below(100) < 40) begin
          mask = '0;
        end
        if (g + 1 < groups.size() && random_below(100) >= loop_percent) begin
          target = groups[g + 1 + random_below(groups.size() - g - 1)];
        end else begin
          target = groups[random_below(groups.size())];
        end
        result = (random_below(100) < 35) || (g == groups.size() - 1 && random_below(100) < 80);
        data[64*e +: 64] = make_entry(result, 24'(random32()), mask, result ? random_below(4096) : target);
        if (random_below(100) < 10) begin
          data[64*e + ENTRY_VALID] = 1'b0;
        end
      end
      set_group(groups[g], data);
    end
  endfunction

  task automatic load_tree();
    foreach (tree_groups[g]) begin
      commit_group(tree_groups[g], group_data(tree_groups[g]));
    end
  endtask

  function automatic logic [511:0] random_patterns();
    logic [511:0] patterns;
    logic [63:0]  mask;
    for (int p = 0; p < PATTERNS; p++) begin
      case (random_below(5))
        0: mask = 64'h0000_0000_FFFF_FFFF;
        1: mask = 64'hFFFF_FFFF_FFFF_FFFF;
        2: mask = random64() | 64'h0000_0000_0000_00FF;
        3: mask = 64'hFFFF_FFFF_0000_0000;
        default: mask = 64'h00FF_FF00_FF00_FF00;
      endcase
      if (random_below(100) < 8) begin
        mask = '0;
      end
      patterns[128*p +: 64] = random64();
      patterns[128*p+64 +: 64] = mask;
    end
    return patterns;
  endfunction

  // RESETS
  longint core_release_cycle = 0;       // Cycle counts are read before the edge updates them, so every process sees the same value

  // The source and the probe read are released one cycle early, so that both are presented in the first cycle
  // after the reset.
  task automatic core_reset(bit probe = 1'b0);
    @(posedge clk);
    rst_n <= 1'b0;
    pattern_set = '0;
    pattern_set_old = '0;
    pattern_window = 1'b0;
    clear_staging();
    wait_clk(CORE_RESET_CYCLES - 1);
    source_pause = 1'b0;
    if (probe) begin
      read_start(12'h000);
    end
    wait_clk(1);
    rst_n <= 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic check_probe();
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    read_wait(response, data, aborted);
    if (aborted || response != OKAY || data != SPEC_ID) begin
      fail($sformatf("read presented at the end of the core reset gave %b %h", response, data));
    end
  endtask

  task automatic check_staging();
    for (int w = 0; w < 8; w++) begin
      check_register(12'h200 + 12'(4 * w));
    end
    check_register(12'h220);
    for (int w = 0; w < 4; w++) begin
      check_register(12'h100 + 12'(4 * random_below(16)));
    end
  endtask

  task automatic axil_reset();
    @(posedge s_axil_aclk);
    s_axil_aresetn <= 1'b0;
    wait_aclk(AXIL_RESET_CYCLES);
    s_axil_aresetn <= 1'b1;
  endtask

  task automatic both_resets();
    @(posedge s_axil_aclk);
    rst_n <= 1'b0;
    s_axil_aresetn <= 1'b0;
    pattern_set = '0;
    pattern_set_old = '0;
    pattern_window = 1'b0;
    clear_staging();
    wait_aclk(AXIL_RESET_CYCLES);
    s_axil_aresetn <= 1'b1;
    wait_clk(CORE_RESET_CYCLES - 2 * AXIL_RESET_CYCLES);
    rst_n <= 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!s_axis_tready && count < 400) begin
      @(posedge clk);
      count++;
    end
    if (!s_axis_tready) begin
      fail("s_axis_tready did not rise after reset");
    end
  endtask

  task automatic bring_up();
    for (int g = 0; g < GROUPS; g++) begin
      group_known[g] = 1'b0;
    end
    wait_clk(2);
    both_resets();
    wait_clk(4);
    checks_on = 1'b1;
    wait_ready();
    check_staging();
  endtask

  task automatic drain(int limit);
    int count;
    count = 0;
    while ((source_start.size() > 0 || expect_fixed.size() > 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (source_start.size() > 0 || expect_fixed.size() > 0) begin
      fail($sformatf("%0d packets still unsent and %0d results missing", source_start.size(), expect_fixed.size()));
    end
  endtask

  // CASES
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case(string name);
    string folder;
    folder = {case_root, "/", name};
    foreach (case_lengths[i]) begin
      case_lengths[i] = '0;
    end
    if (!file_exists({folder, "/expected.hex"}) || !file_exists({folder, "/bytes.hex"})
        || !file_exists({folder, "/lengths.hex"}) || !file_exists({folder, "/patterns.hex"})
        || !file_exists({folder, "/table.hex"})) begin
      fail($sformatf("case %s is incomplete in %s", name, case_root));
      finish_bench();
    end
    $readmemh({folder, "/patterns.hex"}, case_patterns);
    $readmemh({folder, "/table.hex"}, case_table);
    $readmemh({folder, "/lengths.hex"}, case_lengths);
    $readmemh({folder, "/expected.hex"}, case_expected);
    $readmemh({folder, "/bytes.hex"}, pool);
    case_count = 0;
    while (case_count < CASE_PACKETS && case_lengths[case_count] != 0) begin
      case_count++;
    end
  endtask

  // Writes only the groups that the case's packets walk through, since a load of all 1,024 takes too long.
  task automatic load_case_table();
    bit           needed [1024];
    logic [127:0] key;
    logic [63:0]  entry;
    logic [63:0]  chosen;
    int           start;
    int           length;
    int           group;
    int           best_length;
    for (int g = 0; g < GROUPS; g++) begin
      needed[g] = 1'b0;
    end
    start = 0;
    for (int i = 0; i < case_count; i++) begin
      length = (int'(case_lengths[i]) > MAX_BYTES) ? MAX_BYTES : int'(case_lengths[i]);
      key = packet_key(start, length);
      start += int'(case_lengths[i]);
      group = 0;
      for (int level = 0; level < MAX_LEVELS; level++) begin
        needed[group] = 1'b1;
        best_length = -1;
        for (int e = 0; e < 4; e++) begin
          entry = case_table[4*group + e];
          if (entry[ENTRY_VALID]
              && (((key[127:104] ^ entry[ENTRY_KEY_MSB:ENTRY_KEY_LSB]) & entry[ENTRY_MASK_MSB:ENTRY_MASK_LSB]) == 0)
              && $countones(entry[ENTRY_MASK_MSB:ENTRY_MASK_LSB]) > best_length) begin
            best_length = $countones(entry[ENTRY_MASK_MSB:ENTRY_MASK_LSB]);
            chosen = entry;
          end
        end
        if (best_length < 0 || chosen[ENTRY_RESULT]) begin
          break;
        end
        key = key << best_length;
        group = int'(chosen[9:0]);
      end
    end
    length = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (needed[g]) begin
        commit_group(g, {case_table[4*g + 3], case_table[4*g + 2], case_table[4*g + 1], case_table[4*g]});
        length++;
      end
    end
    $display("%0d groups loaded by cycle %0d", length, cycle);
  endtask

  task automatic load_case_patterns();
    logic [511:0] patterns;
    for (int p = 0; p < PATTERNS; p++) begin
      patterns[128*p +: 64] = case_patterns[2*p];
      patterns[128*p+64 +: 64] = case_patterns[2*p + 1];
    end
    load_patterns(patterns);
  endtask

  // Cases assume a core reset right before their first packet, so one is applied after the loads.
  task automatic run_case(string name, int limit, bit own_table = 1'b1);
    int start;
    read_case(name);
    case_lookup = own_table;
    if (own_table) begin
      load_case_table();
    end else begin
      tree_groups = '{0, 1, 2, 3, 4, 9, 14, 19};
      build_tree(tree_groups, 20);
      load_tree();
    end
    core_reset();
    wait_ready();
    load_case_patterns();
    start = 0;
    for (int i = 0; i < case_count; i++) begin
      queue_packet(start, int'(case_lengths[i]), i);
      start += (int'(case_lengths[i]) > 0) ? int'(case_lengths[i]) : 0;
    end
    if (start > CASE_BYTES) begin
      fail($sformatf("case %s has %0d bytes, more than the bench holds", name, start));
    end
    drain(limit);
    case_lookup = 1'b1;
    $display("case %s: %0d packets checked", name, case_count);
  endtask

  // TESTS
  task automatic test_workload();
    real   gbps;
    real   per_packet;
    longint window;
    read_case("workload");
    load_case_table();
    core_reset();
    wait_ready();
    load_case_patterns();
    begin
      int start;
      start = 0;
      for (int i = 0; i < case_count; i++) begin
        queue_packet(start, int'(case_lengths[i]), i);
        start += int'(case_lengths[i]);
      end
    end
    first_beat_cycle = -1;
    beats_accepted = 0;
    drain(50000);
    window = last_beat_cycle - first_beat_cycle + 1;
    gbps = 256.0 * real'(beats_accepted) / real'(window);
    per_packet = real'(window) / real'(case_count);
    $display("FIGURE ingress_gbps %0.2f", gbps);
    $display("FIGURE cycles_per_packet %0.2f", per_packet);
    if (beats_accepted != window) begin
      fail($sformatf("ingress took %0d beats in %0d cycles, below line rate", beats_accepted, window));
    end
  endtask

  // The offsets cases walk about 750 groups each, too many to load in the time of a run. The bench loads a
  // small tree of its own instead and compares the lookup fields with its scoreboard alone.
  task automatic test_offsets();
    run_case("offsets", 40000, 1'b0);
    run_case("offsets2", 40000, 1'b0);
    run_case("offsets3", 40000, 1'b0);
    run_case("offsets4", 40000, 1'b0);
  endtask

  task automatic test_walks();
    int           chain_start [3] = '{600, 640, 680};
    int           chain_length [3] = '{15, 16, 15};
    logic [23:0]  chain_key [3] = '{24'hA5A5A5, 24'h5A5A5A, 24'h3C3C3C};
    logic [255:0] data;
    int           start;
    int           length;
    run_case("walks", 100000);

    // DEPTH LIMIT
    // From group 0, chain 0 ends in a result at the 16th group, chain 1 selects a next group there and gives
    // DEPTH, and chain 2 has no matching entry there and gives MISS.
    for (int c = 0; c < 3; c++) begin
      for (int g = 0; g < chain_length[c]; g++) begin
        if (g < chain_length[c] - 1 || c == 1) begin
          data = {192'h0, make_entry(1'b0, 24'h0, 24'h0, chain_start[c] + g + 1)};
        end else if (c == 0) begin
          data = {192'h0, make_entry(1'b1, 24'h0, 24'h0, 12'h0A1)};
        end else begin
          data = '0;
        end
        commit_group(chain_start[c] + g, data);
      end
    end
    commit_group(chain_start[1] + 16, {192'h0, make_entry(1'b1, 24'h0, 24'h0, 12'h0B2)});
    data = {make_entry(1'b1, 24'h0, 24'h0, 12'h0FF), make_entry(1'b0, chain_key[2], 24'hFF_FFFF, chain_start[2]),
            make_entry(1'b0, chain_key[1], 24'hFF_FFFF, chain_start[1]), make_entry(1'b0, chain_key[0], 24'hFF_FFFF, chain_start[0])};
    commit_group(0, data);
    for (int i = 0; i < 24; i++) begin
      length = 16 + random_below(200);
      start = ring_allocate(length);
      fill_packet(start, length);
      set_key(start, length, {chain_key[i % 3], random64(), 40'(random64())});
      queue_packet(start, length, -1);
    end
    drain(20000);
    test_bank_order();
  endtask

  // BANK ARBITRATION
  // A lookup of the race group and a commit of it meet at one bank. The lookup comes from engine 0 at the third
  // level of its walk, through a second group either in the race bank or in another bank, so the bank's last grant
  // before the race went to engine 0 or to the commit that set up the race group. The packet delay is swept against
  // a commit issued at a fixed aclk edge, and the first delay at which the lookup returns the new group is found.
  // With the configuration port granted last the engine wins a tie, and with engine 0 granted last the commit does,
  // so the sweep through the race bank must turn one cycle earlier.
  localparam int RACE_WINDOW = 64;          // clk cycles from the sweep's start to the commit
  localparam logic [23:0] RACE_KEY_BANK = 24'hC3_5A_01;
  localparam logic [23:0] RACE_KEY_OTHER = 24'hC3_5A_02;
  localparam logic [23:0] RACE_KEY_FILLER = 24'h3C_A5_00;
  localparam int RACE_INDEX = 12'h300;
  localparam int FILLER_INDEX = 12'h0C7;

  task automatic race_packet(logic [23:0] key_top, output int start);
    start = ring_allocate(BEAT_BYTES);
    fill_packet(start, BEAT_BYTES);
    set_key(start, BEAT_BYTES, {key_top, random64(), 40'(random64())});
  endtask

  // Returns whether the lookup of the race packet, sent delay cycles into the sweep, saw the new group.
  task automatic race_point(int bank, bit through_bank, int delay, output bit saw_new);
    logic [255:0] old_group;
    logic [255:0] new_group;
    logic [1:0]   response;
    bit           aborted;
    int           start;
    int           race_group;
    race_group = 8 + bank;
    old_group = {192'h0, make_entry(1'b1, 24'h0, 24'h0, RACE_INDEX + 2 * bank)};
    new_group = {192'h0, make_entry(1'b1, 24'h0, 24'h0, RACE_INDEX + 2 * bank + 1)};
    commit_group(race_group, old_group);
    stage_group(new_group);
    table_window_group = race_group;
    table_window_old = old_group;
    table_window = 1'b1;
    set_group(race_group, new_group);
    table_epoch++;
    race_packet(through_bank ? RACE_KEY_BANK : RACE_KEY_OTHER, start);

    @(negedge s_axil_aclk);
    repeat (delay) @(negedge clk);
    queue_packet(start, BEAT_BYTES, -1);
    repeat (RACE_WINDOW - delay) @(negedge clk);
    write_start(12'h224, 32'h1, 4'hF, 0);
    write_wait(response, aborted);
    if (aborted || response != OKAY) begin
      fail($sformatf("race commit to group %0d answered %b", race_group, response));
    end
    drain(4000);
    table_window = 1'b0;
    saw_new = (last_result[55:44] == 12'(RACE_INDEX + 2 * bank + 1));

    // Three fillers end at group 0, so that the next race packet goes to engine 0 again.
    repeat (ENGINES - 1) begin
      race_packet(RACE_KEY_FILLER, start);
      queue_packet(start, BEAT_BYTES, -1);
    end
    drain(4000);
  endtask

  task automatic test_bank_order();
    int  low;
    int  high;
    int  middle;
    bit  saw_new;
    core_reset();
    wait_ready();
    source_gap_percent = 0;
    sink_mode = 0;

    // Bank 0 holds group 0, which every walk reads first, so its last grant cannot be left with the commit.
    for (int bank = 1; bank < BANKS; bank++) begin
      commit_group(0, {make_entry(1'b1, 24'h0, 24'h0, FILLER_INDEX), 64'h0,
                       make_entry(1'b0, RACE_KEY_OTHER, 24'hFF_FFFF, 4 + (bank + 1) % BANKS),
                       make_entry(1'b0, RACE_KEY_BANK, 24'hFF_FFFF, 4 + bank)});
      commit_group(4 + bank, {192'h0, make_entry(1'b0, 24'h0, 24'h0, 8 + bank)});
      commit_group(4 + (bank + 1) % BANKS, {192'h0, make_entry(1'b0, 24'h0, 24'h0, 8 + bank)});

      // CONFIGURATION PORT GRANTED LAST
      low = 1;
      high = RACE_WINDOW;
      race_point(bank, 1'b0, low, saw_new);
      if (saw_new) begin
        fail($sformatf("bank %0d: the race packet sent first already sees the new group", bank));
        continue;
      end
      race_point(bank, 1'b0, high, saw_new);
      if (!saw_new) begin
        fail($sformatf("bank %0d: the race packet sent last still sees the old group", bank));
        continue;
      end
      while (high - low > 1) begin
        middle = (low + high) / 2;
        race_point(bank, 1'b0, middle, saw_new);
        if (saw_new) begin
          high = middle;
        end else begin
          low = middle;
        end
      end

      // ENGINE 0 GRANTED LAST
      race_point(bank, 1'b1, high - 1, saw_new);
      if (!saw_new) begin
        fail($sformatf("bank %0d: a lookup tied with a commit went first after an engine 0 grant", bank));
      end
      race_point(bank, 1'b1, high - 2, saw_new);
      if (saw_new) begin
        fail($sformatf("bank %0d: a lookup one cycle ahead of a commit came after it", bank));
      end
      $display("bank %0d: a lookup sent %0d cycles into the sweep is the first to see the commit", bank, high);
    end
  endtask

  task automatic test_mixed();
    int lengths [$] = '{1, 7, 8, 9, 15, 16, 17, 31, 32, 33, 63, 64, 65, 2048, 5, 2049, 12, 2112, 40, 512, 2047, 3};
    logic [511:0] patterns;
    run_case("mixed", 100000);

    // RANDOM LENGTHS AND PATTERNS
    tree_groups = '{0, 1, 2, 3, 5, 6, 9, 12, 17, 30, 64, 129, 258, 515, 1023};
    build_tree(tree_groups, 20);
    load_tree();
    patterns = random_patterns();
    stage_patterns_bytes(patterns);
    commit_patterns(patterns);
    source_gap_percent = 10;
    sink_mode = 1;
    sink_ready_percent = 70;
    foreach (lengths[i]) begin
      random_packet(lengths[i]);
    end
    for (int i = 0; i < 150; i++) begin
      random_packet(random_below(100) < 70 ? 1 + random_below(96) : 1 + random_below(2112));
    end
    drain(60000);
    test_pattern_strobes();
  endtask

  // PATTERN STROBES
  // Every mask byte has a bit set, so a wrong byte in any staged word changes some first offset.
  function automatic logic [511:0] strobe_patterns();
    logic [511:0] patterns;
    logic [63:0]  mask;
    for (int p = 0; p < PATTERNS; p++) begin
      for (int j = 0; j < 8; j++) begin
        mask[8*j +: 8] = 8'(random32()) | (8'h01 << random_below(8));
      end
      patterns[128*p +: 64] = random64();
      patterns[128*p+64 +: 64] = mask;
    end
    return patterns;
  endfunction

  // After the key, one window per mask bit with that bit flipped, none of which may hit, then a window with every
  // unmasked bit flipped, which must. A wrong value or mask bit in an engine moves the first offset.
  task automatic probe_packet(logic [63:0] value, logic [63:0] mask, output int start, output int length);
    logic [63:0] window;
    int          position;
    length = 16 + 8 * $countones(mask) + 8;
    start = ring_allocate(length);
    position = start + 16;
    for (int b = 0; b < 64; b++) begin
      if (mask[b]) begin
        window = value ^ (64'h1 << b);
        for (int j = 0; j < 8; j++) begin
          pool[position + j] = window[8*j +: 8];
        end
        position += 8;
      end
    end
    window = value ^ ~mask;
    for (int j = 0; j < 8; j++) begin
      pool[position + j] = window[8*j +: 8];
    end
    set_key(start, length, random_key());
  endtask

  // Each word is staged in two writes of complementary strobes, and the lanes that a write leaves out carry the
  // inverse of the wanted bytes. The second pass swaps the strobes, so every lane of every word is left out of
  // the last write once. Engine 0 alone answers reads, so every engine is checked through its scan.
  task automatic test_pattern_strobes();
    logic [511:0] patterns;
    logic [31:0]  word;
    logic [3:0]   strobe [16];
    logic [3:0]   last;
    int           start;
    int           length;
    sink_mode = 0;
    source_gap_percent = 0;
    foreach (strobe[w]) begin
      strobe[w] = 4'(random32());
    end
    for (int pass = 0; pass < 2; pass++) begin
      patterns = strobe_patterns();
      for (int w = 0; w < 16; w++) begin
        word = patterns[32*w +: 32];
        last = (pass == 0) ? strobe[w] : ~strobe[w];
        write_register(12'h100 + 12'(4 * w), merge_strobe(~word, word, ~last), ~last);
        write_register(12'h100 + 12'(4 * w), merge_strobe(~word, word, last), last);
      end
      for (int w = 0; w < 16; w++) begin
        check_register(12'h100 + 12'(4 * w));
      end
      commit_patterns(patterns);

      // One copy of each probe per engine
      for (int p = 0; p < PATTERNS; p++) begin
        probe_packet(patterns[128*p +: 64], patterns[128*p+64 +: 64], start, length);
        repeat (ENGINES) begin
          queue_packet(start, length, -1);
        end
      end
      drain(20000);
    end
  endtask

  task automatic test_registers();
    logic [1:0]  response;
    logic [31:0] data;
    bit          aborted;
    logic [11:0] unmapped [$] = '{12'h008, 12'h0FC, 12'h144, 12'h14C, 12'h1F0, 12'h228, 12'h22C, 12'h400, 12'hFFC};
    logic [11:0] staged [$];
    logic [11:0] other;

    check_register(12'h000);
    check_register(12'h004);
    check_register(12'h003);
    check_register(12'h006);
    foreach (unmapped[i]) begin
      check_register(unmapped[i]);
      write_register(unmapped[i], random32());
    end

    // RO AND WO REGISTERS
    write_start(12'h000, 32'hFFFF_FFFF, 4'hF, 0);
    write_wait(response, aborted);
    check_register(12'h000);
    write_start(12'h004, 32'h0, 4'hF, 0);
    write_wait(response, aborted);
    check_register(12'h004);
    check_register(12'h140);
    check_register(12'h224);

    // STAGING BYTES
    for (int w = 0; w < 16; w++) begin
      write_register(12'h100 + 12'(4 * w), random32());
    end
    for (int w = 0; w < 16; w++) begin
      write_register(12'h100 + 12'(4 * w) + 12'(random_below(4)), random32(), 4'(random32()));
    end
    for (int w = 0; w < 16; w++) begin
      check_register(12'h100 + 12'(4 * w) + 12'(random_below(4)));
    end
    for (int w = 0; w < 8; w++) begin
      write_register(12'h200 + 12'(4 * w), random32());
      write_register(12'h200 + 12'(4 * w), random32(), 4'(random32()));
      check_register(12'h200 + 12'(4 * w));
    end
    write_register(12'h220, 32'(random_below(1024)));
    write_register(12'h220, 32'(random_below(4)), 4'h1);
    check_register(12'h220);
    write_register(12'h221, 32'h0000_0100, 4'h2);
    check_register(12'h220);

    // READS LEAVE STAGING UNCHANGED
    for (int w = 0; w < 25; w++) begin
      staged.push_back(w < 16 ? 12'h100 + 12'(4 * w) : 12'h200 + 12'(4 * (w - 16)));
    end
    foreach (staged[i]) begin
      other = staged[(i + 1 + random_below(staged.size() - 1)) % staged.size()];
      write_register(staged[i], staged[i] == 12'h220 ? 32'(random_below(1024)) : random32());
      write_register(other, other == 12'h220 ? 32'(random_below(1024)) : random32(), 4'(random32()));
      check_register(staged[i]);
      check_register(staged[i]);
      check_register(other);
    end
  endtask

  task automatic test_traffic();
    logic [255:0] data;
    logic [511:0] patterns;
    logic [1:0]   response;
    logic [31:0]  value;
    bit           aborted;
    int           spare_group;
    int           linked_group;
    longint       unlinked_at;
    longint       blocked_from;

    bring_up();
    test_registers();

    // ONE BANK FOR EVERY LOOKUP
    tree_groups = '{0, 4, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44};
    build_tree(tree_groups, 25);
    load_tree();
    patterns = random_patterns();
    stage_patterns(patterns);
    commit_patterns(patterns, 4'h0);
    source_gap_percent = 40;
    sink_mode = 1;
    sink_ready_percent = 85;
    response_random = 1'b1;
    for (int i = 0; i < 120; i++) begin
      random_packet(random_below(100) < 50 ? 64 + random_below(512) : 1 + random_below(2048));
    end

    // PATTERNS DURING TRAFFIC
    for (int round = 0; round < 3; round++) begin
      wait_clk(300 + random_below(300));
      patterns = random_patterns();
      stage_patterns(patterns);
      commit_patterns(patterns);
      for (int w = 0; w < 4; w++) begin
        check_register(pattern_address(random_below(4), random_below(4)));
      end
    end

    // TABLE DURING TRAFFIC
    spare_group = 100;
    data = {make_entry(1'b1, 24'h0, 24'h0, 12'hABC), make_entry(1'b0, 24'h123456, 24'hFFF000, 4),
            make_entry(1'b1, 24'hFEDCBA, 24'hFFFFFF, 12'h5A5), 64'h0};
    commit_group(spare_group, data);
    read_group(spare_group);
    for (int i = 0; i < 30; i++) begin
      random_packet(random_below(100) < 60 ? 64 + random_below(256) : 1 + random_below(2048));
    end

    // A result index changes under live lookups.
    data = group_data(0);
    data[64*3 +: 64] = make_entry(1'b1, 24'h0, 24'h0, 12'h777);
    commit_group(0, data);
    read_group(0);

    // Link the spare group, unlink it and reuse it no sooner than 256 cycles later.
    wait_clk(300);
    linked_group = spare_group;
    data = group_data(0);
    data[64*2 +: 64] = make_entry(1'b0, table_entry[2][ENTRY_KEY_MSB:ENTRY_KEY_LSB], prefix_mask(8), linked_group);
    commit_group(0, data);
    for (int i = 0; i < 12; i++) begin
      random_packet(100 + random_below(900));
    end
    wait_clk(400);
    data[64*2 +: 64] = make_entry(1'b1, 24'h0, 24'h0, 12'h0F0);
    commit_group(0, data);
    unlinked_at = cycle;
    wait_clk(256);
    commit_group(linked_group, {4{make_entry(1'b1, 24'h0, 24'h0, 12'h111)}});
    read_group(linked_group);
    drain(60000);

    // RESULT BACK-PRESSURE
    sink_mode = 2;
    tready_low_cycles = 0;
    for (int i = 0; i < 24; i++) begin
      random_packet(64 + random_below(256));
    end
    blocked_from = cycle;
    wait_clk(700);
    if (tready_low_cycles < 200) begin
      fail($sformatf("s_axis_tready was low for only %0d of %0d blocked cycles", tready_low_cycles, cycle - blocked_from));
    end
    sink_mode = 1;
    sink_ready_percent = 50;
    drain(40000);

    // WRITE AND READ TOGETHER
    sink_mode = 0;
    for (int i = 0; i < 6; i++) begin
      write_start(pattern_address(i % 4, i % 4), 32'(i * 32'h1111_1111), 4'hF, 0);
      read_start(12'h000);
      read_start(12'h004);
      stage_write(pattern_address(i % 4, i % 4), 32'(i * 32'h1111_1111), 4'hF);
    end
    write_wait(response, aborted);
    read_wait(response, value, aborted);
    for (int w = 0; w < 16; w++) begin
      check_register(12'h100 + 12'(4 * w));
    end
    response_random = 1'b0;
  endtask

  // Runs a few packets and checks every result, so that each reset is followed by normal traffic.
  task automatic settle_traffic(int count);
    for (int i = 0; i < count; i++) begin
      random_packet(random_below(100) < 70 ? 1 + random_below(200) : 1 + random_below(2112));
    end
    drain(30000);
  endtask

  task automatic setup_reset_test();
    bring_up();
    tree_groups = '{0, 1, 2, 3, 6, 7, 13, 21};
    build_tree(tree_groups, 20);
    load_tree();
    load_patterns(random_patterns());
  endtask

  // Core reset at given beats of a packet with the source still sending.
  task automatic test_reset_core();
    int beats [$] = '{0, 1, 2, 20, 40, 63, 64, 65};
    int length;
    setup_reset_test();
    sink_mode = 1;
    sink_ready_percent = 80;
    foreach (beats[i]) begin
      length = (beats[i] >= 63) ? 2112 : 2048;
      settle_traffic(2);
      source_gap_percent = 0;
      for (int p = 0; p < 6; p++) begin
        random_packet(p == 3 ? length : 200 + random_below(1800));
      end
      while (!(source_beat == beats[i] && source_length.size() == 3)) begin
        @(posedge clk);
      end
      core_reset(1'b1);
      check_probe();
      check_staging();
      if (random_below(2) == 0) begin
        load_patterns(random_patterns());
      end
      drain(30000);
    end

    // CORE RESET WHILE RESULTS WAIT
    sink_mode = 2;
    for (int p = 0; p < 12; p++) begin
      random_packet(64 + random_below(128));
    end
    wait_clk(400);
    core_reset(1'b1);
    check_probe();
    sink_mode = 0;
    drain(30000);

    // CORE RESET BETWEEN PACKETS
    random_packet(300);
    drain(10000);
    source_pause = 1'b1;
    random_packet(100);
    random_packet(40);
    wait_clk(20);
    core_reset();
    source_pause = 1'b0;
    settle_traffic(6);
  endtask

  task automatic check_read_outcome(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                    logic [1:0] response, logic [31:0] data, longint reset_end);
    if (read_accept_cycle > reset_end) begin
      if (response != OKAY || data != new_value) begin
        fail($sformatf("read of %h after the reset gave %b %h, expected %h", address, response, data, new_value));
      end
    end else if (!(response == SLVERR || (response == OKAY && data == old_value))) begin
      fail($sformatf("read of %h across the reset gave %b %h, expected SLVERR or %h", address, response, data, old_value));
    end
  endtask

  // Reads back a group that a command across a reset may or may not have written.
  task automatic settle_group(int group, logic [255:0] old_value, logic [255:0] new_value, bit zero_allowed);
    logic [1:0]   response;
    logic [31:0]  data;
    logic [255:0] seen;
    bit           aborted;
    write_register(12'h220, group);
    write_register(12'h224, 32'h2);
    for (int w = 0; w < 8; w++) begin
      read_start(12'h200 + 12'(4 * w));
      read_wait(response, data, aborted);
      seen[32*w +: 32] = data;
      if (response != OKAY || aborted) begin
        fail($sformatf("read-back of group %0d answered %b", group, response));
      end
    end
    if (seen != old_value && seen != new_value && !(zero_allowed && seen == '0)) begin
      fail($sformatf("group %0d holds a mix after a command across a reset: %h", group, seen));
    end
    set_group(group, seen);
    for (int w = 0; w < 8; w++) begin
      data_stage[w] = seen[32*w +: 32];
      data_known[w] = 1'b1;
    end
  endtask

  // rst_n alone in every clk cycle of a read, of a write with each channel first, and of a table command.
  task automatic test_reset_config();
    logic [1:0]   response;
    logic [31:0]  data;
    logic [31:0]  old_value;
    logic [31:0]  written;
    logic [255:0] old_group;
    logic [255:0] new_group;
    bit           aborted;
    longint       started;
    int           latency;
    int           skews [$] = '{0, 3, -3};
    setup_reset_test();
    source_gap_percent = 20;

    // READ LATENCY
    started = cycle;
    check_register(pattern_address(1, 0));
    latency = int'(cycle - started);

    for (int offset = 0; offset <= latency + 4; offset++) begin
      random_packet(64 + random_below(600));
      write_register(pattern_address(1, 0), random32());
      old_value = pattern_stage[4];
      @(posedge s_axil_aclk);
      read_start(pattern_address(1, 0));
      wait_clk(offset);
      core_reset();
      read_wait(response, data, aborted);
      check_read_outcome(pattern_address(1, 0), old_value, 32'h0, response, data, core_release_cycle);
      check_register(12'h000);
      drain(20000);
    end

    // WRITES, EACH CHANNEL FIRST IN TURN
    foreach (skews[s]) begin
      for (int offset = 0; offset <= latency + 6; offset += (skews[s] == 0) ? 1 : 2) begin
        written = random32();
        @(posedge s_axil_aclk);
        write_start(pattern_address(2, 1), written, 4'hF, skews[s]);
        wait_clk(offset);
        core_reset();
        write_wait(response, aborted);
        if (aborted || (write_accept_cycle > core_release_cycle && response != OKAY)) begin
          fail($sformatf("write after the core reset answered %b", response));
        end
        if (write_accept_cycle > core_release_cycle) begin
          pattern_stage[9] = written;
        end
        check_register(pattern_address(2, 1));
        check_register(12'h004);
      end
    end

    // TABLE COMMAND ACROSS THE CORE RESET
    for (int offset = 0; offset <= latency + 8; offset++) begin
      old_group = group_data(21);
      new_group = old_group;
      new_group[64*random_below(4) +: 64] = make_entry(1'b1, 24'(random32()), prefix_mask(random_below(25)), random_below(4096));
      stage_group(new_group);
      write_register(12'h220, 21);
      @(posedge s_axil_aclk);
      write_start(12'h224, 32'h1, 4'hF, 0);
      wait_clk(offset);
      core_reset();
      write_wait(response, aborted);
      settle_group(21, old_group, new_group, write_accept_cycle > core_release_cycle);
      if (offset % 4 == 0) begin
        settle_traffic(3);
      end
    end
    load_patterns(random_patterns());
    settle_traffic(8);
  endtask

  // s_axil_aresetn alone in mid-traffic, in every aclk cycle of a read-back and of a commit, with a read right after.
  task automatic test_reset_axil();
    logic [1:0]   response;
    logic [31:0]  data;
    logic [255:0] old_group;
    logic [255:0] new_group;
    bit           aborted;
    longint       started;
    int           latency;
    logic [11:0]  probe [$] = '{12'h000, 12'h220, 12'h104, 12'h004, 12'h138};
    setup_reset_test();
    sink_mode = 1;
    sink_ready_percent = 75;
    source_gap_percent = 5;

    // MID-TRAFFIC
    for (int i = 0; i < 20; i++) begin
      random_packet(1 + random_below(1500));
    end
    wait_clk(500);
    axil_reset();
    check_register(12'h000);
    wait_clk(500);
    axil_reset();
    write_register(pattern_address(0, 1), random32());
    check_register(pattern_address(0, 1));
    drain(30000);

    // READ-BACK LATENCY
    write_register(12'h220, 13);
    started = cycle;
    write_register(12'h224, 32'h2);
    latency = int'(cycle - started) / 2;

    for (int offset = 0; offset <= latency + 3; offset++) begin
      random_packet(32 + random_below(400));
      write_register(12'h220, 13 + 8 * (offset % 2));
      @(posedge s_axil_aclk);
      write_start(12'h224, 32'h2, 4'hF, 0);
      wait_aclk(offset);
      axil_reset();
      forget_table_data();
      read_start(probe[offset % probe.size()]);
      write_wait(response, aborted);
      read_wait(response, data, aborted);
      if (aborted || response != OKAY || data != register_value(probe[offset % probe.size()])) begin
        fail($sformatf("first read after the configuration reset gave %b %h, expected %h",
                       response, data, register_value(probe[offset % probe.size()])));
      end
      settle_group(13 + 8 * (offset % 2), group_data(13 + 8 * (offset % 2)), group_data(13 + 8 * (offset % 2)), 1'b0);
    end

    // COMMIT ACROSS THE CONFIGURATION RESET
    for (int offset = 0; offset <= latency + 3; offset++) begin
      old_group = group_data(6);
      new_group = old_group;
      new_group[64*random_below(4) +: 64] = make_entry(1'b1, 24'(random32()), prefix_mask(random_below(25)), random_below(4096));
      stage_group(new_group);
      write_register(12'h220, 6);
      table_window_group = 6;
      table_window_old = old_group;
      table_window = 1'b1;
      set_group(6, new_group);
      table_epoch++;
      random_packet(32 + random_below(200));
      @(posedge s_axil_aclk);
      write_start(12'h224, 32'h1, 4'hF, 0);
      wait_aclk(offset);
      axil_reset();
      write_start(pattern_address(3, 2), 32'h0F0F_0F0F, 4'hF, 0);
      write_wait(response, aborted);
      if (aborted || response != OKAY) begin
        fail($sformatf("first write after the configuration reset answered %b", response));
      end
      stage_write(pattern_address(3, 2), 32'h0F0F_0F0F, 4'hF);
      drain(20000);
      table_window = 1'b0;
      settle_group(6, old_group, new_group, 1'b0);
    end
    settle_traffic(6);
  endtask

  // Both resets together in mid-traffic and in every aclk cycle of a commit.
  task automatic test_reset_both();
    logic [1:0]   response;
    logic [31:0]  data;
    logic [255:0] old_group;
    logic [255:0] new_group;
    bit           aborted;
    setup_reset_test();
    sink_mode = 1;
    sink_ready_percent = 80;

    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 10; i++) begin
        random_packet(1 + random_below(2112));
      end
      wait_clk(200 + 300 * round);
      both_resets();
      read_start(12'h000);
      read_wait(response, data, aborted);
      if (aborted || response != OKAY || data != SPEC_ID) begin
        fail($sformatf("first read after both resets gave %b %h", response, data));
      end
      for (int w = 0; w < 16; w++) begin
        check_register(12'h100 + 12'(4 * w));
      end
      check_staging();
      load_patterns(random_patterns());
      drain(30000);
    end

    for (int offset = 0; offset <= 12; offset++) begin
      old_group = group_data(7);
      new_group = old_group;
      new_group[64*random_below(4) +: 64] = make_entry(1'b1, 24'(random32()), prefix_mask(random_below(25)), random_below(4096));
      stage_group(new_group);
      write_register(12'h220, 7);
      @(posedge s_axil_aclk);
      write_start(12'h224, 32'h1, 4'hF, 0);
      wait_aclk(offset);
      both_resets();
      write_wait(response, aborted);
      settle_group(7, old_group, new_group, 1'b0);
    end
    load_patterns(random_patterns());
    settle_traffic(8);
  endtask

  // WATCHDOG
  longint cycle_limit = 250000;

  always @(posedge clk) begin
    if (cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_bench();
    end
  end

  // MAIN
  initial begin
    string  test;
    int     seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    void'(random32());
    for (int g = 0; g < GROUPS; g++) begin
      group_known[g] = 1'b0;
    end

    case (test)
      "workload": begin
        bring_up();
        test_workload();
      end
      "offsets": begin
        bring_up();
        test_offsets();
      end
      "mixed": begin
        bring_up();
        test_mixed();
      end
      "walks": begin
        bring_up();
        test_walks();
        tree_groups = '{0, 1, 2, 3};
        build_tree(tree_groups, 30);
        load_tree();
        settle_traffic(10);
      end
      "traffic": test_traffic();
      "reset_core": test_reset_core();
      "reset_config": test_reset_config();
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test));
    endcase

    drain(30000);
    wait_clk(100);
    if (m_result_valid) begin
      fail("result valid with nothing outstanding at the end");
    end
    $display("%0d packets accepted, %0d results checked, %0d core resets", packets_accepted, results_received, core_resets);
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
