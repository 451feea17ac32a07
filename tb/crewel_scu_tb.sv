`timescale 1ns/1ps

module crewel_scu_tb;

  // PROTOCOL FIGURES
  localparam int STREAMS           = 8;
  localparam int CREDITS           = 8;
  localparam int ENGINE_WINDOW     = 128;
  localparam int TAG_HOLD_DISTANCE = 3584;
  localparam int LIVE_TAG_SPAN     = 4096;   // tags that the modulo compare tells apart
  localparam int ALARM_EDGES       = 5;
  localparam int HOLDOFF_CYCLES    = 8;      // throttle stays on this long after the synchronized alarm falls
`ifdef SCU_SCATTER_WIDTH
  localparam int SCATTER_WIDTH     = `SCU_SCATTER_WIDTH;
`else
  localparam int SCATTER_WIDTH     = 16;
`endif
  localparam int WAVE_LATENCY      = (SCATTER_WIDTH == 16) ? 11 : 12;
  localparam int ACCEPT_PPM        = 1000000 * SCATTER_WIDTH / 16;
  localparam int EMIT_PPM          = 1000000;
  localparam int OUTPUT_STAGE_BEATS = 8;
  localparam int CORE_RESET_EDGES  = 5;      // both levels take the reset at the fifth edge after rst_n falls
  localparam int CORE_RESET_CYCLES = 12;
  localparam int RING_NODE         = 3;

  // BENCH SIZES
  localparam int STIM_WORDS   = 65536;
  localparam int EXPECT_WORDS = 65536;
  localparam int SEGMENTS     = 4096;
  localparam int NONE         = 32'h7fffffff;
  localparam int MAX_ERRORS   = 10;
  localparam int STALL_CYCLES = 150;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int MAX_CYCLES   = 400000;

  // SEGMENT FLAGS
  localparam int SEG_DRAIN     = 1;
  localparam int SEG_FRESH     = 2;
  localparam int SEG_CUT       = 4;
  localparam int SEG_MEASURE   = 8;
  localparam int SEG_READY_LOW = 16;
  localparam int SEG_HOLD      = 32;
  localparam int SEG_ALARM     = 64;
  localparam int SEG_RATE      = 128;

  // RING REGISTERS
  localparam logic [7:0] REG_CTRL  = 8'h00;
  localparam logic [7:0] REG_TRIM  = 8'h01;
  localparam logic [7:0] REG_CODE  = 8'h02;
  localparam logic [7:0] REG_ALARM = 8'h03;
  localparam logic [7:0] REG_ID    = 8'h04;
  localparam logic [15:0] IDENTITY = 16'h5C02;

  // SCRIPT RECORDS
  localparam int RING_WORD        = 0;
  localparam int RING_RESET       = 1;
  localparam int RING_ALARM_PULSE = 2;
  localparam int SCRIPT_END       = 3;
  localparam int CREDIT_NONE      = 0;
  localparam int CREDIT_EVERY     = 1;
  localparam int CREDIT_UNCHECKED = 2;
  localparam int CHECK_RELEASE    = 1;
  localparam int STREAMS_IDLE     = 2;

  // OUT_READY PATTERNS
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURSTS = 3;

  // CLOCKS
  real  period_ns = 0.94117;
  real  ring_period_ns = 5.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The alarm scenarios place a ring write in a chosen core cycle from the times of the core edges.
  realtime core_edge_time = 0.0;
  realtime core_period_seen = 1.0;

  always @(posedge clk) begin
    core_period_seen = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // DUT PORTS
  logic               rst_n = 1'b0;
  logic               ring_rst_n = 1'b0;
  logic [STREAMS-1:0] strm_valid = '0;
  logic [511:0]       strm_lanes [STREAMS];
  logic [15:0]        strm_alive [STREAMS];
  logic [11:0]        strm_tag [STREAMS];
  logic [STREAMS-1:0] strm_end = '0;
  wire  [STREAMS-1:0] strm_credit;
  logic [11:0]        strm_oldest_tag = '0;
  wire                out_valid;
  logic               out_ready = 1'b0;
  wire  [511:0]       out_lanes;
  wire  [15:0]        out_alive;
  wire  [11:0]        out_tag;
  wire  [2:0]         out_stream;
  wire                out_last;
  logic               ring_in_valid = 1'b0;
  logic [31:0]        ring_in_data = '0;
  wire                ring_out_valid;
  wire  [31:0]        ring_out_data;
  logic               scan_en = 1'b0;
  logic [7:0]         scan_in = '0;
  wire  [7:0]         scan_out;
  logic               ring_scan_in = 1'b0;
  wire                ring_scan_out;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      strm_lanes[s] = '0;
      strm_alive[s] = '0;
      strm_tag[s]   = '0;
    end
  end

  crewel_scu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .strm0_valid     (strm_valid[0]),
    .strm0_lanes     (strm_lanes[0]),
    .strm0_alive     (strm_alive[0]),
    .strm0_tag       (strm_tag[0]),
    .strm0_end       (strm_end[0]),
    .strm0_credit    (strm_credit[0]),
    .strm1_valid     (strm_valid[1]),
    .strm1_lanes     (strm_lanes[1]),
    .strm1_alive     (strm_alive[1]),
    .strm1_tag       (strm_tag[1]),
    .strm1_end       (strm_end[1]),
    .strm1_credit    (strm_credit[1]),
    .strm2_valid     (strm_valid[2]),
    .strm2_lanes     (strm_lanes[2]),
    .strm2_alive     (strm_alive[2]),
    .strm2_tag       (strm_tag[2]),
    .strm2_end       (strm_end[2]),
    .strm2_credit    (strm_credit[2]),
    .strm3_valid     (strm_valid[3]),
    .strm3_lanes     (strm_lanes[3]),
    .strm3_alive     (strm_alive[3]),
    .strm3_tag       (strm_tag[3]),
    .strm3_end       (strm_end[3]),
    .strm3_credit    (strm_credit[3]),
    .strm4_valid     (strm_valid[4]),
    .strm4_lanes     (strm_lanes[4]),
    .strm4_alive     (strm_alive[4]),
    .strm4_tag       (strm_tag[4]),
    .strm4_end       (strm_end[4]),
    .strm4_credit    (strm_credit[4]),
    .strm5_valid     (strm_valid[5]),
    .strm5_lanes     (strm_lanes[5]),
    .strm5_alive     (strm_alive[5]),
    .strm5_tag       (strm_tag[5]),
    .strm5_end       (strm_end[5]),
    .strm5_credit    (strm_credit[5]),
    .strm6_valid     (strm_valid[6]),
    .strm6_lanes     (strm_lanes[6]),
    .strm6_alive     (strm_alive[6]),
    .strm6_tag       (strm_tag[6]),
    .strm6_end       (strm_end[6]),
    .strm6_credit    (strm_credit[6]),
    .strm7_valid     (strm_valid[7]),
    .strm7_lanes     (strm_lanes[7]),
    .strm7_alive     (strm_alive[7]),
    .strm7_tag       (strm_tag[7]),
    .strm7_end       (strm_end[7]),
    .strm7_credit    (strm_credit[7]),
    .strm_oldest_tag (strm_oldest_tag),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_lanes       (out_lanes),
    .out_alive       (out_alive),
    .out_tag         (out_tag),
    .out_stream      (out_stream),
    .out_last        (out_last),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ring_scan_in    (ring_scan_in),
    .ring_scan_out   (ring_scan_out)
  );

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // LANE PAYLOAD
  // The reference model uses the same mixing function, so the case files carry no lane data.
  function automatic logic [31:0] lane_payload(int stream, int tag, int lane);
    logic [31:0] value;
    value = (32'(stream) << 20) ^ (32'(tag) << 4) ^ 32'(lane);
    value = value * 32'h9E3779B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EBCA77;
    value = value ^ (value >> 13);
    return value;
  endfunction

  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // CASE FILES
  string       test_name;
  logic [31:0] stim_words [STIM_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];
  int          tag_base;
  int          beat_count;
  int          segment_count;
  logic [2:0]  beat_stream [STIM_WORDS];
  logic [15:0] beat_alive [STIM_WORDS];
  logic        beat_end [STIM_WORDS];
  int          beat_gap [STIM_WORDS];
  int          beat_next [STIM_WORDS];
  logic        beat_closes [STIM_WORDS];
  int          segment_first [SEGMENTS];
  int          segment_end [SEGMENTS];
  int          segment_flags [SEGMENTS];
  int          segment_arg [SEGMENTS];
  int          segment_marker [SEGMENTS];
  int          expect_count;

  function automatic int beat_tag(int beat);
    return (tag_base + beat) % 4096;
  endfunction

  function automatic int record_kind(int index);
    return int'(expect_words[index][63:62]);
  endfunction

  function automatic int record_stream(int index);
    return int'(expect_words[index][61:59]);
  endfunction

  function automatic int record_closing(int index);
    return int'(expect_words[index][58:38]);
  endfunction

  function automatic int record_source(int index);
    return int'(expect_words[index][37:17]);
  endfunction

  function automatic int record_lane(int index);
    return int'(expect_words[index][16:13]);
  endfunction

  function automatic int record_count(int index);
    return int'(expect_words[index][12:8]);
  endfunction

  function automatic logic record_last(int index);
    return expect_words[index][7];
  endfunction

  task automatic load_case();
    int last_of_stream [STREAMS];
    int segment;
    $readmemh({"tests/cases/", test_name, "_stim.hex"}, stim_words);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expect_words);
    if (stim_words[0][31:30] !== 2'd2) begin
      fail({"no stimulus header in tests/cases/", test_name, "_stim.hex"});
      $finish;
    end
    tag_base = int'(stim_words[0][11:0]);
    beat_count = 0;
    segment = -1;
    for (int s = 0; s < STREAMS; s++) last_of_stream[s] = -1;
    for (int word = 1; word < STIM_WORDS; word++) begin
      if (stim_words[word][31:30] === 2'd3) break;
      if (stim_words[word][31:30] === 2'd1) begin
        if (segment >= 0) segment_end[segment] = beat_count;
        segment++;
        segment_first[segment] = beat_count;
        segment_flags[segment] = int'(stim_words[word][23:16]);
        segment_arg[segment] = int'(stim_words[word][15:0]);
      end else begin
        beat_stream[beat_count] = stim_words[word][29:27];
        beat_end[beat_count] = stim_words[word][26];
        beat_gap[beat_count] = int'(stim_words[word][25:16]);
        beat_alive[beat_count] = stim_words[word][15:0];
        beat_next[beat_count] = NONE;
        beat_closes[beat_count] = 1'b0;
        if (last_of_stream[beat_stream[beat_count]] >= 0) begin
          beat_next[last_of_stream[beat_stream[beat_count]]] = beat_count;
        end
        last_of_stream[beat_stream[beat_count]] = beat_count;
        beat_count++;
      end
    end
    if (stim_words[1 + beat_count + segment + 1][31:30] !== 2'd3 || segment < 0) begin
      fail({"stimulus file of ", test_name, " has no segment or no end record"});
      $finish;
    end
    segment_end[segment] = beat_count;
    segment_count = segment + 1;
    expect_count = -1;
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      if (expect_words[index][63:62] === 2'd3) begin
        expect_count = index;
        break;
      end
      if (expect_words[index][63:62] === 2'd1) begin
        segment_marker[int'(expect_words[index][15:0])] = index;
      end else begin
        beat_closes[record_closing(index)] = 1'b1;
      end
    end
    if (expect_count < 0) begin
      fail({"expected output file of ", test_name, " has no end record"});
      $finish;
    end
    $display("case %s: %0d beats in %0d segments, %0d expected records, tag base %0d",
             test_name, beat_count, segment_count, expect_count, tag_base);
  endtask

  // ENGINE AND CULL STAGES
  // A credit seen in one cycle is spent from the next cycle on, as a cull stage that registers its credit
  // input would do.
  bit checks_on = 1'b0;
  bit engine_on = 1'b0;
  int engine_segment = -1;
  int head [STREAMS];
  int issue_limit = 0;
  int credits [STREAMS];
  int credits_arrived [STREAMS];
  int last_send [STREAMS];
  int sent_in_segment = 0;
  int last_send_cycle = 0;
  int last_progress_cycle = 0;
  int measure_send_cycle = -1;
  int first_credit_after_reset [STREAMS];
  int first_send_after_reset [STREAMS];
  bit watch_first_credit = 1'b0;

  // The cull stages share the core reset. They drop credits until the design has taken the reset, so
  // that pulses launched before it, after a reset of one or two cycles, are not counted twice.
  function automatic bit cull_in_reset();
    return !rst_n || (core_reset_cycle != NONE && cycle < core_reset_cycle + CORE_RESET_EDGES);
  endfunction

  function automatic int oldest_unsent();
    int oldest;
    oldest = issue_limit;
    for (int s = 0; s < STREAMS; s++) begin
      if (head[s] < issue_limit && head[s] < oldest) oldest = head[s];
    end
    return oldest;
  endfunction

  function automatic int next_in_segment(int beat);
    int next;
    next = beat_next[beat];
    if (next >= segment_end[engine_segment]) return NONE;
    return next;
  endfunction

  // OUTPUT CHECKER STATE
  int   expect_index = 0;
  int   output_beats = 0;
  int   ready_mode = READY_HIGH;
  int   ready_percent = 100;
  bit   ready_force_low = 1'b0;
  int   burst_left = 0;
  bit   burst_level = 1'b1;
  bit   hold_pending = 1'b0;
  logic [511:0] held_lanes;
  logic [15:0]  held_alive;
  logic [11:0]  held_tag;
  logic [2:0]   held_stream;
  logic         held_last;

  // RESET AND ALARM WINDOWS
  int   core_reset_cycle = NONE;
  int   core_release_cycle = NONE;
  bit   core_reset_window = 1'b0;
  bit   out_low_until_credit = 1'b0;
  bit   alarm_check_on = 1'b1;
  int   alarm_hold_from = NONE;
  int   alarm_hold_until = NONE;
  int   last_credit_cycle = -1;
  int   stream_credit_cycle [STREAMS];
  int   credit_rule = CREDIT_UNCHECKED;
  int   alarm_row = 0;

  // MEASUREMENTS
  int   accept_from = NONE;
  int   accept_to = NONE;
  int   accept_count [STREAMS];
  int   emit_from = NONE;
  int   emit_to = NONE;
  int   emit_count = 0;
  int   emit_backlog_min = NONE;
  int   worst_latency = -1;
  int   worst_alarm = -1;

  function automatic int remaining_expected();
    int count;
    count = 0;
    for (int index = expect_index; index < expect_count; index++) begin
      if (record_kind(index) == 0) count++;
    end
    return count;
  endfunction

  function automatic int oldest_pending_closing();
    for (int index = expect_index; index < expect_count; index++) begin
      if (record_kind(index) == 0) return record_closing(index);
    end
    return NONE;
  endfunction

  // Closing beat of the wave that holds expected beat number 'ahead' from the current position. The
  // output stage holds at most eight granted beats, so the wave nine beats on has not been granted and
  // the reference tag cannot be newer than its tag.
  function automatic int closing_ahead(int ahead);
    int seen;
    seen = 0;
    for (int index = expect_index; index < expect_count; index++) begin
      if (record_kind(index) == 0) begin
        if (seen == ahead) return record_closing(index);
        seen++;
      end
    end
    return NONE;
  endfunction

  function automatic logic decide_ready();
    if (ready_force_low) return 1'b0;
    case (ready_mode)
      READY_RANDOM: return (noise() % 100) < ready_percent;
      READY_TOGGLE: return cycle[0];
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = ~burst_level;
          burst_left = 1 + int'(noise() % (burst_level ? 40 : 120));
        end
        burst_left--;
        return burst_level;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic check_output_beat();
    int   index;
    int   stream;
    int   tag;
    int   count;
    int   beat;
    int   lane;
    logic [511:0] lanes;
    logic [15:0]  alive;
    string where;

    while (expect_index < expect_count && record_kind(expect_index) == 1 &&
           int'(expect_words[expect_index][15:0]) <= engine_segment) begin
      expect_index++;
    end
    index = expect_index;
    if (index >= expect_count || record_kind(index) != 0) begin
      fail($sformatf("extra output beat: tag %0d stream %0d alive %h last %0d", out_tag, out_stream,
                     out_alive, out_last));
      return;
    end
    expect_index++;
    output_beats++;
    stream = record_stream(index);
    tag = beat_tag(record_closing(index));
    count = record_count(index);
    beat = record_source(index);
    lane = record_lane(index);
    lanes = '0;
    for (int position = 0; position < count; position++) begin
      while (beat != NONE && (lane > 15 || !beat_alive[beat][lane])) begin
        if (lane > 15) begin
          beat = beat_next[beat];
          lane = 0;
        end else begin
          lane++;
        end
      end
      if (beat == NONE) begin
        fail($sformatf("expected record %0d runs past the stimulus", index));
        return;
      end
      lanes[position*32 +: 32] = lane_payload(stream, beat_tag(beat), lane);
      lane++;
    end
    alive = 16'((32'd1 << count) - 1);
    where = $sformatf("output beat %0d (record %0d, wave tag %0d stream %0d)", output_beats - 1, index, tag,
                      stream);
    if (out_stream !== 3'(stream) || out_tag !== 12'(tag) || out_last !== record_last(index)) begin
      fail($sformatf("%s: seen tag %0d stream %0d last %0d, expected last %0d", where, out_tag, out_stream,
                     out_last, record_last(index)));
    end else if (out_alive !== alive) begin
      fail($sformatf("%s: out_alive %h, expected %h", where, out_alive, alive));
    end else if (out_lanes !== lanes) begin
      for (int position = 0; position < 16; position++) begin
        if (out_lanes[position*32 +: 32] !== lanes[position*32 +: 32]) begin
          fail($sformatf("%s: lane %0d is %h, expected %h", where, position, out_lanes[position*32 +: 32],
                         lanes[position*32 +: 32]));
          break;
        end
      end
    end
    if (measure_send_cycle >= 0) begin
      if (cycle - measure_send_cycle > worst_latency) worst_latency = cycle - measure_send_cycle;
      if (cycle - measure_send_cycle > WAVE_LATENCY) begin
        fail($sformatf("%s: wave latency %0d cycles", where, cycle - measure_send_cycle));
      end
      measure_send_cycle = -1;
    end
  endtask

  // PER-CYCLE WORK
  // Outputs are read and inputs driven at the falling edge, half a cycle away from every sampling edge.
  task automatic observe_outputs();
    logic ready;

    if ($isunknown({out_valid, strm_credit})) begin
      fail($sformatf("unknown control output: out_valid %b credits %b", out_valid, strm_credit));
    end

    // credits
    for (int s = 0; s < STREAMS; s++) begin
      if (strm_credit[s] === 1'b1) begin
        last_credit_cycle = cycle;
        stream_credit_cycle[s] = cycle;
        last_progress_cycle = cycle;
        if (core_reset_window && cycle >= core_reset_cycle + CORE_RESET_EDGES) begin
          fail($sformatf("credit on stream %0d during the core reset", s));
        end
        if (alarm_check_on && cycle >= alarm_hold_from && cycle < alarm_hold_until) begin
          fail($sformatf("credit on stream %0d %0d cycles after the alarm rose", s, cycle - alarm_hold_from +
                         ALARM_EDGES));
        end
        if (!cull_in_reset()) begin
          credits_arrived[s]++;
          out_low_until_credit = 1'b0;
          if (watch_first_credit && first_credit_after_reset[s] == NONE) first_credit_after_reset[s] = cycle;
        end
      end
    end

    // alarm scenario rows
    if (credit_rule == CREDIT_NONE && strm_credit !== '0) begin
      fail($sformatf("alarm row %0d: credits %b, expected none", alarm_row, strm_credit));
    end else if (credit_rule == CREDIT_EVERY && strm_credit !== '1) begin
      fail($sformatf("alarm row %0d: credits %b, expected one on every stream", alarm_row, strm_credit));
    end

    // output stability
    if (core_reset_window) hold_pending = 1'b0;
    if (hold_pending) begin
      if (out_valid !== 1'b1 || out_lanes !== held_lanes || out_alive !== held_alive || out_tag !== held_tag ||
          out_stream !== held_stream || out_last !== held_last) begin
        fail("out_* changed while out_valid was high and out_ready low");
      end
    end
    hold_pending = 1'b0;

    // transfers
    ready = decide_ready();
    out_ready = ready;
    if (out_valid === 1'b1) begin
      if (core_reset_cycle != NONE && cycle >= core_reset_cycle + CORE_RESET_EDGES &&
          (core_reset_window || out_low_until_credit)) begin
        if (core_reset_window) begin
          fail($sformatf("out_valid high %0d cycles after rst_n fell", cycle - core_reset_cycle));
        end else begin
          fail($sformatf("out_valid high %0d cycles after rst_n rose, before the first credit", cycle -
                         core_release_cycle));
        end
      end else if (ready) begin
        if ($isunknown({out_lanes, out_alive, out_tag, out_stream, out_last})) begin
          fail("unknown value on a valid output beat");
        end
        check_output_beat();
        last_progress_cycle = cycle;
        if (cycle >= emit_from && cycle < emit_to) emit_count++;
      end else begin
        hold_pending = 1'b1;
        held_lanes = out_lanes;
        held_alive = out_alive;
        held_tag = out_tag;
        held_stream = out_stream;
        held_last = out_last;
      end
    end
    if (cycle >= emit_from && cycle < emit_to) begin
      if (remaining_expected() < emit_backlog_min) emit_backlog_min = remaining_expected();
    end
  endtask

  task automatic send_beat(int s, int beat);
    int oldest;
    int ahead;
    strm_valid[s] = 1'b1;
    strm_alive[s] = beat_alive[beat];
    strm_tag[s] = 12'(beat_tag(beat));
    strm_end[s] = beat_end[beat];
    for (int lane = 0; lane < 16; lane++) begin
      strm_lanes[s][lane*32 +: 32] = beat_alive[beat][lane] ? lane_payload(s, beat_tag(beat), lane)
                                                            : ~lane_payload(s, beat_tag(beat), lane);
    end
    credits[s]--;
    last_send[s] = cycle;
    last_send_cycle = cycle;
    last_progress_cycle = cycle;
    sent_in_segment++;
    head[s] = next_in_segment(beat);
    if (watch_first_credit && first_send_after_reset[s] == NONE) first_send_after_reset[s] = cycle;
    if ((segment_flags[engine_segment] & SEG_MEASURE) != 0 && measure_send_cycle < 0) measure_send_cycle = cycle;
    if (cycle >= accept_from && cycle < accept_to) accept_count[s]++;

    // live tag span
    if (beat_closes[beat] && (segment_flags[engine_segment] & SEG_CUT) == 0) begin
      oldest = oldest_unsent();
      ahead = closing_ahead(OUTPUT_STAGE_BEATS + 1);
      if (ahead < oldest) oldest = ahead;
      if (beat - oldest >= LIVE_TAG_SPAN) begin
        fail($sformatf("stream %0d sent closing beat tag %0d, %0d tags past a wave that the top still holds",
                       s, beat_tag(beat), beat - oldest));
      end
    end
  endtask

  task automatic engine_step();
    int oldest;
    int limit;
    int beat;

    strm_valid = '0;
    strm_end = STREAMS'(noise());
    for (int s = 0; s < STREAMS; s++) begin
      strm_alive[s] = 16'(noise());
      strm_tag[s] = 12'(noise());
      strm_lanes[s] = {16{noise()}};
    end

    if (cull_in_reset()) begin
      for (int s = 0; s < STREAMS; s++) begin
        credits[s] = 0;
        credits_arrived[s] = 0;
      end
    end else if (engine_on) begin
      oldest = oldest_unsent();
      limit = oldest + ENGINE_WINDOW;
      if (limit > segment_end[engine_segment]) limit = segment_end[engine_segment];
      if (limit > issue_limit) issue_limit = limit;
      for (int s = 0; s < STREAMS; s++) begin
        beat = head[s];
        if (beat < issue_limit && credits[s] > 0 && cycle >= last_send[s] + 1 + beat_gap[beat]) begin
          send_beat(s, beat);
        end else if (beat < issue_limit && cycle >= last_send[s] + 1 + beat_gap[beat] && SCATTER_WIDTH == 16 &&
                     (segment_flags[engine_segment] & SEG_RATE) != 0) begin
          fail($sformatf("stream %0d waits for a credit with beat %0d ready in a full-rate segment", s, beat));
        end
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      credits[s] += credits_arrived[s];
      credits_arrived[s] = 0;
      if (credits[s] > CREDITS) begin
        fail($sformatf("stream %0d holds %0d credits, more than the %0d FIFO entries", s, credits[s], CREDITS));
        credits[s] = CREDITS;
      end
    end
    strm_oldest_tag = 12'(beat_tag(oldest_unsent()));
  endtask

  always @(negedge clk) begin
    if (checks_on) observe_outputs();
    engine_step();
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run too long");
      $finish;
    end
  end

  // RING DRIVER AND CHECKER
  typedef struct {
    logic        valid;
    logic [31:0] word;
    logic        expect_valid;
    logic [31:0] expect_word;
    logic [31:0] mask;
    int          id;
  } ring_item_t;

  ring_item_t  ring_queue [$];
  ring_item_t  ring_last = '{valid: 1'b0, word: '0, expect_valid: 1'b0, expect_word: '0, mask: '0, id: -1};
  bit          ring_checks_on = 1'b0;
  int          ring_next_id = 0;
  int          ring_done_id = -1;
  logic [31:0] ring_seen [4096];
  int          ring_cycle [4096];

  always @(negedge ring_clk) begin
    if (ring_checks_on) begin
      if ($isunknown(ring_out_valid)) fail("unknown ring_out_valid");
      if (ring_out_valid !== ring_last.expect_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b (word %h in the previous ring cycle)", ring_out_valid,
                       ring_last.expect_valid, ring_last.word));
      end else if (ring_last.expect_valid && ((ring_out_data ^ ring_last.expect_word) & ring_last.mask) != 0) begin
        fail($sformatf("ring word %h answered %h, expected %h under mask %h", ring_last.word, ring_out_data,
                       ring_last.expect_word, ring_last.mask));
      end
    end
    if (ring_last.id >= 0) begin
      ring_seen[ring_last.id % 4096] = ring_out_data;
      ring_done_id = ring_last.id;
    end
    if (ring_queue.size() > 0) begin
      ring_last = ring_queue.pop_front();
    end else begin
      ring_last = '{valid: 1'b0, word: '0, expect_valid: 1'b0, expect_word: '0, mask: '0, id: -1};
    end
    ring_in_valid = ring_last.valid;
    ring_in_data = ring_last.valid ? ring_last.word : noise();
  end

  always @(posedge ring_clk) begin
    if (ring_last.id >= 0) ring_cycle[ring_last.id % 4096] = cycle;
  end

  // Core cycle in which the ring edge count ring periods after the present one falls.
  function automatic int ring_edge_cycle(int count);
    return cycle + int'($floor(($realtime + count * ring_period_ns - core_edge_time) / core_period_seen));
  endfunction

  function automatic logic [31:0] ring_word(int node, bit write, bit response, logic [7:0] address,
                                            logic [15:0] data);
    return {4'(node), write, response, 2'b00, address, data};
  endfunction

  // Queues one word and returns its id. The answer is checked one ring cycle after the word is driven.
  function automatic int ring_post(logic [31:0] word, logic expect_valid, logic [31:0] expect_word,
                                   logic [31:0] mask);
    ring_item_t item;
    item.valid = 1'b1;
    item.word = word;
    item.expect_valid = expect_valid;
    item.expect_word = expect_word;
    item.mask = mask;
    item.id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back(item);
    return item.id;
  endfunction

  task automatic ring_wait(int id);
    while (ring_done_id < id) @(negedge ring_clk);
  endtask

  task automatic ring_read(logic [7:0] address, logic [15:0] expect_data, logic [15:0] mask,
                           output logic [15:0] data);
    int id;
    id = ring_post(ring_word(RING_NODE, 0, 0, address, 16'(noise())),
                   1'b1, ring_word(RING_NODE, 0, 1, address, expect_data), {16'hffff, mask});
    ring_wait(id);
    data = ring_seen[id % 4096][15:0];
  endtask

  task automatic ring_check(logic [7:0] address, logic [15:0] expect_data);
    logic [15:0] data;
    ring_read(address, expect_data, 16'hffff, data);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    int id;
    id = ring_post(ring_word(RING_NODE, 1, 0, address, data), 1'b1, ring_word(RING_NODE, 1, 1, address, data),
                   32'hffff_ffff);
    ring_wait(id);
  endtask

  task automatic ring_steps(int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  // PROGRAM STEPS
  // The program acts a quarter cycle after a rising edge, clear of the bench's falling-edge work.
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    core_reset_window = 1'b1;
    hold_pending = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_reset_window = 1'b0;
    out_low_until_credit = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      first_credit_after_reset[s] = NONE;
      first_send_after_reset[s] = NONE;
    end
    watch_first_credit = 1'b1;
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    steps(length);
    core_reset_release();
  endtask

  // The rest of the segment is dropped. Beats already on their way may still leave until the reset
  // takes effect, and the output then resumes with the next segment's first record.
  task automatic cut_segment(int segment, int length);
    core_reset_assert();
    engine_on = 1'b0;
    for (int s = 0; s < STREAMS; s++) head[s] = NONE;
    issue_limit = segment_end[segment];
    ready_force_low = 1'b0;
    for (int count = 1; count <= CORE_RESET_EDGES || count <= length; count++) begin
      step();
      if (count == length) core_reset_release();
      if (count == CORE_RESET_EDGES) begin
        expect_index = (segment + 1 < segment_count) ? segment_marker[segment + 1] : expect_count;
      end
    end
  endtask

  // Every stream that has a beat waiting must send it in the cycle after its first credit.
  task automatic check_first_beats();
    for (int s = 0; s < STREAMS; s++) begin
      if (first_send_after_reset[s] != NONE && first_send_after_reset[s] != first_credit_after_reset[s] + 1) begin
        fail($sformatf("stream %0d: first beat after the reset %0d cycles after the first credit", s,
                       first_send_after_reset[s] - first_credit_after_reset[s]));
      end
    end
    watch_first_credit = 1'b0;
  endtask

  // An alarm that rises again before the last hold has ended extends that hold.
  task automatic alarm_rise();
    tv_monitor_stim::alarm = 1'b1;
    if (alarm_hold_until == NONE || alarm_hold_until < cycle + ALARM_EDGES) alarm_hold_from = cycle + ALARM_EDGES;
    alarm_hold_until = NONE;
  endtask

  task automatic alarm_fall();
    tv_monitor_stim::alarm = 1'b0;
    alarm_hold_until = cycle + ALARM_EDGES + HOLDOFF_CYCLES;
  endtask

  function automatic bit all_sent();
    for (int s = 0; s < STREAMS; s++) begin
      if (head[s] != NONE) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic start_segment(int segment);
    int flags;
    flags = segment_flags[segment];
    if ((flags & SEG_FRESH) != 0 && (segment == 0 || (segment_flags[segment - 1] & SEG_CUT) == 0)) begin
      core_reset(CORE_RESET_CYCLES);
    end
    if ((flags & SEG_READY_LOW) != 0) ready_force_low = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      head[s] = NONE;
      last_send[s] = cycle;
    end
    for (int beat = segment_end[segment] - 1; beat >= segment_first[segment]; beat--) begin
      head[beat_stream[beat]] = beat;
    end
    issue_limit = segment_first[segment];
    sent_in_segment = 0;
    engine_segment = segment;
    engine_on = 1'b1;
    last_progress_cycle = cycle;
  endtask

  task automatic wait_drain(int segment);
    int limit;
    limit = cycle + PROGRESS_LIMIT;
    forever begin
      while (expect_index < expect_count && record_kind(expect_index) == 1 &&
             int'(expect_words[expect_index][15:0]) <= segment) begin
        expect_index++;
      end
      if (expect_index >= expect_count || record_kind(expect_index) == 1) break;
      if (cycle > limit) begin
        fail($sformatf("segment %0d: %0d expected output beats never came", segment, remaining_expected()));
        $finish;
      end
      step();
    end
    steps(8);
  endtask

  task automatic finish_segment(int segment);
    int  flags;
    int  start;
    bit  stalled;
    bit  alarm_raised;
    bit  ended [STREAMS];
    int  cut_after;
    int  cut_length;
    flags = segment_flags[segment];
    cut_after = segment_arg[segment] % 4096;
    cut_length = (segment_arg[segment] >= 4096) ? segment_arg[segment] / 4096 : CORE_RESET_CYCLES;
    start = cycle;
    stalled = 1'b0;
    alarm_raised = 1'b0;
    forever begin
      if (all_sent()) break;
      if ((flags & SEG_CUT) != 0 && cut_after > 0 && sent_in_segment >= cut_after) begin
        cut_segment(segment, cut_length);
        break;
      end
      if ((flags & SEG_ALARM) != 0 && !alarm_raised && cycle >= start + segment_arg[segment]) begin
        alarm_rise();
        alarm_raised = 1'b1;
      end
      if ((flags & (SEG_READY_LOW | SEG_ALARM)) != 0 && !stalled && cycle - last_send_cycle > STALL_CYCLES) begin
        stalled = 1'b1;
        break;
      end
      if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        fail($sformatf("segment %0d: no beat sent, credit returned or beat out for %0d cycles", segment,
                       PROGRESS_LIMIT));
        $finish;
      end
      step();
    end

    // The hold rises when the delayed engine tag is 3584 past the reference tag, which is no newer than
    // the oldest wave still to come out.
    if ((flags & SEG_HOLD) != 0) begin
      if (!stalled) begin
        fail($sformatf("segment %0d: the tag-window hold never stopped the streams", segment));
      end else if (oldest_unsent() - oldest_pending_closing() < TAG_HOLD_DISTANCE) begin
        fail($sformatf("segment %0d: streams stopped with the engine %0d tags past the oldest waiting wave",
                       segment, oldest_unsent() - oldest_pending_closing()));
      end
    end
    if ((flags & SEG_ALARM) != 0) begin
      for (int s = 0; s < STREAMS; s++) ended[s] = head[s] == NONE;
      alarm_fall();
      steps(40);
      for (int s = 0; s < STREAMS; s++) begin
        if (ended[s] && credits[s] != CREDITS) begin
          fail($sformatf("ended stream %0d holds %0d credits 40 cycles after the alarm fell", s, credits[s]));
        end
      end
    end
    ready_force_low = 1'b0;
    if ((flags & SEG_CUT) != 0) begin
      if (engine_on) cut_segment(segment, cut_length);
      return;
    end
    while (!all_sent()) begin
      if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        fail($sformatf("segment %0d: stuck with beats unsent", segment));
        $finish;
      end
      step();
    end
    if ((flags & SEG_DRAIN) != 0) wait_drain(segment);
    engine_on = 1'b0;
  endtask

  task automatic run_segment(int segment);
    start_segment(segment);
    finish_segment(segment);
    if ((segment_flags[segment] & SEG_FRESH) != 0 && watch_first_credit) check_first_beats();
  endtask

  task automatic run_segments(int first, int last);
    for (int segment = first; segment <= last; segment++) run_segment(segment);
  endtask

  task automatic final_drain();
    wait_drain(segment_count);
    steps(40);
    if (!tv_monitor_stim::alarm) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (credits[s] != CREDITS) fail($sformatf("stream %0d ends the run with %0d credits", s, credits[s]));
      end
    end
  endtask

  // START-UP
  // The core reset is released before the ring reset, so that the ring domain sees a cleared alarm
  // counter when its own reset ends.
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_cycle = 0;
    core_reset_window = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      head[s] = NONE;
      credits[s] = 0;
      credits_arrived[s] = 0;
      last_send[s] = 0;
      accept_count[s] = 0;
      stream_credit_cycle[s] = -1;
      first_credit_after_reset[s] = NONE;
      first_send_after_reset[s] = NONE;
    end
    steps(24);
    checks_on = 1'b1;
    ring_steps(4);
    ring_checks_on = 1'b1;
    step();
    core_reset_release();
    steps(10);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_steps(3);
    steps(20);
  endtask

  // RING SCRIPT
  // Words are posted back to back; a ring reset or an alarm pulse waits for the words before it.
  logic [99:0] ring_script [1024];

  task automatic play_ring_script();
    int id;
    int kind;
    $readmemh({"tests/cases/", test_name, "_ring.hex"}, ring_script);
    id = -1;
    for (int index = 0; index < 1024; index++) begin
      kind = int'(ring_script[index][99:96]);
      if (kind == RING_WORD) begin
        id = ring_post(ring_script[index][95:64], 1'b1, ring_script[index][63:32], ring_script[index][31:0]);
        continue;
      end
      ring_wait(id);
      case (kind)
        RING_RESET: begin
          ring_steps(1);
          ring_rst_n = 1'b0;
          ring_steps(4);
          ring_rst_n = 1'b1;
          ring_steps(2);
        end
        RING_ALARM_PULSE: begin
          alarm_rise();
          steps(3);
          alarm_fall();
          ring_steps(8);
        end
        SCRIPT_END: return;
        default: begin
          fail($sformatf("ring script record %0d of unknown kind %0d", index, kind));
          return;
        end
      endcase
    end
    fail({"tests/cases/", test_name, "_ring.hex has no end record"});
  endtask

  // ALARM SCRIPT
  logic [15:0] alarm_script [4096];
  int          scenario_first [16];
  int          scenario_rows [16];
  int          scenario_flags [16];
  int          scenario_count = 0;

  task automatic load_alarm_script();
    int scenario;
    $readmemh({"tests/cases/", test_name, "_alarm.hex"}, alarm_script);
    scenario = -1;
    for (int index = 0; index < 4096; index++) begin
      if (alarm_script[index][15:14] === 2'(SCRIPT_END)) begin
        scenario_count = scenario + 1;
        return;
      end
      if (alarm_script[index][15:14] === 2'd1) begin
        scenario++;
        scenario_first[scenario] = index + 1;
        scenario_rows[scenario] = 0;
        scenario_flags[scenario] = int'(alarm_script[index][7:0]);
      end else if (scenario >= 0) begin
        scenario_rows[scenario]++;
      end
    end
    fail({"tests/cases/", test_name, "_alarm.hex has no end record"});
    $finish;
  endtask

  // Each row gives the reset port, the alarm and CTRL bit 1 for one core cycle, and the credits that the
  // model allows in it. A change of CTRL bit 1 is written over the ring, planned so that the ring edge
  // that serves the write falls in the row's cycle.
  task automatic play_alarm_scenario(int scenario);
    int first;
    int rows;
    int change;
    int start;
    int words;
    int id;
    int last_fall;
    int last_release;
    int anchor;
    int release_row;
    bit credit_seen [];
    logic [15:0] row;

    first = scenario_first[scenario];
    rows = scenario_rows[scenario];
    change = NONE;
    alarm_check_on = 1'b1;
    for (int index = 0; index < rows; index++) begin
      if (change == NONE && alarm_script[first + index][2] != alarm_script[first][2]) change = index;
      if (!alarm_script[first + index][2]) alarm_check_on = 1'b0;
    end
    if (!alarm_script[first][2]) ring_write(REG_CTRL, 16'h0000);
    steps(20);

    // place the CTRL write, with ID reads in the ring cycles before it
    start = cycle + 1;
    if (change != NONE) begin
      ring_wait(ring_next_id - 1);
      @(posedge ring_clk);
      words = 1;
      while (ring_edge_cycle(words) - change <= cycle) words++;
      for (int word = 1; word < words; word++) begin
        id = ring_post(ring_word(RING_NODE, 0, 0, REG_ID, 16'h0), 1'b1,
                       ring_word(RING_NODE, 0, 1, REG_ID, IDENTITY), 32'hffff_ffff);
      end
      id = ring_post(ring_word(RING_NODE, 1, 0, REG_CTRL, {14'd0, alarm_script[first + change][2], 1'b0}), 1'b1,
                     ring_word(RING_NODE, 1, 1, REG_CTRL, {14'd0, alarm_script[first + change][2], 1'b0}),
                     32'hffff_ffff);
      start = ring_edge_cycle(words) - change;
    end
    while (cycle < start) step();

    // rows
    credit_seen = new[rows];
    last_fall = -1;
    last_release = -1;
    for (int index = 0; index < rows; index++) begin
      row = alarm_script[first + index];
      if (row[0] && !tv_monitor_stim::alarm) alarm_rise();
      if (!row[0] && tv_monitor_stim::alarm) begin
        alarm_fall();
        last_fall = index;
      end
      if (!row[1] && rst_n) core_reset_assert();
      if (row[1] && !rst_n) begin
        core_reset_release();
        last_release = index;
      end
      credit_rule = int'(row[5:4]);
      alarm_row = index;
      step();
      credit_seen[index] = last_credit_cycle == cycle - 1;
    end
    credit_rule = CREDIT_UNCHECKED;
    if (change != NONE && ring_cycle[id % 4096] != start + change) begin
      fail($sformatf("alarm scenario %0d: CTRL written in row %0d, planned for row %0d", scenario,
                     ring_cycle[id % 4096] - start, change));
    end

    // Without the hold-off the first credit leaves ALARM_EDGES cycles after the alarm port falls, as the
    // rise stops them. A core reset counts as a fall in the cycle before the edge that ends it.
    if ((scenario_flags[scenario] & CHECK_RELEASE) != 0) begin
      anchor = last_fall;
      if (last_release >= 0 && last_release + CORE_RESET_EDGES - 1 > anchor) begin
        anchor = last_release + CORE_RESET_EDGES - 1;
      end
      release_row = anchor + 1;
      while (release_row < rows && !credit_seen[release_row]) release_row++;
      $display("alarm scenario %0d: first credit %0d cycles after the alarm fell", scenario, release_row - anchor);
      if (anchor < 0 || release_row - anchor != ALARM_EDGES + HOLDOFF_CYCLES) begin
        fail($sformatf("alarm scenario %0d: first credit %0d cycles after the alarm fell, expected %0d", scenario,
                       release_row - anchor, ALARM_EDGES + HOLDOFF_CYCLES));
      end
    end

    if (!alarm_script[first + rows - 1][2]) ring_write(REG_CTRL, 16'h0002);
    steps(20);
    alarm_check_on = 1'b1;
  endtask

  // RUNS
  task automatic test_workload();
    start_segment(0);
    while (sent_in_segment == 0) step();
    accept_from = cycle + 128;
    accept_to = accept_from + 1024;
    finish_segment(0);
    for (int s = 0; s < STREAMS; s++) begin
      if (last_send[s] < accept_to) fail($sformatf("stream %0d ran out of beats inside the measured window", s));
    end
    run_segments(1, segment_count - 1);
    begin
      longint slowest;
      longint ppm;
      slowest = accept_count[0];
      for (int s = 1; s < STREAMS; s++) if (accept_count[s] < slowest) slowest = accept_count[s];
      ppm = slowest * 1000000 / (accept_to - accept_from);
      if (ppm < ACCEPT_PPM) fail($sformatf("slowest stream accepted %0d beats in a million cycles", ppm));
      $display("FIGURE accept_ppm %0d", ppm);
    end
  endtask

  task automatic test_saturate();
    start_segment(0);
    while (output_beats == 0) step();
    emit_from = cycle + 64;
    emit_to = emit_from + 1024;
    finish_segment(0);
    if (emit_backlog_min < OUTPUT_STAGE_BEATS * 2) begin
      fail($sformatf("the output ran short of waves inside the measured window (%0d left)", emit_backlog_min));
    end
    if (longint'(emit_count) * 1000000 / (emit_to - emit_from) < EMIT_PPM) begin
      fail($sformatf("%0d beats out in %0d cycles with waves waiting", emit_count, emit_to - emit_from));
    end
    $display("FIGURE emit_ppm %0d", longint'(emit_count) * 1000000 / (emit_to - emit_from));
  endtask

  task automatic test_latency();
    run_segments(0, segment_count - 1);
    $display("FIGURE wave_latency_cycles %0d", worst_latency);
  endtask

  // Alarm latency, measured while every stream returns a credit in every cycle.
  task automatic measure_alarm(real phase);
    int rise;
    int latency;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_credit_cycle[s] < cycle - 1) begin
        fail($sformatf("alarm measurement: stream %0d returned no credit in the cycle before the alarm", s));
      end
    end
    #(period_ns * phase);
    rise = cycle;
    alarm_rise();
    steps(30);
    latency = last_credit_cycle - rise + 1;
    $display("alarm at phase %.2f: last credit %0d edges after the rise", phase, latency - 1);
    if (latency > worst_alarm) worst_alarm = latency;
    alarm_fall();
    steps(60);
  endtask

  task automatic test_alarm();
    logic [15:0] data;
    int seen;

    // latency under full credit traffic
    start_segment(0);
    steps(200);
    measure_alarm(0.05);
    measure_alarm(0.30);
    measure_alarm(0.55);
    measure_alarm(0.80);

    // alarm with throttling disabled
    ring_write(REG_CTRL, 16'h0000);
    alarm_check_on = 1'b0;
    steps(20);
    seen = 0;
    tv_monitor_stim::alarm = 1'b1;
    steps(ALARM_EDGES + 2);
    for (int count = 0; count < 30; count++) begin
      step();
      if (last_credit_cycle == cycle - 1) seen++;
    end
    if (seen < 25) fail($sformatf("with throttling disabled, credits came in only %0d of 30 cycles", seen));
    ring_read(REG_ALARM, 16'h0001, 16'h0001, data);
    tv_monitor_stim::alarm = 1'b0;
    ring_write(REG_CTRL, 16'h0002);
    steps(30);
    alarm_check_on = 1'b1;
    finish_segment(0);

    // R6: the alarm held across a core reset
    start_segment(1);
    steps(100);
    alarm_rise();
    steps(20);
    cut_segment(1, CORE_RESET_CYCLES);
    steps(80);
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_credit_cycle[s] > core_reset_cycle) fail($sformatf("stream %0d credit while the alarm held", s));
    end
    alarm_fall();
    steps(ALARM_EDGES + HOLDOFF_CYCLES + CREDITS + 12);
    for (int s = 0; s < STREAMS; s++) begin
      if (credits[s] != CREDITS) begin
        fail($sformatf("stream %0d has %0d credits after the alarm fell following a reset", s, credits[s]));
      end
    end
    watch_first_credit = 1'b0;
    run_segment(2);

    // R10: a pulse of little more than one core period between two ring edges
    ring_write(REG_ALARM, 16'h0002);
    ring_check(REG_ALARM, 16'h0000);
    @(posedge ring_clk);
    #0.4;
    tv_monitor_stim::alarm = 1'b1;
    #(period_ns * 1.2);
    tv_monitor_stim::alarm = 1'b0;
    alarm_hold_from = NONE;
    ring_steps(8);
    ring_check(REG_ALARM, 16'h0002);
    ring_write(REG_ALARM, 16'h0002);
    ring_check(REG_ALARM, 16'h0000);

    // live bit follows a held alarm
    alarm_rise();
    ring_steps(6);
    ring_check(REG_ALARM, 16'h0003);
    alarm_fall();
    ring_steps(6);
    ring_check(REG_ALARM, 16'h0002);
    ring_write(REG_ALARM, 16'h0001);
    ring_check(REG_ALARM, 16'h0002);
    ring_write(REG_ALARM, 16'h0002);
    ring_check(REG_ALARM, 16'h0000);
    $display("FIGURE alarm_latency_cycles %0d", worst_alarm);
  endtask

  task automatic test_resets();
    logic [15:0] data;
    int id;

    // core reset in mid-traffic, then with out_ready low and the output stage full
    run_segment(0);
    run_segment(1);
    run_segment(2);

    // ring reset alone in mid-traffic: core traffic goes on, ring registers return to their defaults
    start_segment(3);
    ring_write(REG_TRIM, 16'h005A);
    ring_write(REG_CTRL, 16'h0003);
    ring_check(REG_TRIM, 16'h005A);
    ring_steps(2);
    if (all_sent()) fail("the ring reset came after the core traffic had ended");
    ring_rst_n = 1'b0;
    ring_steps(3);
    for (int count = 0; count < 6; count++) begin
      id = ring_post(ring_word(RING_NODE, 0, 0, REG_ID, 16'h0), 1'b0, '0, '0);
    end
    ring_wait(id);
    ring_steps(1);
    ring_rst_n = 1'b1;
    ring_steps(2);
    ring_check(REG_TRIM, 16'h0080);
    ring_check(REG_CTRL, 16'h0002);
    ring_check(REG_CODE, 16'h0000);
    ring_check(REG_ALARM, 16'h0000);
    ring_check(REG_ID, IDENTITY);
    if (all_sent()) fail("the core traffic ended before the ring registers were read back");
    finish_segment(3);

    // core reset alone with ring words in every ring cycle
    ring_write(REG_TRIM, 16'h0033);
    start_segment(4);
    for (int count = 0; count < 40; count++) begin
      id = ring_post(ring_word(RING_NODE, 0, 0, REG_TRIM, 16'hffff), 1'b1,
                     ring_word(RING_NODE, 0, 1, REG_TRIM, 16'h0033), 32'hffff_ffff);
    end
    finish_segment(4);
    if (ring_queue.size() == 0) fail("the ring words ended before the core reset");
    start_segment(5);
    ring_wait(id);
    ring_check(REG_TRIM, 16'h0033);
    ring_check(REG_CTRL, 16'h0002);
    finish_segment(5);
    check_first_beats();
    ring_read(REG_ALARM, 16'h0000, 16'h0001, data);
    ring_write(REG_ALARM, 16'h0002);

    // core resets of one and of two cycles
    run_segments(6, segment_count - 1);
  endtask

  task automatic test_backpressure();
    start_segment(0);
    for (int phase = 0; phase < 60 && !all_sent(); phase++) begin
      case (phase % 6)
        0: begin ready_mode = READY_RANDOM; ready_percent = 50; end
        1: begin ready_mode = READY_TOGGLE; end
        2: begin ready_mode = READY_BURSTS; end
        3: begin ready_mode = READY_RANDOM; ready_percent = 10; end
        4: begin ready_mode = READY_RANDOM; ready_percent = 90; end
        default: begin ready_mode = READY_HIGH; end
      endcase
      steps(300);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    finish_segment(0);
    ready_mode = READY_HIGH;
  endtask

  task automatic test_ring();
    logic [15:0] data;
    logic [31:0] word;
    int id;

    start_segment(0);

    // reset values
    ring_check(REG_CTRL, 16'h0002);
    ring_check(REG_TRIM, 16'h0080);
    ring_check(REG_CODE, 16'h0000);
    ring_check(REG_ALARM, 16'h0000);
    ring_check(REG_ID, IDENTITY);
    ring_check(8'h05, 16'h0000);
    ring_check(8'h80, 16'h0000);
    ring_check(8'hFF, 16'h0000);

    // writes and read-only fields
    ring_write(REG_CTRL, 16'hFFFF);
    ring_check(REG_CTRL, 16'h0003);
    ring_write(REG_CTRL, 16'h0000);
    ring_check(REG_CTRL, 16'h0000);
    ring_write(REG_CTRL, 16'h0002);
    ring_write(REG_TRIM, 16'hABCD);
    ring_check(REG_TRIM, 16'h00CD);
    ring_write(REG_CODE, 16'h1234);
    ring_check(REG_CODE, 16'h0000);
    ring_write(REG_ID, 16'h0000);
    ring_check(REG_ID, IDENTITY);
    ring_write(8'h05, 16'hBEEF);
    ring_check(8'h05, 16'h0000);
    ring_write(REG_ALARM, 16'hFFFF);
    ring_check(REG_ALARM, 16'h0000);

    // words for other nodes and answered words pass unchanged, back to back with served ones
    for (int count = 0; count < 96; count++) begin
      word = noise();
      word[25:24] = 2'b00;
      case (count % 4)
        0: if (word[31:28] == 4'(RING_NODE)) word[31:28] = 4'd9;
        1: begin word[31:28] = 4'(RING_NODE); word[26] = 1'b1; end
        2: word = ring_word(RING_NODE, 0, 0, REG_ID, word[15:0]);
        default: word = ring_word(RING_NODE, 0, 0, REG_TRIM, word[15:0]);
      endcase
      case (count % 4)
        2: id = ring_post(word, 1'b1, ring_word(RING_NODE, 0, 1, REG_ID, IDENTITY), 32'hffff_ffff);
        3: id = ring_post(word, 1'b1, ring_word(RING_NODE, 0, 1, REG_TRIM, 16'h00CD), 32'hffff_ffff);
        default: id = ring_post(word, 1'b1, word, 32'hffff_ffff);
      endcase
    end
    ring_wait(id);

    // monitor enable, trim and code capture
    tv_monitor_stim::code_value = 10'h2A5;
    ring_write(REG_TRIM, 16'h003C);
    ring_write(REG_CTRL, 16'h0003);
    ring_steps(40);
    ring_check(REG_CODE, 16'h8000 | 16'(10'h2A5 ^ 10'h03C));
    tv_monitor_stim::code_value = 10'h0F0;
    ring_write(REG_CTRL, 16'h0002);
    ring_write(REG_TRIM, 16'h0081);
    ring_write(REG_CTRL, 16'h0003);
    ring_steps(40);
    ring_check(REG_CODE, 16'h8000 | 16'(10'h0F0 ^ 10'h081));
    ring_write(REG_CTRL, 16'h0002);
    tv_monitor_stim::code_value = 10'h3FF;
    ring_steps(40);
    ring_check(REG_CODE, 16'h8000 | 16'(10'h0F0 ^ 10'h081));

    // a ring reset clears the captured code and restores the defaults
    ring_steps(1);
    ring_rst_n = 1'b0;
    ring_steps(4);
    ring_rst_n = 1'b1;
    ring_steps(2);
    ring_check(REG_CODE, 16'h0000);
    ring_check(REG_TRIM, 16'h0080);
    ring_check(REG_CTRL, 16'h0002);
    finish_segment(0);
    ring_read(REG_ID, IDENTITY, 16'hffff, data);
  endtask

  task automatic test_trim();
    start_segment(0);
    play_ring_script();
    finish_segment(0);
  endtask

  task automatic test_holdoff();
    load_alarm_script();
    start_segment(0);
    steps(100);
    for (int scenario = 0; scenario < scenario_count; scenario++) begin
      if ((scenario_flags[scenario] & STREAMS_IDLE) == 0) play_alarm_scenario(scenario);
    end
    if (all_sent()) fail("the traffic ended before the alarm scenarios");
    finish_segment(0);
    for (int scenario = 0; scenario < scenario_count; scenario++) begin
      if ((scenario_flags[scenario] & STREAMS_IDLE) != 0) play_alarm_scenario(scenario);
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    load_case();
    start_up();
    case (test_name)
      "workload":     test_workload();
      "saturate":     test_saturate();
      "latency":      test_latency();
      "alarm":        test_alarm();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "ring":         test_ring();
      "trim":         test_trim();
      "holdoff":      test_holdoff();
      default:        run_segments(0, segment_count - 1);
    endcase
    final_drain();
    if (ring_queue.size() != 0) fail("ring words left unsent");
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
