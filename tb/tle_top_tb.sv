`timescale 1ns/1ps

module tle_top_tb;

  localparam int NODES = 2047;
  localparam int FIRST_LEAF = 1023;
  localparam int SLOTS = 8;
  localparam int LOOKUP_CASES = 6141;
  localparam int RING_STAGES = 10;
  localparam int IDLE_LATENCY = 20;
  localparam int LATENCY_BOUND = 24;
  localparam int PORT_CYCLES = 4;
  localparam int RESET_ACTED = 5;
  localparam int READY_LOW_FROM = 4;
  localparam int RING_READY_LOW = 12;
  localparam int FIRST_TAKEN = 5;
  localparam int RING_CLEAR_EARLIEST = 3;
  localparam int RING_CLEAR_LATEST = 4;
  localparam int DRAIN_MARGIN = 5;
  localparam int QUEUE_ENTRIES = 32;
  localparam int EGRESS_ROWS = 64;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_PAUSE = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESUME = 2'b11;

  // stimulus modes
  localparam int STREAM_OFF = 0;
  localparam int STREAM_UNIFORM = 1;
  localparam int STREAM_REPEAT = 2;
  localparam int STREAM_SPARSE = 3;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // ring history entries
  localparam int SENT_EMPTY = 0;
  localparam int SENT_FRAME = 1;
  localparam int SENT_LOSSY = 2;

  // data written by a load
  localparam int TREE_FIRST = 0;
  localparam int TREE_SECOND = 1;
  localparam int TREE_FLIPPED = 2;
  localparam int TREE_NEGATIVE = 3;
  localparam int TREE_EDIT = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [7:0] req_keep = '0;
  logic [383:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [7:0] rsp_keep;
  logic [479:0] rsp_data;
  logic [79:0] ring_in = '0;
  logic [79:0] ring_out;
  logic ring_ready;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  tle_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_keep   (req_keep),
    .req_data   (req_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_keep   (rsp_keep),
    .rsp_data   (rsp_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .ring_ready (ring_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "workload";
  real clk_period_ns = 0.943;
  real ring_period_ns = 10.0;
  int seed = 1;
  int watchdog_us = 0;
  int owner_gap = -1;
  bit trace_ring = 1'b0;

  // tree files hold {key, value} for each node, lookup cases {key, hit, value, node, partition}
  logic [63:0] tree_first [NODES];
  logic [63:0] tree_second [NODES];
  logic [63:0] edit_word [NODES];
  logic [83:0] lookup_cases [LOOKUP_CASES];
  logic [31:0] model_key [NODES];
  logic [31:0] model_value [NODES];

  int error_count = 0;
  int error_limit = 20;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  task automatic abort(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish(0);
  endtask

  // reference lookup on the model tree
  typedef struct {
    logic hit;
    logic [31:0] value;
    logic [10:0] node;
    int part;
  } result_t;

  // keys are two's-complement signed, and so is every compare
  function automatic bit key_above(logic [31:0] key, logic [31:0] node_key);
    return $signed(key) > $signed(node_key);
  endfunction

  function automatic result_t model_lookup(logic [31:0] key);
    result_t result;
    int node = 0;
    result.part = 0;
    for (int level = 0; level <= 10; level++) begin
      if (level == 2) begin
        result.part = node - 3;
      end
      if (key == model_key[node]) begin
        result.hit = 1'b1;
        result.value = model_value[node];
        result.node = 11'(node);
        if (level == 0) begin
          result.part = 0;
        end else if (level == 1) begin
          result.part = (node == 1) ? 0 : 2;
        end
        return result;
      end
      if (level == 10) begin
        result.hit = 1'b0;
        result.value = {31'b0, key_above(key, model_key[node])};
        result.node = 11'(node);
        return result;
      end
      node = 2 * node + 1 + int'(key_above(key, model_key[node]));
    end
    return result;
  endfunction

  function automatic void load_model();
    for (int n = 0; n < NODES; n++) begin
      model_key[n] = tree_first[n][63:32];
      model_value[n] = tree_first[n][31:0];
    end
  endfunction

  // stage that takes a node's write, 4 for the top
  function automatic int owner_stage(int node);
    return (node < 3) ? 4 : owner_of(node);
  endfunction

  // partition that owns a node of level 2 or below
  function automatic int owner_of(int node);
    while (node > 6) begin
      node = (node - 1) / 2;
    end
    return node - 3;
  endfunction

  function automatic logic [31:0] key_in_partition(int part);
    logic [31:0] key;
    result_t result;
    do begin
      key = random32();
      result = model_lookup(key);
    end while (result.part != part);
    return key;
  endfunction

  // clocks
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    low_ps = int'(clk_period_ns * 1000.0) / 2;
    high_ps = int'(clk_period_ns * 1000.0) - low_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // the ring clock starts at an offset and is never faster than clk
  initial begin
    int half_ps;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    half_ps = int'(ring_period_ns * 500.0);
    #0.37;
    forever begin
      #(half_ps / 1000.0);
      ring_clk = 1'b1;
      #(half_ps / 1000.0);
      ring_clk = 1'b0;
    end
  end

  task automatic clk_step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
    end
    #0.05;
  endtask

  task automatic ring_step(int cycles = 1);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #0.05;
  endtask

  // core reset tracking
  longint clk_cycle = 0;
  int core_low_edges = 0;
  int core_resets = 0;
  bit core_ready_seen = 1'b0;
  bit core_paused = 1'b1;

  // set while a pause that the ring lost must keep lookups stopped, cleared by the next resume taken
  bit hold_paused = 1'b0;

  // a resume taken while rst_n is low releases lookups once the reset has ended
  bit resume_in_reset = 1'b0;

  always @(posedge clk) begin
    if (rst_n && resume_in_reset) begin
      core_paused = 1'b0;
      resume_in_reset = 1'b0;
    end
  end

  // scoreboard
  typedef struct {
    logic [31:0] key;
    result_t expected;
    longint order;
    int rank;
    longint accept_cycle;
    realtime accept_time;
  } pending_t;

  pending_t pending [int];
  longint accepted_keys = 0;
  longint returned_keys = 0;
  longint lost_keys = 0;
  longint accepted_beats = 0;
  longint last_order [SLOTS];
  realtime accept_times [$];
  int latency_max = 0;
  int latency_min = 1000;
  bit latency_exact = 1'b0;

  // order of the first key of a stalled fill, -1 when none runs
  longint fill_start = -1;
  bit fill_single = 1'b0;

  // lanes that each key came back through, and misses by key sign and direction bit
  bit track_lanes = 1'b0;
  bit [1:0] lanes_seen [logic [31:0]];
  int misses_seen [2][2];

  // rate window
  bit measuring = 1'b0;
  longint window_results = 0;
  longint window_cycles = 0;

  // ingress driver state
  int stream_mode = STREAM_OFF;
  logic [31:0] stream_key = '0;
  int stream_part = -1;
  int stream_percent = 100;
  logic [8:0] beat_queue [$];
  logic [31:0] key_queue [$];
  int beat_keys = SLOTS;
  logic [15:0] next_tag = '0;
  bit req_taken = 1'b0;

  // egress driver state
  int ready_mode = READY_HIGH;
  int ready_percent = 80;
  bit rsp_prev_stall = 1'b0;
  logic req_ready_prev = 1'b0;
  int stalls_cleared = 0;
  logic [7:0] rsp_prev_keep = '0;
  logic [479:0] rsp_prev_data = '0;
  bit rsp_prev_valid = 1'b0;
  bit rsp_prev_taken = 1'b0;
  longint rsp_present_cycle = 0;

  // no key may be accepted between a granted frame and the next resume
  realtime latest_grant = -1.0;
  realtime latest_resume = 0.0;
  realtime resume_times [$];
  bit strict_drain = 1'b1;

  typedef struct {
    logic [31:0] key;
    realtime accepted;
    realtime returned;
  } return_t;

  return_t recent_returns [$];
  realtime hold_until = -1.0;

  function automatic logic [15:0] take_tag();
    while (pending.exists(int'(next_tag))) begin
      next_tag++;
    end
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  // next beat from the key list, the beat list or the stream
  function automatic void present_beat();
    logic [7:0] keep;
    logic [31:0] keys [SLOTS];
    bit have = 1'b0;
    keep = '0;
    if (key_queue.size() > 0) begin
      for (int i = 0; i < beat_keys; i++) begin
        if (key_queue.size() > 0) begin
          keep[i] = 1'b1;
          keys[i] = key_queue.pop_front();
        end
      end
      have = 1'b1;
    end else if (beat_queue.size() > 0) begin
      logic [8:0] item;
      item = beat_queue.pop_front();
      keep = item[7:0];
      for (int i = 0; i < SLOTS; i++) begin
        keys[i] = key_in_partition(item[8] ? stream_part : random_below(4));
      end
      have = 1'b1;
    end else if (stream_mode != STREAM_OFF && random_below(100) < stream_percent) begin
      keep = 8'hff;
      if (stream_mode == STREAM_SPARSE) begin
        keep = (random_below(8) == 0) ? 8'h00 : 8'(random32());
      end
      for (int i = 0; i < SLOTS; i++) begin
        keys[i] = (stream_mode == STREAM_REPEAT) ? stream_key : random32();
      end
      have = 1'b1;
    end
    if (!have) begin
      req_valid = 1'b0;
      req_keep = '0;
      req_data = '0;
      return;
    end
    req_valid = 1'b1;
    req_keep = keep;
    for (int i = 0; i < SLOTS; i++) begin
      if (keep[i]) begin
        req_data[48 * i +: 48] = {take_tag(), keys[i]};
      end else begin
        req_data[48 * i +: 48] = {16'(random32()), random32()};
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!req_valid || req_taken) begin
      present_beat();
    end
    req_taken = 1'b0;
    case (ready_mode)
      READY_HIGH: rsp_ready = 1'b1;
      READY_LOW: rsp_ready = 1'b0;
      default: rsp_ready = random_below(100) < ready_percent;
    endcase
  end

  function automatic void accept_beat();
    int part_count [4] = '{0, 0, 0, 0};
    accepted_beats++;
    accept_times.push_back($realtime);
    while (accept_times.size() > 0 && accept_times[0] < $realtime - 40.0 * ring_period_ns) begin
      void'(accept_times.pop_front());
    end
    if (core_paused && core_low_edges == 0) begin
      fail("beat accepted while the engine is paused after a core reset");
    end
    if (latest_grant > latest_resume) begin
      fail("beat accepted after a granted pause and before resume");
    end
    if (hold_paused) begin
      fail("beat accepted after a pause taken just before a ring reset and before the next resume");
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (req_keep[i]) begin
        pending_t entry;
        int tag;
        entry.key = req_data[48 * i +: 32];
        tag = int'(req_data[48 * i + 32 +: 16]);
        entry.expected = model_lookup(entry.key);
        entry.order = accepted_keys;
        entry.rank = part_count[entry.expected.part];
        part_count[entry.expected.part]++;
        entry.accept_cycle = clk_cycle;
        entry.accept_time = $realtime;
        if (pending.exists(tag)) begin
          fail($sformatf("tag %0d accepted twice", tag));
        end
        pending[tag] = entry;
        accepted_keys++;
      end
    end
  endfunction

  function automatic void take_results();
    for (int i = 0; i < SLOTS; i++) begin
      if (rsp_keep[i]) begin
        logic [59:0] slot;
        int tag;
        pending_t entry;
        int latency;
        slot = rsp_data[60 * i +: 60];
        tag = int'(slot[59:44]);
        if ($isunknown(slot)) begin
          fail($sformatf("unknown bits in egress slot %0d", i));
          continue;
        end
        if (!pending.exists(tag)) begin
          fail($sformatf("egress slot %0d returns tag %0d that is not outstanding", i, tag));
          continue;
        end
        entry = pending[tag];
        pending.delete(tag);
        returned_keys++;
        recent_returns.push_back('{entry.key, entry.accept_time, $realtime});
        while (recent_returns[0].returned < $realtime - 40.0 * ring_period_ns) begin
          void'(recent_returns.pop_front());
        end
        if (measuring) begin
          window_results++;
        end
        if (slot[43] !== entry.expected.hit || slot[42:11] !== entry.expected.value || slot[10:0] !== entry.expected.node) begin
          fail($sformatf("key %08h tag %0d: got hit %0d value %08h node %0d, expected hit %0d value %08h node %0d",
                         entry.key, tag, slot[43], slot[42:11], slot[10:0],
                         entry.expected.hit, entry.expected.value, entry.expected.node));
        end
        if (i / 2 != entry.expected.part) begin
          fail($sformatf("key %08h of partition %0d returned in egress slot %0d", entry.key, entry.expected.part, i));
        end
        if (!entry.expected.hit) begin
          misses_seen[entry.key[31]][entry.expected.value[0]]++;
        end
        if (track_lanes) begin
          if (!lanes_seen.exists(entry.key)) begin
            lanes_seen[entry.key] = 2'b00;
          end
          lanes_seen[entry.key][i % 2] = 1'b1;
        end
        if (fill_start >= 0) begin
          longint position;
          int lane;
          position = entry.order - fill_start;
          lane = -1;
          if (fill_single) begin
            lane = (position <= EGRESS_ROWS) ? 0 : (position <= 2 * EGRESS_ROWS) ? 1 : -1;
          end else if (position < 2 * EGRESS_ROWS) begin
            lane = int'(position % 2);
          end
          if (lane >= 0 && i % 2 != lane) begin
            fail($sformatf("key %0d of a stalled fill of partition %0d came back through lane %0d, expected lane %0d",
                           position, entry.expected.part, i % 2, lane));
          end
        end
        if (entry.order <= last_order[i]) begin
          fail($sformatf("egress slot %0d returns key %08h out of its lane's order", i, entry.key));
        end
        last_order[i] = entry.order;
        latency = int'(rsp_present_cycle - entry.accept_cycle);
        // up to four keys of a partition leave its empty queue in pairs, one pair a cycle
        if (latency_exact) begin
          if (i % 2 != entry.rank % 2) begin
            fail($sformatf("key %08h in an idle engine used lane %0d of partition %0d, expected lane %0d",
                           entry.key, i % 2, entry.expected.part, entry.rank % 2));
          end
          if (entry.rank < 2) begin
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
          end
          if (latency - PORT_CYCLES != IDLE_LATENCY + entry.rank / 2) begin
            fail($sformatf("key %08h of partition %0d, slot %0d: %0d cycles port to port in an idle engine, expected %0d",
                           entry.key, entry.expected.part, i, latency, IDLE_LATENCY + PORT_CYCLES + entry.rank / 2));
          end
        end
      end
    end
  endfunction

  // port checks on the values before each clk edge
  always @(posedge clk) begin
    clk_cycle++;
    if (!rst_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end

    if (core_low_edges == RESET_ACTED) begin
      core_ready_seen = 1'b1;
      core_paused = 1'b1;
      lost_keys += pending.size();
      pending.delete();
    end

    if (core_ready_seen) begin
      if ($isunknown(req_ready) || $isunknown(rsp_valid)) begin
        fail("req_ready or rsp_valid unknown after reset");
      end else if (rsp_valid && $isunknown(rsp_keep)) begin
        fail("rsp_keep unknown while rsp_valid");
      end
      if (core_low_edges >= READY_LOW_FROM && req_ready !== 1'b0) begin
        fail($sformatf("req_ready %b in core reset, %0d edges after rst_n fell", req_ready, core_low_edges - 1));
      end
      if (core_low_edges >= RESET_ACTED && rsp_valid !== 1'b0) begin
        fail($sformatf("rsp_valid %b high in core reset", rsp_valid));
      end
      if (hold_paused && req_ready !== 1'b0) begin
        fail("req_ready high after a pause taken just before a ring reset and before the next resume");
      end

      // presented egress beat holds while stalled
      if (rsp_prev_stall && core_low_edges == 0) begin
        if (rsp_valid !== 1'b1 || rsp_keep !== rsp_prev_keep || rsp_data !== rsp_prev_data) begin
          fail("egress beat changed while rsp_valid was high and rsp_ready low");
        end
      end

      // a stalled beat falls only when the reset clears it, one edge after req_ready has fallen
      if (rsp_prev_stall && core_low_edges > 0 && rsp_valid === 1'b0) begin
        stalls_cleared++;
        if (req_ready_prev !== 1'b0) begin
          fail("req_ready was still high at the edge before the core reset cleared rsp_valid");
        end
      end
      req_ready_prev = req_ready;
      if (rsp_valid === 1'b1 && (!rsp_prev_valid || rsp_prev_taken)) begin
        rsp_present_cycle = clk_cycle - 1;
      end
      rsp_prev_valid = rsp_valid === 1'b1;
      rsp_prev_taken = rsp_valid === 1'b1 && rsp_ready === 1'b1;
      rsp_prev_stall = rsp_valid === 1'b1 && rsp_ready !== 1'b1;
      rsp_prev_keep = rsp_keep;
      rsp_prev_data = rsp_data;

      if (req_valid && req_ready === 1'b1) begin
        req_taken = 1'b1;
        accept_beat();
      end
      if (rsp_valid === 1'b1 && rsp_ready) begin
        take_results();
      end
    end
    if (measuring) begin
      window_cycles++;
    end
  end

  // ring host
  typedef struct {
    logic [79:0] frame;
    bit must_fail;
    bit must_allow;
  } send_t;

  typedef struct {
    int kind;
    logic [79:0] frame;
    bit must_fail;
    bit must_allow;
    realtime sampled;
  } sent_t;

  send_t send_queue [$];
  bit early_frame = 1'b0;
  sent_t history [16];
  bit idle_noise = 1'b1;
  bit offer_while_low = 1'b0;
  longint ring_edge = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_resets = 0;
  bit ring_ready_seen = 1'b0;
  bit ready_low_seen = 1'b0;

  realtime latest_pause_done = -1.0;
  int resumes_returned = 0;

  // writes of node field 2047 sent in a load and not yet back
  int nameless_open = 0;
  int nameless_taken = 0;
  int nameless_back = 0;

  // frames taken after ring_rst_n fell, before the ring cleared
  int reset_taken = 0;
  int reset_taken_edge = 0;

  // write outcomes around the last core reset pulse
  realtime core_fall = -1.0;
  realtime core_rise = -1.0;
  int refused_in_reset = 0;
  int taken_near_reset = 0;
  int taken_after_fall = 0;
  int busy_near_reset = 0;
  int refused_near_reset = 0;
  int pauses_in_reset = 0;

  bit writes_active = 1'b0;
  bit write_done [NODES];
  int writes_confirmed = 0;
  logic [79:0] resend [$];
  int write_list [$];
  int granted_frames = 0;
  bit writes_held = 1'b0;
  int write_idle_percent = 0;

  // frames seen back on ring_out by op and key sign
  int returned_frames [4][2];
  int pauses_done = 0;
  int pauses_not_done = 0;

  // every slot on ring_in at a ring edge, and where that edge lies after the last ring reset
  typedef struct {
    logic [79:0] slot;
    logic ready;
    int after_fall;
    int after_rise;
    bit defined;
  } slot_t;

  slot_t slots [16];
  int after_fall = 0;
  int ring_rises = 0;

  // slots back on ring_out, by kind and key sign
  localparam int BACK_IDLE = 0;
  localparam int BACK_OFFERED = 1;
  localparam int BACK_FRAME = 2;
  localparam int BACK_CLEARED = 3;
  int idle_back [2];
  int offered_back [4][2];
  int cleared_back = 0;
  int first_back = 0;
  bit check_cleared = 1'b0;
  int slots_wrong [4];
  logic [79:0] wrong_bits [4] = '{'0, '0, '0, '0};

  function automatic logic [79:0] make_frame(logic [1:0] op, int node, logic [31:0] key, logic [31:0] value);
    return {1'b1, op, 2'b00, 11'(node), key, value};
  endfunction

  // random key whose sign alternates from call to call
  bit next_sign = 1'b1;

  function automatic logic [31:0] signed_key();
    logic [31:0] key;
    key = random32();
    key[31] = next_sign;
    next_sign = !next_sign;
    return key;
  endfunction

  // pause, resume and none ignore node, key and value, so these carry random bits of both signs
  function automatic logic [79:0] control_frame(logic [1:0] op);
    return make_frame(op, int'(random32() % 2048), signed_key(), random32());
  endfunction

  // an idle slot returns with done and allowed low, even where the host left them set
  function automatic logic [79:0] idle_frame();
    logic [79:0] frame;
    frame = idle_noise ? control_frame(2'(random32())) : '0;
    frame[79] = 1'b0;
    if (idle_noise) begin
      frame[76:75] = 2'(random32());
    end
    return frame;
  endfunction

  // mirroring every level and inverting every key bit keeps a signed tree sorted, because ~k is
  // -k-1. Each partition keeps its quarter of the key range, and 0 and -1 trade places.
  function automatic int flip_node(int node);
    int level;
    int first;
    level = $clog2(node + 2) - 1;
    first = (1 << level) - 1;
    return first + (1 << level) - 1 - (node - first);
  endfunction

  // halving and moving down by 2^30 keeps the order and makes every key negative
  function automatic logic [31:0] negative_key(logic [31:0] key);
    return 32'($signed(key) >>> 1) - 32'h4000_0000;
  endfunction

  function automatic logic [79:0] write_frame(int node, int source);
    logic [63:0] word;
    case (source)
      TREE_FIRST: word = tree_first[node];
      TREE_SECOND: word = tree_second[node];
      TREE_FLIPPED: word = {~tree_first[flip_node(node)][63:32], ~tree_first[node][31:0]};
      TREE_NEGATIVE: word = {negative_key(tree_first[node][63:32]), tree_first[node][15:0], tree_first[node][31:16]};
      default: word = edit_word[node];
    endcase
    return make_frame(OP_WRITE, node, word[63:32], word[31:0]);
  endfunction

  function automatic void send_frame(logic [79:0] frame, bit must_fail = 1'b0, bit must_allow = 1'b0);
    send_t item;
    item.frame = frame;
    item.must_fail = must_fail;
    item.must_allow = must_allow;
    send_queue.push_back(item);
  endfunction

  // a write of node field 2047 is never sent again, whether it returns or is lost
  function automatic void frame_lost(sent_t entry);
    if (entry.frame[78:77] == OP_WRITE && writes_active && entry.frame[74:64] == NODES && nameless_open > 0) begin
      nameless_open--;
    end
    if (entry.frame[78:77] == OP_WRITE && writes_active && entry.frame[74:64] < NODES && !write_done[int'(entry.frame[74:64])]) begin
      resend.push_back({entry.frame[79:77], 2'b00, entry.frame[74:0]});
    end
  endfunction

  // From the point where a core reset has reached the ring side until rst_n rises, every write is
  // refused and no pause is granted. The drained acknowledge clears by the fourth clk edge after the
  // fall and takes up to three ring edges to reach the entry stage.
  function automatic bit in_core_reset(realtime sampled);
    return core_fall >= 0.0 && sampled > core_fall + 5.0 * clk_period_ns + 3.0 * ring_period_ns
           && (core_rise < core_fall || sampled < core_rise);
  endfunction

  function automatic bit near_core_reset(realtime sampled);
    return core_fall >= 0.0 && sampled > core_fall - RING_STAGES * ring_period_ns && !in_core_reset(sampled)
           && sampled < core_fall + 5.0 * clk_period_ns + 3.0 * ring_period_ns;
  endfunction

  // after a granted frame no beat may enter, and no key may be left in the engine
  task automatic frame_granted(realtime sampled);
    granted_frames++;
    if (sampled > latest_grant) begin
      latest_grant = sampled;
    end
    foreach (accept_times[i]) begin
      if (accept_times[i] > sampled) begin
        bit resumed = 1'b0;
        foreach (resume_times[j]) begin
          if (resume_times[j] > sampled && resume_times[j] < accept_times[i]) begin
            resumed = 1'b1;
          end
        end
        if (!resumed) begin
          fail($sformatf("beat accepted at %0.3f ns after a frame granted at %0.3f ns", accept_times[i], sampled));
        end
      end
    end
    if (sampled < hold_until) begin
      fail($sformatf("frame granted at %0.3f ns while keys were held in the engine", sampled));
    end

    // with rsp_ready held high a result leaves the port within a few cycles of reaching the egress buffer
    if (strict_drain) begin
      foreach (pending[tag]) begin
        if (pending[tag].accept_time < sampled) begin
          fail($sformatf("key %08h accepted at %0.3f ns was still in the engine when a frame was granted at %0.3f ns",
                         pending[tag].key, pending[tag].accept_time, sampled));
          break;
        end
      end
      foreach (recent_returns[i]) begin
        if (recent_returns[i].accepted < sampled && recent_returns[i].returned > sampled + DRAIN_MARGIN * clk_period_ns) begin
          fail($sformatf("key %08h accepted at %0.3f ns and returned at %0.3f ns was in the engine when a frame was granted at %0.3f ns",
                         recent_returns[i].key, recent_returns[i].accepted, recent_returns[i].returned, sampled));
          break;
        end
      end
    end
  endtask

  task automatic frame_returned(sent_t entry, logic [79:0] frame);
    bit done;
    bit allowed;
    int node;
    done = frame[76];
    allowed = frame[75];
    node = int'(frame[74:64]);
    if (trace_ring) begin
      note($sformatf("ring_out op %0d node %0d allowed %0d done %0d, sampled at %0.3f ns", frame[78:77], node, allowed, done, entry.sampled));
    end
    if (frame[79] !== 1'b1 || frame[78:77] !== entry.frame[78:77] || frame[74:0] !== entry.frame[74:0]) begin
      fail($sformatf("ring_out %020h does not match the frame %020h sent ten cycles before", frame, entry.frame));
      return;
    end
    returned_frames[frame[78:77]][frame[63]]++;
    case (frame[78:77])
      OP_NONE: begin
        if (done || allowed) begin
          fail("frame with no operation returned with status bits set");
        end
      end
      OP_PAUSE: begin
        if (!done) begin
          pauses_not_done++;
          if (in_core_reset(entry.sampled)) begin
            pauses_in_reset++;
          end
        end
        if (done) begin
          pauses_done++;
          if (entry.must_fail) begin
            fail("pause sampled while a resume was in progress returned done");
          end
          if (in_core_reset(entry.sampled)) begin
            fail($sformatf("pause sampled at %0.3f ns in a core reset returned done", entry.sampled));
          end
          frame_granted(entry.sampled);
          if (entry.sampled > latest_pause_done) begin
            latest_pause_done = entry.sampled;
          end
        end
      end
      OP_WRITE: begin
        if (done && !allowed) begin
          fail($sformatf("write of node %0d returned done without allowed", node));
        end
        if (in_core_reset(entry.sampled)) begin
          if (allowed || done) begin
            fail($sformatf("write of node %0d sampled at %0.3f ns in a core reset returned allowed %0d done %0d",
                           node, entry.sampled, allowed, done));
          end else begin
            refused_in_reset++;
          end
        end else if (near_core_reset(entry.sampled)) begin
          if (done) begin
            taken_near_reset++;
            if (entry.sampled > core_fall) begin
              taken_after_fall++;
            end
          end else if (allowed) begin
            busy_near_reset++;
          end else begin
            refused_near_reset++;
          end
        end
        if (node >= NODES) begin
          if (entry.must_allow && !allowed) begin
            fail("write of node field 2047 in a paused and drained engine returned without allowed");
          end
          if (writes_active) begin
            nameless_back++;
            if (nameless_open > 0) begin
              nameless_open--;
            end
          end
        end
        if (done && node >= NODES) begin
          fail("write of node field 2047 returned done");
          return;
        end
        if (allowed) begin
          if (entry.must_fail) begin
            fail($sformatf("write of node %0d allowed before the pause in front of it had drained the engine", node));
          end
          frame_granted(entry.sampled);
        end
        if (done) begin
          if (writes_active && !write_done[node]) begin
            write_done[node] = 1'b1;
            writes_confirmed++;
          end
          model_key[node] = frame[63:32];
          model_value[node] = frame[31:0];
        end else if (writes_active && node < NODES && !write_done[node]) begin
          resend.push_back({frame[79:77], 2'b00, frame[74:0]});
        end
      end
      default: begin
        if (!done) begin
          fail("resume returned without done");
        end
        if (allowed) begin
          fail("resume returned with allowed set");
        end
        resumes_returned++;
      end
    endcase
  endtask

  // the slot that the ring took at an edge, as it must leave ten edges later
  function automatic logic [79:0] slot_back(slot_t source, output int kind);
    if (source.after_rise < FIRST_TAKEN) begin
      kind = BACK_CLEARED;
      return '0;
    end
    if (source.slot[79] === 1'b1 && source.ready === 1'b1) begin
      kind = BACK_FRAME;
      return source.slot;
    end
    kind = source.slot[79] ? BACK_OFFERED : BACK_IDLE;
    return {1'b0, source.slot[78:77], 2'b00, source.slot[74:0]};
  endfunction

  // Every slot leaves with the op, node, key and value it was sent with, and only a taken frame keeps
  // valid and gets status bits. From the edge after the internal ring reset asserts until the first
  // slot taken after it returns, ring_out is all zero. The reset asserts at the second or third edge
  // after ring_rst_n falls, so the value made at the third edge may be either. Only test=idle_keys
  // judges the cleared slots.
  function automatic void check_slot();
    slot_t made;
    slot_t source;
    logic [79:0] back;
    logic [79:0] mask;
    int kind;
    bit clearing;
    made = slots[(ring_edge + 15) % 16];
    source = slots[(ring_edge + 15 - RING_STAGES) % 16];
    if (!made.defined) begin
      return;
    end
    clearing = made.after_rise < RING_STAGES + FIRST_TAKEN && (made.after_rise > 0 || made.after_fall >= RING_CLEAR_LATEST);
    if (made.after_rise == 0 && made.after_fall == RING_CLEAR_EARLIEST && ring_out === '0) begin
      clearing = 1'b1;

      // ring_ready falls at the edge where the internal reset asserts, one edge ahead of the slots
      if (check_cleared && made.ready !== 1'b0) begin
        fail("ring_ready was still high at the edge before ring_out cleared");
      end
    end
    if (clearing) begin
      kind = BACK_CLEARED;
      back = '0;
    end else begin
      back = slot_back(source, kind);
    end
    if (kind == BACK_CLEARED && !check_cleared) begin
      return;
    end
    mask = (kind == BACK_FRAME) ? ~(80'd3 << 75) : ~80'd0;
    if ((ring_out & mask) !== (back & mask)) begin
      slots_wrong[kind]++;
      wrong_bits[kind] |= (ring_out ^ back) & mask;
      if (slots_wrong[kind] == 1) begin
        if (kind == BACK_CLEARED) begin
          fail($sformatf("ring_out %020h, expected all zero, %0d ring edges after ring_rst_n fell and %0d after it rose",
                         ring_out, made.after_fall, made.after_rise));
        end else begin
          fail($sformatf("ring_out %020h, expected %020h for the slot %020h taken ten ring edges before",
                         ring_out, back, source.slot));
        end
      end
      return;
    end
    case (kind)
      BACK_IDLE: idle_back[source.slot[63]]++;
      BACK_OFFERED: offered_back[source.slot[78:77]][source.slot[63]]++;
      BACK_CLEARED: cleared_back++;
      default: ;
    endcase
    if (!clearing && made.after_rise == RING_STAGES + FIRST_TAKEN && back != '0) begin
      first_back++;
    end
  endfunction

  // ring-side monitor
  always @(posedge ring_clk) begin
    sent_t expected;
    sent_t sample;
    ring_edge++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end
    if (ring_low_edges == 1) begin
      after_fall = 1;
    end else if (after_fall > 0) begin
      after_fall++;
    end
    if (ring_high_edges == 1 && after_fall > 0) begin
      ring_rises++;
    end
    if (ring_low_edges == RESET_ACTED) begin
      ring_ready_seen = 1'b1;
    end

    if (ring_ready_seen) begin
      if ($isunknown(ring_ready) || $isunknown(ring_out[79])) begin
        fail("ring_ready or ring_out valid unknown after reset");
      end else if (ring_out[79] && $isunknown(ring_out)) begin
        fail("ring_out frame unknown while valid");
      end
      // ring_ready falls at the second or third edge after ring_rst_n falls and rises after the twelfth
      // after it rises
      if (ring_low_edges >= READY_LOW_FROM && ring_ready !== 1'b0) begin
        fail($sformatf("ring_ready %b in ring reset, %0d edges after ring_rst_n fell", ring_ready, ring_low_edges - 1));
      end
      if (ring_high_edges > 0 && ring_high_edges <= RING_READY_LOW && ring_ready !== 1'b0) begin
        fail($sformatf("ring_ready high %0d ring cycles after the ring reset was released", ring_high_edges));
      end
      if (ring_high_edges == RING_READY_LOW + 1) begin
        ready_low_seen = 1'b0;
      end
      if (ring_high_edges > RING_READY_LOW && ring_ready !== 1'b1 && !ready_low_seen) begin
        ready_low_seen = 1'b1;
        fail($sformatf("ring_ready %b, %0d edges after ring_rst_n rose", ring_ready, ring_high_edges - 1));
      end

      // frame sampled ten ring edges before the edge that made the value now on ring_out
      expected = history[(ring_edge + 16 - RING_STAGES - 1) % 16];
      if (expected.kind == SENT_FRAME) begin
        if (ring_out[79] !== 1'b1) begin
          fail($sformatf("frame %020h sent ten ring cycles ago is missing on ring_out", expected.frame));
        end else begin
          frame_returned(expected, ring_out);
        end
      end else if (expected.kind == SENT_LOSSY) begin
        if (ring_out[79] === 1'b1) begin
          frame_returned(expected, ring_out);
        end else begin
          frame_lost(expected);
        end
      end else if (ring_out[79] !== 1'b0) begin
        fail($sformatf("unexpected frame %020h on ring_out", ring_out));
      end
    end
    check_slot();

    // the frame taken at this edge
    sample.kind = SENT_EMPTY;
    sample.frame = '0;
    sample.must_fail = 1'b0;
    sample.must_allow = 1'b0;
    sample.sampled = $realtime;
    if (ring_ready === 1'b1 && ring_in[79] === 1'b1) begin
      if (send_queue.size() == 0 || send_queue[0].frame !== ring_in) begin
        fail("ring_in frame taken that the host did not send");
      end else begin
        sample.kind = SENT_FRAME;
        sample.frame = ring_in;
        sample.must_fail = send_queue[0].must_fail;
        sample.must_allow = send_queue[0].must_allow;
        void'(send_queue.pop_front());
        early_frame = 1'b0;
        if (ring_in[78:77] == OP_RESUME) begin
          latest_resume = $realtime;
          resume_times.push_back($realtime);
          hold_paused = 1'b0;
          if (rst_n) begin
            core_paused = 1'b0;
          end else begin
            resume_in_reset = 1'b1;
          end
        end
        if (ring_in[78:77] == OP_WRITE && ring_in[74:64] == NODES && writes_active) begin
          nameless_taken++;
        end

        // a frame taken after ring_rst_n fell is cleared with the ring and never returns
        if (ring_low_edges > 0) begin
          reset_taken++;
          reset_taken_edge = ring_low_edges;
          if (ring_low_edges > 1) begin
            frame_lost(sample);
            sample.kind = SENT_EMPTY;
          end
        end
      end
    end
    history[ring_edge % 16] = sample;
    slots[ring_edge % 16] = '{ring_in, ring_ready, after_fall, ring_high_edges, ring_rises > 0 || after_fall >= RING_CLEAR_LATEST};

    // frames in flight at a ring reset are lost, though the last four may still leave
    if (ring_low_edges == 1) begin
      ring_resets++;
      for (int age = 0; age <= RING_STAGES; age++) begin
        int index;
        index = int'((ring_edge + 16 - age) % 16);
        if (history[index].kind == SENT_FRAME) begin
          if (age >= RING_STAGES - 3) begin
            history[index].kind = SENT_LOSSY;
          end else begin
            frame_lost(history[index]);
            history[index].kind = SENT_EMPTY;
          end
        end
      end
      foreach (send_queue[i]) begin
        sent_t lost;
        lost.frame = send_queue[i].frame;
        frame_lost(lost);
      end
      send_queue.delete();
    end
  end

  // frames offered while ring_ready is low take every op and both key signs in turn
  always @(negedge ring_clk) begin
    if (offer_while_low && ring_ready !== 1'b1) begin
      int turn;
      turn = ring_high_edges + 1;
      ring_in = make_frame(2'(turn), int'(random32() % 2048), random32(), random32());
      ring_in[76:75] = 2'(random32());
      ring_in[63] = turn[2];
    end else if (send_queue.size() > 0 && (early_frame || (ring_rst_n && ring_ready === 1'b1))) begin
      ring_in = send_queue[0].frame;
    end else begin
      ring_in = idle_frame();
    end
  end

  // host protocol
  task automatic wait_ring_ready();
    int guard = 0;
    while (!(ring_rst_n && ring_ready === 1'b1 && send_queue.size() == 0)) begin
      ring_step();
      guard++;
      if (guard > 1000) abort("ring_ready never rose after the ring reset");
    end
  endtask

  // only a pause sampled after this call counts, since earlier ones may still be returning
  task automatic host_pause();
    int guard = 0;
    realtime start = $realtime;
    while (latest_pause_done < start) begin
      if (send_queue.size() == 0 && ring_rst_n && ring_ready === 1'b1) begin
        send_frame(control_frame(OP_PAUSE));
      end
      ring_step();
      guard++;
      if (guard > 20000) abort("pause never returned done");
    end
  endtask

  // writes still to send, resends in front
  logic [79:0] waiting [$];

  task automatic host_writes(int source);
    longint last_sent [5];
    int guard = 0;
    int resets_seen = ring_resets;
    int stage;
    logic [79:0] frame;
    int named = 0;
    int taken_before = nameless_taken;
    int ring_resets_before = ring_resets;
    int core_resets_before = core_resets;
    resend.delete();
    waiting.delete();
    writes_confirmed = 0;
    nameless_open = 0;
    foreach (write_list[i]) begin
      if (write_list[i] < NODES) begin
        write_done[write_list[i]] = 1'b0;
        waiting.push_back(write_frame(write_list[i], source));
        named++;
      end else begin
        waiting.push_back(make_frame(OP_WRITE, NODES, signed_key(), random32()));
        nameless_open++;
      end
    end
    for (int i = 0; i < 5; i++) begin
      last_sent[i] = -1000;
    end
    writes_active = 1'b1;
    while (writes_confirmed < named || nameless_open > 0) begin
      if (ring_resets != resets_seen) begin
        resets_seen = ring_resets;
        wait (ring_rst_n);
        wait_ring_ready();
        host_pause();
      end
      while (resend.size() > 0) begin
        frame = resend.pop_front();
        if (!write_done[int'(frame[74:64])]) begin
          waiting.push_front(frame);
        end
      end

      // first write whose stage has had time to finish its last handshake, now and then an idle slot
      if (send_queue.size() == 0 && ring_rst_n && ring_ready === 1'b1 && !writes_held
          && random_below(100) >= write_idle_percent) begin
        for (int i = 0; i < waiting.size() && i < 64; i++) begin
          stage = owner_stage(int'(waiting[i][74:64]));
          if (ring_edge - last_sent[stage] >= owner_gap) begin
            send_frame(waiting[i], 1'b0, waiting[i][74:64] == NODES && ring_resets == ring_resets_before
                       && core_resets == core_resets_before);
            waiting.delete(i);
            last_sent[stage] = ring_edge;
            break;
          end
        end
      end
      if (trace_ring && guard % 500 == 0) begin
        note($sformatf("writes %0d done, %0d waiting, %0d resent", writes_confirmed, waiting.size(), resend.size()));
      end
      ring_step();
      guard++;
      if (guard > 40000) abort($sformatf("tree load stuck with %0d of %0d writes done", writes_confirmed, named));
    end
    writes_active = 1'b0;
    if (nameless_taken - taken_before > write_list.size() - named
        || (ring_resets == ring_resets_before && nameless_taken - taken_before != write_list.size() - named)) begin
      fail($sformatf("%0d writes of node field 2047 taken in a load that listed %0d", nameless_taken - taken_before, write_list.size() - named));
    end
  endtask

  task automatic host_resume();
    int guard = 0;
    int target = resumes_returned + 1;
    int resets_seen = ring_resets;
    wait_ring_ready();
    send_frame(control_frame(OP_RESUME));
    while (resumes_returned < target) begin
      ring_step();
      if (ring_resets != resets_seen) begin
        resets_seen = ring_resets;
        wait (ring_rst_n);
        wait_ring_ready();
        send_frame(control_frame(OP_RESUME));
      end
      guard++;
      if (guard > 1000) abort("resume never returned");
    end
  endtask

  // roots first, then the partitions in turn so that each stage's handshake has time to finish
  function automatic void list_tree_nodes();
    write_list.delete();
    for (int n = 0; n < 3; n++) begin
      write_list.push_back(n);
    end
    for (int i = 0; i < (NODES - 3) / 4; i++) begin
      for (int part = 0; part < 4; part++) begin
        int level = 2;
        int index = i;
        while (index >= (1 << (level - 2))) begin
          index -= 1 << (level - 2);
          level++;
        end
        write_list.push_back((1 << level) - 1 + part * (1 << (level - 2)) + index);
      end
    end
  endfunction

  task automatic load_tree(int source);
    list_tree_nodes();
    host_pause();
    host_writes(source);
    host_resume();
  endtask

  // traffic tasks
  task automatic wait_idle(int quiet = 30);
    int guard = 0;
    int calm = 0;
    while (calm < quiet) begin
      clk_step();
      if (pending.size() == 0 && !req_valid && key_queue.size() == 0 && beat_queue.size() == 0) begin
        calm++;
      end else begin
        calm = 0;
      end
      guard++;
      if (guard > 20000) abort($sformatf("%0d keys never returned", pending.size()));
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int guard = 0;
    while (req_ready !== 1'b1) begin
      clk_step();
      guard++;
      if (guard > limit) abort("req_ready did not rise after resume");
    end
  endtask

  task automatic start_engine(int source = TREE_FIRST);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_step(10);
    clk_step(10);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_ready();
    load_tree(source);
    wait_ready();
  endtask

  task automatic measure(int warmup, int cycles, output real rate);
    clk_step(warmup);
    window_results = 0;
    window_cycles = 0;
    measuring = 1'b1;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    clk_step(cycles);
    measuring = 1'b0;
    $display("FIGURE window_end_ns %0d", int'($realtime));
    rate = real'(window_results) / real'(window_cycles);
  endtask

  function automatic int leaf_of_partition(int part);
    int level_size = 1 << 8;
    return FIRST_LEAF + part * level_size + random_below(level_size);
  endfunction

  // the tree whose data a node does not hold now
  function automatic int other_tree(int node);
    return (model_key[node] == tree_first[node][63:32]) ? TREE_SECOND : TREE_FIRST;
  endfunction

  task automatic pulse_core_reset(int cycles);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    core_resets++;
    core_fall = $realtime;
    clk_step(cycles);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    core_rise = $realtime;
  endtask

  task automatic pulse_ring_reset(int cycles, bit early);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b0;
    ring_step(cycles);
    if (early) begin
      // frame on ring_in from the last reset cycle on, before ring_ready
      early_frame = 1'b1;
      send_frame(control_frame(OP_PAUSE));
    end
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b1;
  endtask

  // ring reset right behind a pause or resume taken at the first or second ring edge after the fall
  task automatic ring_reset_behind(logic [1:0] op, int edge_number);
    int taken_before;
    wait_ring_ready();
    ring_step();
    taken_before = reset_taken;
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b0;
    ring_step(edge_number - 1);
    early_frame = 1'b1;
    send_frame(control_frame(op));
    ring_step();
    if (reset_taken != taken_before + 1 || reset_taken_edge != edge_number || send_queue.size() != 0) begin
      fail($sformatf("frame of op %0d not taken at ring edge %0d after ring_rst_n fell", op, edge_number));
      send_queue.delete();
      early_frame = 1'b0;
    end
    ring_step(6 - edge_number);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b1;
  endtask

  // A pause that the ring reset loses stops a running engine, and beats stay out until the host has
  // paused and resumed. The write in between shows that the engine drained and is allowed to load.
  task automatic pause_lost_in_ring_reset(int edge_number);
    longint beats_before;
    longint returned_before;
    int leaf;
    int source;
    note($sformatf("pause taken at ring edge %0d after ring_rst_n fell, lookups running", edge_number));
    stream_mode = STREAM_UNIFORM;
    wait_ready();
    clk_step(100);
    if (accepted_beats == 0 || req_ready !== 1'b1) begin
      fail("engine not running before the ring reset");
    end
    ring_reset_behind(OP_PAUSE, edge_number);
    hold_paused = 1'b1;
    beats_before = accepted_beats;
    wait_ring_ready();
    clk_step(200);
    if (pending.size() != 0) begin
      fail($sformatf("%0d keys accepted before the lost pause had not returned %0d cycles after the ring reset",
                     pending.size(), 200));
    end
    leaf = leaf_of_partition(random_below(4));
    source = other_tree(leaf);
    host_pause();
    write_list.delete();
    write_list.push_back(leaf);
    host_writes(source);
    if (!hold_paused || accepted_beats != beats_before) begin
      fail("lookups ran after a pause lost in a ring reset, before the host resumed them");
    end
    returned_before = returned_keys;
    host_resume();
    wait_ready();
    repeat (4) key_queue.push_back(model_key[leaf]);
    clk_step(100);
    stream_mode = STREAM_OFF;
    wait_idle();
    if (returned_keys - returned_before < 400) begin
      fail($sformatf("%0d lookups returned after the resume that followed a lost pause", returned_keys - returned_before));
    end
  endtask

  // A resume that the ring reset loses still releases a paused, drained engine, on the tree as loaded
  // before it. The host then restarts with a pause and a resume.
  task automatic resume_lost_in_ring_reset(int edge_number);
    longint beats_before;
    longint returned_before;
    int leaf;
    int guard = 0;
    note($sformatf("resume taken at ring edge %0d after ring_rst_n fell, engine paused", edge_number));
    stream_mode = STREAM_UNIFORM;
    leaf = leaf_of_partition(random_below(4));
    host_pause();
    write_list.delete();
    write_list.push_back(leaf);
    host_writes(other_tree(leaf));
    clk_step(20);
    beats_before = accepted_beats;
    returned_before = returned_keys;
    if (req_ready !== 1'b0 || pending.size() != 0) begin
      fail("engine not paused and drained before the ring reset");
    end
    ring_reset_behind(OP_RESUME, edge_number);

    // no frame from here until the keys below have returned
    while (req_ready !== 1'b1) begin
      clk_step();
      guard++;
      if (guard > 50) begin
        fail("req_ready still low 50 cycles after a ring reset that followed a resume");
        host_pause();
        host_resume();
        wait_ready();
      end
    end
    repeat (4) key_queue.push_back(model_key[leaf]);
    clk_step(100);
    stream_mode = STREAM_OFF;
    wait_idle();
    if (accepted_beats - beats_before < 20 || returned_keys - returned_before < 160) begin
      fail($sformatf("%0d beats accepted and %0d lookups returned after a resume lost in a ring reset",
                     accepted_beats - beats_before, returned_keys - returned_before));
    end
    host_pause();
    host_resume();
    wait_ready();
  endtask

  // edge times as the clock generators above make them
  function automatic realtime clk_edge_after(realtime moment, int count);
    longint period = longint'(int'(clk_period_ns * 1000.0));
    longint first = period / 2;
    longint index;
    index = (longint'(moment * 1000.0) - first) / period + 1;
    if (longint'(moment * 1000.0) < first) begin
      index = 0;
    end
    return real'(first + (index + count - 1) * period) / 1000.0;
  endfunction

  function automatic realtime ring_cycle();
    return real'(2 * int'(ring_period_ns * 500.0)) / 1000.0;
  endfunction

  function automatic realtime ring_edge_after(realtime moment, int count);
    longint period = longint'(2 * int'(ring_period_ns * 500.0));
    longint first = 370 + period / 2;
    longint index;
    index = (longint'(moment * 1000.0) - first) / period + 1;
    if (longint'(moment * 1000.0) < first) begin
      index = 0;
    end
    return real'(first + (index + count - 1) * period) / 1000.0;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // an rst_n edge within 50 ps of a clk edge is moved past it, so that the bench and the synchronizer
  // count the same edges
  function automatic realtime clear_of_clk(realtime moment);
    realtime next;
    next = clk_edge_after(moment - 0.05, 1);
    return (next < moment + 0.05) ? next + 0.1 : moment;
  endfunction

  // A resume taken at ring edge R raises req_ready at the fourth or fifth clk edge after R. rst_n falls
  // fall_after ns after R, and a second resume is taken at the edge_number-th ring edge E after the
  // fall. req_ready then rises not before the sixth clk edge after rst_n rises, and by the fifth clk
  // edge after ring edge F+16, F being the later of E and the first ring edge after that sixth edge.
  int resume_timings = 0;
  int resume_misses = 0;

  task automatic resume_around_core_reset(real fall_after, int low_cycles, int edge_number);
    realtime first;
    realtime fall;
    realtime rise;
    realtime second;
    realtime sixth_edge;
    realtime last;
    realtime deadline;
    int returned_before;
    bit reported = 1'b0;
    bit risen = 1'b0;

    host_pause();
    wait_ring_ready();
    returned_before = resumes_returned;
    send_frame(control_frame(OP_RESUME));
    ring_step();
    first = latest_resume;
    if (send_queue.size() != 0 || first < $realtime - 1.0) begin
      abort("resume before the core reset was not taken");
    end
    resume_timings++;
    fall = clear_of_clk(first + fall_after);
    rise = fall + low_cycles * real'(int'(clk_period_ns * 1000.0)) / 1000.0;
    second = ring_edge_after(fall, edge_number);

    fork
      begin
        wait_until(fall);
        rst_n = 1'b0;
        core_resets++;
        core_fall = $realtime;
        wait_until(rise);
        rst_n = 1'b1;
        core_rise = $realtime;
        for (int count = 1; count <= 5; count++) begin
          wait_until(clk_edge_after(rise, count) + 0.05);
          if (req_ready !== 1'b0 && !reported) begin
            reported = 1'b1;
            fail($sformatf("req_ready %b after the clk edge %0d after rst_n rose at %0.3f ns", req_ready, count, rise));
          end
        end
      end
      begin
        wait_until(second - ring_cycle() + 0.05);
        send_frame(control_frame(OP_RESUME));
        wait_until(second + 0.05);
        if (send_queue.size() != 0 || latest_resume < second - 0.01) begin
          abort($sformatf("resume after the core reset was not taken at %0.3f ns", second));
        end
      end
      begin
        if (clk_edge_after(first, 5) < fall) begin
          wait_until(clk_edge_after(first, 3) + 0.05);
          if (req_ready !== 1'b0) begin
            fail($sformatf("req_ready high after the third clk edge after a resume taken at %0.3f ns", first));
          end
          wait_until(clk_edge_after(first, 5) + 0.05);
          if (req_ready !== 1'b1) begin
            fail($sformatf("req_ready low at the fifth clk edge after a resume taken at %0.3f ns", first));
          end
        end
      end
    join

    sixth_edge = clk_edge_after(rise, 6);
    last = (second > ring_edge_after(sixth_edge, 1)) ? second : ring_edge_after(sixth_edge, 1);
    deadline = clk_edge_after(last + 16 * ring_cycle(), 5);
    while ($realtime < deadline) begin
      clk_step();
      if (req_ready === 1'b1) begin
        risen = 1'b1;
      end else if (risen && !reported) begin
        reported = 1'b1;
        fail("req_ready fell again after the resume that followed a core reset");
      end
    end
    if (resumes_returned != returned_before + 2) begin
      fail($sformatf("%0d of the two resumes around a core reset returned", resumes_returned - returned_before));
    end
    if (req_ready !== 1'b1) begin
      resume_misses++;
      fail($sformatf("req_ready %b at %0.3f ns: resume at %0.3f ns, rst_n low from %0.3f to %0.3f ns, resume at %0.3f ns",
                     req_ready, deadline, first, fall, rise, second));
      host_pause();
      host_resume();
      wait_ready();
    end

    // lookups run again
    repeat (8) begin
      clk_step();
      if (req_ready !== 1'b1 && !reported) begin
        reported = 1'b1;
        fail("req_ready fell again after the resume that followed a core reset");
      end
    end
    for (int part = 0; part < 4; part++) begin
      key_queue.push_back(key_in_partition(part));
    end
    key_queue.push_back(model_key[random_below(3)]);
    wait_idle(4);
  endtask

  // A write of node with a new value is taken during a core reset and returns done. A ring reset then
  // falls, and the core reset ends after it or, with core_first, before ring_rst_n rises. The host
  // reloads with nothing left to write, and a lookup of the node returns the new value.
  task automatic write_across_resets(int node, bit core_first);
    logic [31:0] value;
    realtime taken;
    note($sformatf("write of node %0d in a core reset, then a ring reset, core reset ending %s", node,
                   core_first ? "first" : "later"));
    host_pause();
    wait_ring_ready();
    value = ~model_value[node];
    send_frame(make_frame(OP_WRITE, node, model_key[node], value));
    ring_step();
    taken = $realtime - 0.05;
    if (send_queue.size() != 0) begin
      abort($sformatf("write of node %0d was not taken", node));
    end
    wait_until(clear_of_clk(taken + 0.4));
    fork
      begin
        rst_n = 1'b0;
        core_resets++;
        core_fall = $realtime;
        if (core_first) begin
          wait_until(clear_of_clk(taken + 15.5 * ring_cycle()));
        end else begin
          clk_step(250);
          #(clk_period_ns * 0.4);
        end
        rst_n = 1'b1;
        core_rise = $realtime;
      end
      begin
        ring_step(RING_STAGES + 1);
        if (model_value[node] !== value) begin
          fail($sformatf("write of node %0d taken before the core reset did not return done", node));
        end
        pulse_ring_reset(5, 1'b0);
        if (rst_n !== core_first) begin
          fail($sformatf("rst_n %b when ring_rst_n rose", rst_n));
        end
      end
    join
    wait (rst_n);
    wait_ring_ready();
    host_pause();
    host_resume();
    wait_ready();
    key_queue.push_back(model_key[node]);
    wait_idle(4);
  endtask

  localparam real RESUME_FALLS [6] = '{6.1, 7.1, 8.1, 9.1, 10.1, 11.0};
  localparam int RESUME_LOWS [4] = '{5, 10, 20, 30};
  localparam int WRITE_LEVELS [4] = '{10, 6, 8, 2};

  // a node of a given level and partition, levels 0 and 1 in the top
  function automatic int node_at(int level, int part);
    int share;
    if (level < 2) begin
      return (1 << level) - 1 + random_below(1 << level);
    end
    share = 1 << (level - 2);
    return (1 << level) - 1 + part * share + random_below(share);
  endfunction

  // runs
  // idle ring slots stay zero here, because this run gives the activity for power
  task automatic run_workload();
    real rate;
    idle_noise = 1'b0;
    start_engine();
    stream_mode = STREAM_UNIFORM;
    measure(300, 3000, rate);
    $display("FIGURE uniform_per_cycle %0.2f", rate);
    if (rate < 6.0) begin
      fail($sformatf("uniform keys sustain %0.2f lookups a cycle, below 6", rate));
    end
    stream_mode = STREAM_OFF;
    wait_idle();
  endtask

  task automatic run_repeat();
    real rate;
    start_engine();
    // a negative key, so that its path crosses zero at the root
    stream_key = random32() | 32'h8000_0000;
    stream_mode = STREAM_REPEAT;
    measure(300, 2000, rate);
    $display("FIGURE repeat_per_cycle %0.2f", rate);
    if (rate < 1.995) begin
      fail($sformatf("one repeated key sustains %0.2f lookups a cycle, below 2", rate));
    end
    stream_mode = STREAM_OFF;
    wait_idle();
  endtask

  task automatic run_latency();
    start_engine();
    wait_idle(40);
    latency_exact = 1'b1;

    // one key in each slot position for each partition, then two keys of one partition for both lanes
    for (int part = 0; part < 4; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [8:0] item;
        item = {1'b1, 8'(1 << slot)};
        stream_part = part;
        beat_queue.push_back(item);
        wait_idle(20);
      end
      for (int pair = 0; pair < 4; pair++) begin
        int first = random_below(SLOTS);
        int second = (first + 1 + random_below(SLOTS - 1)) % SLOTS;
        stream_part = part;
        beat_queue.push_back({1'b1, 8'((1 << first) | (1 << second))});
        wait_idle(20);
      end
    end

    // root hits and one key for every partition in one beat
    for (int n = 0; n < 3; n++) begin
      key_queue.push_back(model_key[n]);
      wait_idle(20);
    end
    for (int part = 0; part < 4; part++) begin
      key_queue.push_back(key_in_partition(part));
    end
    wait_idle(20);
    latency_exact = 1'b0;
    $display("FIGURE latency_max_cycles %0d", latency_max - PORT_CYCLES);
    $display("FIGURE latency_min_cycles %0d", latency_min - PORT_CYCLES);
    if (latency_max - PORT_CYCLES > LATENCY_BOUND) begin
      fail($sformatf("latency %0d cycles exceeds the bound of %0d", latency_max - PORT_CYCLES, LATENCY_BOUND));
    end
  endtask

  // From an idle engine behind a stalled port, one partition's keys pair up in queue order with lane 0
  // taking the head, until both lanes have spent their egress credits.
  task automatic stalled_fill(int part);
    wait_idle();
    fill_start = accepted_keys;
    ready_mode = READY_LOW;
    stream_part = part;
    repeat (24) beat_queue.push_back({1'b1, 8'hff});
    clk_step(400);
    ready_mode = READY_HIGH;
    wait_idle();
    fill_start = -1;
  endtask

  // Single keys of one partition behind a stalled port, each alone in the queue, go to lane 0 until it
  // has used its 64 egress credits and the one that its first result freed by moving into the empty
  // output register. The next 64 go to lane 1, whose results find that register full.
  task automatic single_key_fill(int part);
    wait_idle();
    fill_start = accepted_keys;
    fill_single = 1'b1;
    ready_mode = READY_LOW;
    beat_keys = 1;
    for (int k = 0; k < 2 * EGRESS_ROWS + 5; k++) begin
      key_queue.push_back(key_in_partition(part));
      wait (key_queue.size() == 0);
      clk_step(2);
    end
    clk_step(40);
    ready_mode = READY_HIGH;
    beat_keys = SLOTS;
    wait_idle();
    fill_start = -1;
    fill_single = 1'b0;
  endtask

  task automatic run_backpressure();
    start_engine();
    strict_drain = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    stream_mode = STREAM_UNIFORM;
    clk_step(3000);
    stream_mode = STREAM_OFF;

    // one partition at a time behind a stalled port, with more keys than its lanes and queue hold
    for (int part = 0; part < 4; part++) begin
      stalled_fill(part);
    end
    for (int part = 0; part < 4; part++) begin
      single_key_fill(part);
    end
    ready_mode = READY_RANDOM;

    // sparse beats with random slot masks, some empty
    stream_mode = STREAM_SPARSE;
    stream_percent = 15;
    clk_step(1500);
    stream_mode = STREAM_OFF;
    wait_idle();
  endtask

  // keys waiting to be queued, one list a partition
  logic [31:0] part_keys [4][$];

  function automatic void add_part_key(logic [31:0] key);
    result_t result;
    result = model_lookup(key);
    part_keys[result.part].push_back(key);
  endfunction

  // partitions in turn, each key twice in a row so that both lanes compare it
  function automatic void queue_part_keys();
    logic [31:0] key;
    while (part_keys[0].size() + part_keys[1].size() + part_keys[2].size() + part_keys[3].size() > 0) begin
      for (int part = 0; part < 4; part++) begin
        if (part_keys[part].size() > 0) begin
          key = part_keys[part].pop_front();
          key_queue.push_back(key);
          key_queue.push_back(key);
        end
      end
    end
  endfunction

  // keys one bit away from node keys
  function automatic void queue_near_keys(bit flipped);
    logic [31:0] key;
    int level;
    int row;

    // root keys and their neighbours fill whole beats, so that every slot compares them
    for (int n = 0; n < 3; n++) begin
      for (int flip = -1; flip < 32; flip++) begin
        key = (flip < 0) ? model_key[n] : model_key[n] ^ (32'd1 << flip);
        repeat (SLOTS) key_queue.push_back(key);
      end
    end

    // every bit at the flop levels, two bits a node below them, the same bits of the flipped node
    for (int n = 3; n < NODES; n++) begin
      level = $clog2(n + 2) - 1;
      row = (n + 1) % 32;
      if (flipped) begin
        row = 31 - row;
      end
      for (int flip = -1; flip < 32; flip++) begin
        if (flip < 0 || level <= 6 || flip == row || flip == (row + 16) % 32) begin
          key = (flip < 0) ? model_key[n] : model_key[n] ^ (32'd1 << flip);
          add_part_key(key);
        end
      end
    end
    queue_part_keys();
  endfunction

  // one beat of the sweep, then an empty cycle
  task automatic sweep_beat(int size, bit root_parts, bit other_parts, int beat);
    beat_keys = 0;
    for (int i = 0; i < size; i++) begin
      if (root_parts) begin
        key_queue.push_back(model_key[(beat + i) % 2]);
        key_queue.push_back(model_key[2]);
        beat_keys += 2;
      end
      if (other_parts) begin
        key_queue.push_back(key_in_partition(1));
        key_queue.push_back(key_in_partition(3));
        beat_keys += 2;
      end
    end
    wait (key_queue.size() == 0);
    clk_step(2);
  endtask

  // root hits carry node values through the queues of partitions 0 and 2. Every queue entry in
  // turn takes one to four keys of a beat, and rests there, with exact lanes and latency. A
  // single key between two rounds shifts the entries that a larger step visits.
  task automatic sweep_queue_entries();
    latency_exact = 1'b1;
    for (int size = 1; size <= 4; size++) begin
      for (int round = 0; round < size; round++) begin
        for (int beat = 0; beat < 2 * QUEUE_ENTRIES; beat++) begin
          sweep_beat(size, size <= 2 || beat % 2 == 0, size <= 2 || beat % 2 == 1, beat);
        end
        sweep_beat(1, 1'b1, 1'b1, round);
      end
    end
    beat_keys = SLOTS;
    wait_idle();
    latency_exact = 1'b0;
  endtask

  task automatic run_compare();
    start_engine();
    queue_near_keys(1'b0);
    wait_idle();
    sweep_queue_entries();

    // the same on the flipped tree, so that each compare bit sees both polarities
    load_tree(TREE_FLIPPED);
    wait_ready();
    queue_near_keys(1'b1);
    wait_idle();
    sweep_queue_entries();
  endtask

  task automatic run_misses();
    start_engine();
    for (int i = 0; i < LOOKUP_CASES; i++) begin
      result_t result;
      logic [31:0] key;
      key = lookup_cases[i][83:52];
      result = model_lookup(key);
      if (result.hit !== lookup_cases[i][48] || result.value !== lookup_cases[i][47:16]
          || result.node !== lookup_cases[i][14:4] || result.part != int'(lookup_cases[i][3:0])) begin
        fail($sformatf("bench model and reference model differ on key %08h", key));
      end
      key_queue.push_back(key);
    end
    wait_idle();
    if (returned_keys != LOOKUP_CASES) begin
      fail($sformatf("%0d of %0d lookups returned", returned_keys, LOOKUP_CASES));
    end
  endtask

  // both ends of the key range and the keys around zero
  localparam logic [31:0] EDGE_KEYS [8] = '{32'h8000_0000, 32'h8000_0001, 32'hffff_fffe, 32'hffff_ffff,
                                            32'h0000_0000, 32'h0000_0001, 32'h7fff_fffe, 32'h7fff_ffff};

  function automatic int rank_of(int node);
    int level;
    level = $clog2(node + 2) - 1;
    return (2 * (node - (1 << level) + 1) + 1) * (1 << (10 - level)) - 1;
  endfunction

  function automatic int node_of_rank(int rank);
    int level = 10;
    int rest = rank + 1;
    while (rest % 2 == 0) begin
      rest /= 2;
      level--;
    end
    return (1 << level) - 1 + (rest - 1) / 2;
  endfunction

  // every node key and the keys one below and above it, without wrapping, and the ends of the range
  function automatic void add_tree_keys();
    add_part_key(32'h8000_0000);
    add_part_key(32'h7fff_ffff);
    for (int n = 0; n < NODES; n++) begin
      if (model_key[n] != 32'h8000_0000) begin
        add_part_key(model_key[n] - 32'd1);
      end
      add_part_key(model_key[n]);
      if (model_key[n] != 32'h7fff_ffff) begin
        add_part_key(model_key[n] + 32'd1);
      end
    end
  endfunction

  // the engine picks lanes freely, so a key whose two copies met one lane goes again.
  task automatic check_tree_keys();
    int missing;
    lanes_seen.delete();
    track_lanes = 1'b1;
    foreach (EDGE_KEYS[i]) begin
      repeat (SLOTS) key_queue.push_back(EDGE_KEYS[i]);
    end
    add_tree_keys();
    queue_part_keys();
    wait_idle();
    for (int pass = 0; pass < 4; pass++) begin
      missing = 0;
      foreach (lanes_seen[key]) begin
        if (lanes_seen[key] != 2'b11) begin
          add_part_key(key);
          missing++;
        end
      end
      if (missing == 0) break;
      note($sformatf("%0d keys came back through one lane only, sent again", missing));
      queue_part_keys();
      wait_idle();
    end
    if (missing != 0) begin
      fail($sformatf("%0d keys never came back through both lanes of their partition", missing));
    end
    track_lanes = 1'b0;
  endtask

  // edited nodes and the keys they held
  int edited [$];
  logic [31:0] replaced [$];

  // a new negative key at one node of each level of the top and of each partition. It moves by at
  // most a quarter of the gap to each in-order neighbour, so two edited neighbours cannot cross.
  function automatic void plan_negative_edits();
    longint below;
    longint above;
    longint current;
    longint offset;
    int rank;
    write_list.delete();
    edited.delete();
    replaced.delete();
    for (int n = 0; n < 3; n++) begin
      write_list.push_back(n);
    end
    for (int part = 0; part < 4; part++) begin
      for (int level = 2; level <= 10; level++) begin
        int share = 1 << (level - 2);
        write_list.push_back((1 << level) - 1 + part * share + random_below(share));
      end
    end
    foreach (write_list[i]) begin
      int node = write_list[i];
      rank = rank_of(node);
      current = longint'($signed(model_key[node]));
      below = (rank > 0) ? longint'($signed(model_key[node_of_rank(rank - 1)])) : -64'sd2147483649;
      above = (rank < NODES - 1) ? longint'($signed(model_key[node_of_rank(rank + 1)])) : 64'sd0;
      do begin
        offset = longint'(random32() % 64'(1 + (current - below) / 4 + (above - current) / 4)) - (current - below) / 4;
      end while (offset == 0);
      edit_word[node] = {32'(current + offset), random32()};
      if (current + offset >= 0) begin
        fail($sformatf("edit of node %0d is not negative, the tree before it was not all negative", node));
      end
      edited.push_back(node);
      replaced.push_back(model_key[node]);
    end
  endfunction

  // a new root key takes 0 out of the node keys, so that the leaf next to zero is reached by keys of
  // both signs and its miss direction comes from a compare across zero.
  task automatic straddle_zero(logic [31:0] root_key);
    int leaf;
    int directions [2][2];
    result_t result;
    host_pause();
    edit_word[0] = {root_key, random32()};
    write_list.delete();
    write_list.push_back(0);
    host_writes(TREE_EDIT);
    host_resume();
    wait_ready();
    leaf = node_of_rank(rank_of(0) + ($signed(root_key) < 0 ? 1 : -1));
    directions = '{'{0, 0}, '{0, 0}};
    for (int offset = -40; offset <= 40; offset++) begin
      logic [31:0] key;
      key = (offset % 2 == 0) ? 32'(offset) : 32'(offset * 4099);
      result = model_lookup(key);
      if (!result.hit && result.node == 11'(leaf)) begin
        directions[key[31]][result.value[0]]++;
      end
      add_part_key(key);
    end
    queue_part_keys();
    wait_idle();
    if (directions[1][0] == 0 || directions[0][1] == 0) begin
      fail($sformatf("keys of both signs did not miss at node %0d beside zero", leaf));
    end
  endtask

  task automatic run_signed();
    logic [31:0] key;
    start_engine();
    note("keys of the signed tree");
    check_tree_keys();
    note("miss beside zero with the root moved above it");
    straddle_zero(32'h0004_0000);

    // 0 and -1 trade places between the root and a leaf of partition 1 or 2
    load_tree(TREE_FLIPPED);
    wait_ready();
    note("keys of the flipped tree");
    check_tree_keys();
    note("miss beside zero with the root moved below it");
    straddle_zero(32'hfffc_0000);

    // a tree with every key negative, looked up at each node
    note("tree with every key negative");
    stream_mode = STREAM_UNIFORM;
    load_tree(TREE_NEGATIVE);
    wait_ready();
    clk_step(300);
    stream_mode = STREAM_OFF;
    wait_idle();
    add_tree_keys();
    queue_part_keys();
    wait_idle();

    // one negative key written at each level of the top and of each partition
    note("negative key written at one node of each level, and a write of node field 2047");
    host_pause();
    plan_negative_edits();
    write_list.insert(random_below(write_list.size()), NODES);
    host_writes(TREE_EDIT);
    host_resume();
    wait_ready();
    foreach (edited[i]) begin
      result_t result;
      key = edit_word[edited[i]][63:32];
      result = model_lookup(key);
      if (!result.hit || result.node != 11'(edited[i])) begin
        fail($sformatf("edited key %08h of node %0d does not lead to its node", key, edited[i]));
      end
      add_part_key(key);
      add_part_key(replaced[i]);
      add_part_key(key + 32'd1);
      if (key != 32'h8000_0000) begin
        add_part_key(key - 32'd1);
      end
    end
    add_tree_keys();
    queue_part_keys();
    wait_idle();
    if (nameless_back != 1) begin
      fail($sformatf("%0d writes of node field 2047 came back, expected 1", nameless_back));
    end

    $display("misses below and above: negative keys %0d %0d, positive keys %0d %0d",
             misses_seen[1][0], misses_seen[1][1], misses_seen[0][0], misses_seen[0][1]);
    if (misses_seen[0][0] == 0 || misses_seen[0][1] == 0 || misses_seen[1][0] == 0 || misses_seen[1][1] == 0) begin
      fail("misses with the direction bit both ways are missing on one side of zero");
    end
  endtask

  // frames of every op and both key signs with lookups running, in a paused engine, and offered while
  // ring_ready is low after a ring reset in each of those states
  task automatic send_ring_frames();
    logic [1:0] running_ops [3] = '{OP_NONE, OP_WRITE, OP_RESUME};
    logic [1:0] paused_ops [3] = '{OP_PAUSE, OP_NONE, OP_WRITE};
    logic [31:0] key;

    // every op but pause with lookups running, so that each write is refused
    note("frames with lookups running");
    stream_mode = STREAM_UNIFORM;
    wait_ring_ready();
    foreach (running_ops[i]) begin
      for (int round = 0; round < 16; round++) begin
        key = (round < 8) ? EDGE_KEYS[round] : signed_key();
        send_frame(make_frame(running_ops[i], int'(random32() % 2048), key, random32()), running_ops[i] == OP_WRITE);
        ring_step(1 + random_below(3));
      end
    end

    // pauses, nones and writes of node field 2047 in a paused engine, none of which writes
    note("frames in a paused engine");
    host_pause();
    foreach (paused_ops[i]) begin
      for (int round = 0; round < 16; round++) begin
        key = (round < 8) ? EDGE_KEYS[round] : signed_key();
        send_frame(make_frame(paused_ops[i], (paused_ops[i] == OP_WRITE) ? NODES : int'(random32() % 2048), key, random32()),
                   1'b0, paused_ops[i] == OP_WRITE);
        ring_step(1 + random_below(3));
      end
    end
    wait (send_queue.size() == 0);
    ring_step(2 * RING_STAGES);

    // frames of every op offered while ring_ready is low, first with lookups running, then paused
    note("frames offered while ring_ready is low");
    stream_mode = STREAM_UNIFORM;
    offer_while_low = 1'b1;
    pulse_ring_reset(6, 1'b0);
    wait_ring_ready();
    host_pause();
    pulse_ring_reset(6, 1'b0);
    wait_ring_ready();
    offer_while_low = 1'b0;
    host_resume();
    wait_ready();
    clk_step(200);
    stream_mode = STREAM_OFF;
    wait_idle();
  endtask

  // every kind of slot came back, of each op and key sign, and the first slot after every ring reset
  function automatic void check_ring_counts();
    $display("frames back by op none, pause, write, resume, negative and positive keys: %0d %0d, %0d %0d, %0d %0d, %0d %0d",
             returned_frames[0][1], returned_frames[0][0], returned_frames[1][1], returned_frames[1][0],
             returned_frames[2][1], returned_frames[2][0], returned_frames[3][1], returned_frames[3][0]);
    $display("offered while ring_ready was low, back by op none, pause, write, resume, negative and positive keys: %0d %0d, %0d %0d, %0d %0d, %0d %0d",
             offered_back[0][1], offered_back[0][0], offered_back[1][1], offered_back[1][0],
             offered_back[2][1], offered_back[2][0], offered_back[3][1], offered_back[3][0]);
    for (int op = 0; op < 4; op++) begin
      for (int sign = 0; sign < 2; sign++) begin
        if (returned_frames[op][sign] == 0) begin
          fail($sformatf("no frame of op %0d with key bit 31 at %0d came back", op, sign));
        end
        if (offered_back[op][sign] == 0) begin
          fail($sformatf("no frame of op %0d with key bit 31 at %0d offered while ring_ready was low came back", op, sign));
        end
      end
    end
    if (idle_back[0] == 0 || idle_back[1] == 0) begin
      fail("no idle slot of one key sign came back");
    end
    if (first_back != ring_resets) begin
      fail($sformatf("the first slot after a ring reset was seen back after %0d of %0d resets", first_back, ring_resets));
    end
  endfunction

  // resume after a load, then every node key and keys of each partition
  task automatic finish_load();
    host_resume();
    wait_ready();
    clk_step(100);
    stream_mode = STREAM_OFF;
    wait_idle();
    for (int n = 0; n < NODES; n++) begin
      key_queue.push_back(model_key[n]);
    end
    for (int part = 0; part < 4; part++) begin
      repeat (16) key_queue.push_back(key_in_partition(part));
    end
    wait_idle();
  endtask

  // loads with idle slots between their writes, cut by a pause, a ring reset and a core reset
  task automatic run_idle_keys();
    longint beats_before;
    check_cleared = 1'b1;
    write_idle_percent = 30;
    start_engine();
    send_ring_frames();

    // the writes held for idle slots and pauses, which return done in a paused and drained engine
    note("pauses in mid-load between idle slots, and a write of node field 2047");
    stream_mode = STREAM_UNIFORM;
    list_tree_nodes();
    write_list.push_back(NODES);
    host_pause();
    fork
      host_writes(TREE_SECOND);
      begin
        int done_before;
        int not_done_before;
        wait (writes_confirmed >= 600);
        writes_held = 1'b1;
        wait (send_queue.size() == 0);
        ring_step(RING_STAGES + random_below(4));
        done_before = pauses_done;
        not_done_before = pauses_not_done;
        for (int i = 0; i < 4; i++) begin
          send_frame(control_frame(OP_PAUSE));
          wait (send_queue.size() == 0);
          ring_step(2 + random_below(4));
        end
        ring_step(RING_STAGES + 2);
        if (pauses_done - done_before != 4 || pauses_not_done != not_done_before) begin
          fail($sformatf("%0d of 4 pauses in mid-load returned done", pauses_done - done_before));
        end
        writes_held = 1'b0;
      end
    join
    finish_load();
    if (nameless_back != 1) begin
      fail($sformatf("%0d writes of node field 2047 came back, expected 1", nameless_back));
    end

    // lookups stay paused through the ring reset
    note("ring reset in mid-load");
    stream_mode = STREAM_UNIFORM;
    list_tree_nodes();
    host_pause();
    beats_before = accepted_beats;
    fork
      host_writes(TREE_FIRST);
      begin
        wait (writes_confirmed >= 900);
        offer_while_low = 1'b1;
        pulse_ring_reset(6, 1'b0);
        wait (ring_ready === 1'b1);
        offer_while_low = 1'b0;
      end
    join
    if (accepted_beats != beats_before) begin
      fail("beats accepted during a load cut by a ring reset");
    end
    finish_load();

    // a core reset while a beat waits at the egress port and req_ready is high
    note("core reset behind a stalled beat");
    stream_mode = STREAM_UNIFORM;
    clk_step(50);
    ready_mode = READY_LOW;
    clk_step(20);
    if (req_ready !== 1'b1 || rsp_valid !== 1'b1) begin
      fail("no stalled beat with req_ready high before the core reset");
    end
    pulse_core_reset(12);
    ready_mode = READY_HIGH;
    stream_mode = STREAM_OFF;
    host_resume();
    wait_ready();
    wait_idle();
    if (stalls_cleared != 1) begin
      fail($sformatf("the core reset cleared %0d stalled beats, expected 1", stalls_cleared));
    end

    note("core reset in mid-load");
    stream_mode = STREAM_UNIFORM;
    list_tree_nodes();
    host_pause();
    fork
      host_writes(TREE_FLIPPED);
      begin
        wait (writes_confirmed >= 900);
        pulse_core_reset(12);
      end
    join
    finish_load();
    write_idle_percent = 0;

    check_ring_counts();
    if (core_resets != 2 || ring_resets != 4) begin
      fail($sformatf("%0d core and %0d ring resets, expected 2 and 4", core_resets, ring_resets));
    end
  endtask

  // pause and write back to back, the write on the path of the repeated key
  task automatic pause_then_write(int leaf, int source, bit resume_first = 1'b0);
    if (resume_first) begin
      send_frame(control_frame(OP_RESUME));
      send_frame(control_frame(OP_PAUSE), 1'b1);
    end else begin
      send_frame(control_frame(OP_PAUSE));
    end
    send_frame(write_frame(leaf, source), 1'b1);
  endtask

  task automatic finish_single_write(int leaf, int source);
    host_pause();
    write_list.delete();
    write_list.push_back(leaf);
    host_writes(source);
    host_resume();
  endtask

  task automatic run_load_busy();
    int leaf;
    start_engine();

    // busy engine: repeated key that hits a level-10 node, then reload the whole tree
    note("pause and write in a busy engine");
    leaf = leaf_of_partition(1);
    stream_key = model_key[leaf];
    stream_mode = STREAM_REPEAT;
    clk_step(200);
    wait_ring_ready();
    pause_then_write(leaf, TREE_SECOND);
    list_tree_nodes();
    host_pause();
    host_writes(TREE_SECOND);
    host_resume();
    clk_step(200);
    stream_mode = STREAM_OFF;
    wait_idle();

    // idle engine, req_valid raised at a different point around each pause
    for (int offset = -6; offset <= 12; offset++) begin
      int source;
      note($sformatf("pause and write with keys arriving %0d cycles from the pause", offset));
      leaf = leaf_of_partition((offset + 8) % 4);
      source = other_tree(leaf);
      stream_key = model_key[leaf];
      wait_ring_ready();
      fork
        begin
          #(3.0 * ring_period_ns + offset * clk_period_ns);
          stream_mode = STREAM_REPEAT;
        end
        begin
          ring_step(2);
          pause_then_write(leaf, source);
        end
      join
      finish_single_write(leaf, source);
      clk_step(40);
      stream_mode = STREAM_OFF;
      wait_idle();
    end

    // resume, pause and write in consecutive ring cycles with keys waiting
    note("resume, pause and write in consecutive ring cycles");
    leaf = leaf_of_partition(2);
    stream_key = model_key[leaf];
    host_pause();
    stream_mode = STREAM_REPEAT;
    ring_step(5);
    pause_then_write(leaf, other_tree(leaf), 1'b1);
    ring_step(4);
    finish_single_write(leaf, other_tree(leaf));
    clk_step(100);
    stream_mode = STREAM_OFF;
    wait_idle();
  endtask

  task automatic run_drain();
    int leaf;
    int source;
    start_engine();
    strict_drain = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      leaf = leaf_of_partition(0);
      source = other_tree(leaf);
      stream_key = model_key[leaf];

      // more keys for partition 0 behind a stalled port than its egress FIFOs and queue hold
      ready_mode = READY_LOW;
      stream_part = 0;
      repeat (24) beat_queue.push_back({1'b1, 8'hff});
      wait (beat_queue.size() == 0);
      repeat (8) key_queue.push_back(stream_key);
      clk_step(400);

      // the second time a stream of the same key runs into the pause edge
      wait_ring_ready();
      fork
        begin
          if (phase == 1) begin
            #(3.0 * ring_period_ns - 4.0 * clk_period_ns);
            stream_mode = STREAM_REPEAT;
          end
        end
        begin
          ring_step(2);
          pause_then_write(leaf, source);
        end
      join

      // keys stay in the engine until the port is released, so nothing may be granted before that
      hold_until = $realtime + 300.0 * ring_period_ns;
      fork
        begin
          #(300.0 * ring_period_ns);
          ready_mode = READY_HIGH;
        end
        finish_single_write(leaf, source);
      join
      stream_mode = STREAM_OFF;
      wait_idle();
    end
  endtask

  // one and two keys of each partition in an idle engine take their exact lanes and latency, which
  // needs every lane's egress credits back after a core reset
  task automatic check_idle_lanes();
    wait_idle(40);
    latency_exact = 1'b1;
    for (int part = 0; part < 4; part++) begin
      stream_part = part;
      beat_queue.push_back({1'b1, 8'(1 << random_below(SLOTS))});
      wait_idle(20);
      beat_queue.push_back({1'b1, 8'h81});
      wait_idle(20);
    end
    latency_exact = 1'b0;
  endtask

  task automatic run_core_reset();
    start_engine();

    // reset mid-traffic behind a stalled port, so that the egress credits are out, with a beat
    // waiting from the first cycle after it
    stream_mode = STREAM_UNIFORM;
    clk_step(300);
    ready_mode = READY_LOW;
    clk_step(200);
    pulse_core_reset(12);
    ready_mode = READY_HIGH;
    clk_step(400);
    if (accepted_beats == 0) abort("no traffic before the core reset");
    host_resume();
    wait_ready();
    clk_step(100);
    stream_mode = STREAM_OFF;
    wait_idle();
    for (int n = 0; n < NODES; n++) begin
      key_queue.push_back(model_key[n]);
    end
    wait_idle();
    check_idle_lanes();
    for (int part = 0; part < 4; part++) begin
      single_key_fill(part);
    end

    // resets mid-load, after the roots are written, with a write at every ring edge and the fall at
    // a different point of the ring cycle each time
    stream_mode = STREAM_UNIFORM;
    list_tree_nodes();
    host_pause();
    fork
      host_writes(TREE_SECOND);
      begin
        for (int pulse = 0; pulse < 4; pulse++) begin
          int refused_before;
          int taken_before;
          wait (writes_confirmed >= 400 + 400 * pulse);
          refused_before = refused_in_reset;
          taken_before = taken_near_reset;
          #(ring_period_ns * random_below(100) / 100.0);
          fork
            pulse_core_reset(20);
            begin
              clk_step(12);
              send_frame(control_frame(OP_PAUSE));
            end
          join
          ring_step(RING_STAGES + 2);
          note($sformatf("core reset %0d in mid-load: %0d writes refused in the reset, %0d taken around its start",
                         pulse, refused_in_reset - refused_before, taken_near_reset - taken_before));
          if (refused_in_reset == refused_before) begin
            fail("no write was sampled and refused while the core was in reset");
          end
        end
      end
    join
    $display("writes around the core resets: %0d taken (%0d after rst_n fell), %0d busy, %0d refused; %0d refused in the resets",
             taken_near_reset, taken_after_fall, busy_near_reset, refused_near_reset, refused_in_reset);
    if (taken_after_fall == 0) begin
      fail("no write sampled after rst_n fell returned done");
    end
    if (pauses_in_reset != 4) begin
      fail($sformatf("%0d of 4 pauses sent in a core reset returned without done", pauses_in_reset));
    end
    host_resume();
    wait_ready();
    clk_step(100);
    stream_mode = STREAM_OFF;
    wait_idle();
    for (int n = 0; n < NODES; n++) begin
      key_queue.push_back(model_key[n]);
    end
    for (int part = 0; part < 4; part++) begin
      repeat (16) key_queue.push_back(key_in_partition(part));
    end
    wait_idle();

    // pause and resume lost in a ring reset while the ring clock is close to clk
    stream_mode = STREAM_UNIFORM;
    pause_lost_in_ring_reset(2);
    resume_lost_in_ring_reset(2);
    if (core_resets != 5) fail("core reset pulses missing");

    // second resume one to four ring edges after a short core reset
    note("resume, core reset and a second resume, fast ring clock");
    for (int step = 0; step <= 10; step++) begin
      for (int edge_number = 1; edge_number <= 4; edge_number++) begin
        resume_around_core_reset(1.0 + 0.5 * step, 5, edge_number);
      end
    end
    $display("resumes around a core reset: %0d of %0d timings left req_ready low", resume_misses, resume_timings);
  endtask

  task automatic run_ring_reset();
    longint accepted_before;
    int leaf;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_step(10);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_ready();

    // load with keys waiting, ring reset part way through
    stream_mode = STREAM_UNIFORM;
    list_tree_nodes();
    host_pause();
    fork
      host_writes(TREE_FIRST);
      begin
        wait (writes_confirmed >= 700);
        pulse_ring_reset(6, 1'b1);
      end
    join
    if (accepted_beats != 0) fail("beats accepted during the load");
    host_resume();
    wait_ready();
    clk_step(200);

    // stale status bits from the host are overwritten, so the write is refused while lookups run
    wait_ring_ready();
    for (int i = 0; i < 4; i++) begin
      send_frame({1'b1, OP_NONE, 2'b11, 11'(random32()), random32(), random32()});
    end
    leaf = leaf_of_partition(random_below(4));
    send_frame({1'b1, OP_WRITE, 2'b11, 11'(leaf), ~model_key[leaf], ~model_value[leaf]}, 1'b1);
    ring_step(30);
    key_queue.push_back(model_key[leaf]);
    clk_step(100);

    // lookups go on through a ring reset
    accepted_before = accepted_beats;
    pulse_ring_reset(6, 1'b1);
    wait_ring_ready();
    if (accepted_beats - accepted_before < 20) begin
      fail("lookups stopped during a ring reset");
    end
    host_pause();
    host_resume();
    wait_ready();
    clk_step(100);

    // pause or resume taken just before the ring clears
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      pause_lost_in_ring_reset(edge_number);
      resume_lost_in_ring_reset(edge_number);
    end
    stream_mode = STREAM_OFF;
    wait_idle();
    if (ring_resets != 7) fail("ring reset pulses missing");

    // second resume one to four ring edges after rst_n falls
    note("resume, core reset and a second resume");
    for (int fall = 0; fall < 6; fall++) begin
      for (int low = 0; low < 4; low++) begin
        for (int edge_number = 1; edge_number <= 4; edge_number++) begin
          resume_around_core_reset(RESUME_FALLS[fall], RESUME_LOWS[low], edge_number);
        end
      end
    end
    $display("resumes around a core reset: %0d of %0d timings left req_ready low", resume_misses, resume_timings);

    // a done write kept across both resets, at every stage that takes writes
    for (int part = 0; part < 4; part++) begin
      write_across_resets(node_at(WRITE_LEVELS[part], part), 1'b0);
    end
    write_across_resets(node_at(random_below(2), 0), 1'b0);
    write_across_resets(node_at(2 + random_below(9), random_below(4)), 1'b1);
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    if (watchdog_us == 0) begin
      watchdog_us = $test$plusargs("test=ring_reset") ? 200 : 120;
    end
    #(watchdog_us * 1000.0);
    abort($sformatf("watchdog: run %s not finished after %0d us", test_name, watchdog_us));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    trace_ring = $test$plusargs("trace_ring");

    void'($value$plusargs("owner_gap=%d", owner_gap));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == '0) begin
      random_state = 32'h2545_f491;
    end
    for (int i = 0; i < SLOTS; i++) begin
      last_order[i] = -1;
    end
    for (int n = 0; n < NODES; n++) begin
      write_done[n] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      history[i].kind = SENT_EMPTY;
      history[i].frame = '0;
      history[i].must_fail = 1'b0;
      history[i].must_allow = 1'b0;
      history[i].sampled = 0.0;
    end
    $readmemh("tests/cases/tree_signed.hex", tree_first);
    $readmemh("tests/cases/tree_signed_b.hex", tree_second);
    $readmemh("tests/cases/lookups_signed.hex", lookup_cases);
    load_model();
    for (int n = 1; n < NODES; n++) begin
      if ($isunknown(tree_first[n]) || $isunknown(tree_second[n]) || tree_first[n][63:32] == tree_second[n][63:32]) begin
        abort("tree files in tests/cases are missing or damaged");
      end
    end
    if ($isunknown(lookup_cases[LOOKUP_CASES - 1])) begin
      abort("lookup cases in tests/cases are missing or damaged");
    end
    if (ring_period_ns < clk_period_ns) begin
      abort("ring_clk must not be faster than clk");
    end
    $display("run %s: clk %0.3f ns, ring_clk %0.3f ns, seed %0d", test_name, clk_period_ns, ring_period_ns, seed);

    case (test_name)
      "workload": run_workload();
      "repeat": run_repeat();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "load_busy": run_load_busy();
      "drain": run_drain();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "misses": run_misses();
      "compare": run_compare();
      "signed": run_signed();
      "idle_keys": run_idle_keys();
      default: abort($sformatf("no run named %s", test_name));
    endcase

    if (pending.size() != 0) begin
      fail($sformatf("%0d keys still outstanding at the end", pending.size()));
    end
    if (returned_keys == 0) begin
      fail("no lookup returned");
    end
    $display("FIGURE cycles %0d", clk_cycle);
    $display("keys accepted %0d, returned %0d, lost in core reset %0d, frames granted %0d, errors %0d",
             accepted_keys, returned_keys, lost_keys, granted_frames, error_count);
    begin
      int offered = 0;
      foreach (offered_back[op, sign]) begin
        offered += offered_back[op][sign];
      end
      $display("ring slots back as sent: %0d idle, %0d offered while ring_ready was low, %0d all zero after a ring reset, first after %0d of %0d ring resets",
               idle_back[0] + idle_back[1], offered, cleared_back, first_back, ring_resets);
      $display("ring slots wrong: %0d idle, %0d offered, %0d frames, %0d not zero, in bits %020h %020h %020h %020h",
               slots_wrong[BACK_IDLE], slots_wrong[BACK_OFFERED], slots_wrong[BACK_FRAME], slots_wrong[BACK_CLEARED],
               wrong_bits[BACK_IDLE], wrong_bits[BACK_OFFERED], wrong_bits[BACK_FRAME], wrong_bits[BACK_CLEARED]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
