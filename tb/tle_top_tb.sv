`timescale 1ns/1ps

module tle_top_tb;

  localparam int NODES = 2047;
  localparam int FIRST_LEAF = 1023;
  localparam int SLOTS = 8;
  localparam int LOOKUP_CASES = 6143;
  localparam int RING_STAGES = 10;
  localparam int IDLE_LATENCY = 20;
  localparam int LATENCY_BOUND = 24;
  localparam int PORT_CYCLES = 4;
  localparam int RESET_ACTED = 5;
  localparam int RING_READY_LOW = 12;
  localparam int DRAIN_MARGIN = 5;
  localparam int QUEUE_ENTRIES = 32;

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
  localparam int TREE_A = 0;
  localparam int TREE_B = 1;
  localparam int TREE_A_MIRRORED = 2;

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
  logic [63:0] tree_a [NODES];
  logic [63:0] tree_b [NODES];
  logic [83:0] lookup_cases [LOOKUP_CASES];
  logic [31:0] model_key [NODES];
  logic [31:0] model_value [NODES];

  int error_count = 0;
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
    if (error_count >= 20) begin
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
        result.value = {31'b0, key > model_key[node]};
        result.node = 11'(node);
        return result;
      end
      node = 2 * node + 1 + int'(key > model_key[node]);
    end
    return result;
  endfunction

  function automatic void load_model();
    for (int n = 0; n < NODES; n++) begin
      model_key[n] = tree_a[n][63:32];
      model_value[n] = tree_a[n][31:0];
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
      if (core_low_edges >= RESET_ACTED && (req_ready !== 1'b0 || rsp_valid !== 1'b0)) begin
        fail($sformatf("req_ready %b or rsp_valid %b high in core reset", req_ready, rsp_valid));
      end

      // presented egress beat holds while stalled
      if (rsp_prev_stall && core_low_edges == 0) begin
        if (rsp_valid !== 1'b1 || rsp_keep !== rsp_prev_keep || rsp_data !== rsp_prev_data) begin
          fail("egress beat changed while rsp_valid was high and rsp_ready low");
        end
      end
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
  } send_t;

  typedef struct {
    int kind;
    logic [79:0] frame;
    bit must_fail;
    realtime sampled;
  } sent_t;

  send_t send_queue [$];
  bit early_frame = 1'b0;
  sent_t history [16];
  longint ring_edge = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_resets = 0;
  bit ring_ready_seen = 1'b0;

  realtime latest_pause_done = -1.0;
  int resumes_returned = 0;
  bit writes_active = 1'b0;
  bit write_done [NODES];
  int writes_confirmed = 0;
  logic [79:0] resend [$];
  int write_list [$];
  int granted_frames = 0;

  function automatic logic [79:0] make_frame(logic [1:0] op, int node, logic [31:0] key, logic [31:0] value);
    return {1'b1, op, 2'b00, 11'(node), key, value};
  endfunction

  // mirroring each partition's subtree and inverting the low 30 key bits keeps the tree sorted
  // and in its partitions, while the stored bits below them change polarity
  function automatic int mirror_node(int node);
    int level;
    int first;
    int block;
    int offset;
    level = $clog2(node + 2) - 1;
    if (level < 2) begin
      return node;
    end
    first = (1 << level) - 1;
    block = 1 << (level - 2);
    offset = node - first;
    return first + (offset / block) * block + (block - 1 - offset % block);
  endfunction

  function automatic logic [79:0] write_frame(int node, int source);
    logic [63:0] word;
    case (source)
      TREE_A: word = tree_a[node];
      TREE_B: word = tree_b[node];
      default: begin
        word[63:32] = tree_a[mirror_node(node)][63:32];
        if (node > 2) begin
          word[61:32] = ~word[61:32];
        end
        word[31:0] = ~tree_a[node][31:0];
      end
    endcase
    return make_frame(OP_WRITE, node, word[63:32], word[31:0]);
  endfunction

  function automatic void send_frame(logic [79:0] frame, bit must_fail = 1'b0);
    send_t item;
    item.frame = frame;
    item.must_fail = must_fail;
    send_queue.push_back(item);
  endfunction

  function automatic void frame_lost(sent_t entry);
    if (entry.frame[78:77] == OP_WRITE && writes_active && !write_done[int'(entry.frame[74:64])]) begin
      resend.push_back({entry.frame[79:77], 2'b00, entry.frame[74:0]});
    end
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
    case (frame[78:77])
      OP_NONE: begin
        if (done || allowed) begin
          fail("frame with no operation returned with status bits set");
        end
      end
      OP_PAUSE: begin
        if (done) begin
          if (entry.must_fail) begin
            fail("pause sampled while a resume was in progress returned done");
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
        end else if (writes_active && !write_done[node]) begin
          resend.push_back({frame[79:77], 2'b00, frame[74:0]});
        end
      end
      default: begin
        if (!done) begin
          fail("resume returned without done");
        end
        resumes_returned++;
      end
    endcase
  endtask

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
    if (ring_low_edges == RESET_ACTED) begin
      ring_ready_seen = 1'b1;
    end

    if (ring_ready_seen) begin
      if ($isunknown(ring_ready) || $isunknown(ring_out[79])) begin
        fail("ring_ready or ring_out valid unknown after reset");
      end else if (ring_out[79] && $isunknown(ring_out)) begin
        fail("ring_out frame unknown while valid");
      end
      if (ring_low_edges >= RESET_ACTED && ring_ready !== 1'b0) begin
        fail("ring_ready high in ring reset");
      end
      if (ring_high_edges > 0 && ring_high_edges <= RING_READY_LOW && ring_ready !== 1'b0) begin
        fail($sformatf("ring_ready high %0d ring cycles after the ring reset was released", ring_high_edges));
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

    // the frame taken at this edge
    sample.kind = SENT_EMPTY;
    sample.frame = '0;
    sample.must_fail = 1'b0;
    sample.sampled = $realtime;
    if (ring_ready === 1'b1 && ring_in[79] === 1'b1) begin
      if (send_queue.size() == 0 || send_queue[0].frame !== ring_in) begin
        fail("ring_in frame taken that the host did not send");
      end else begin
        sample.kind = SENT_FRAME;
        sample.frame = ring_in;
        sample.must_fail = send_queue[0].must_fail;
        void'(send_queue.pop_front());
        early_frame = 1'b0;
        if (ring_in[78:77] == OP_RESUME) begin
          latest_resume = $realtime;
          resume_times.push_back($realtime);
          if (rst_n) begin
            core_paused = 1'b0;
          end
        end
      end
    end
    history[ring_edge % 16] = sample;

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

  always @(negedge ring_clk) begin
    if (send_queue.size() > 0 && (early_frame || (ring_rst_n && ring_ready === 1'b1))) begin
      ring_in = send_queue[0].frame;
    end else begin
      ring_in = '0;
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
        send_frame(make_frame(OP_PAUSE, 0, '0, '0));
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
    resend.delete();
    waiting.delete();
    writes_confirmed = 0;
    foreach (write_list[i]) begin
      write_done[write_list[i]] = 1'b0;
      waiting.push_back(write_frame(write_list[i], source));
    end
    for (int i = 0; i < 5; i++) begin
      last_sent[i] = -1000;
    end
    writes_active = 1'b1;
    while (writes_confirmed < write_list.size()) begin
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

      // first write whose stage has had time to finish its last handshake
      if (send_queue.size() == 0 && ring_rst_n && ring_ready === 1'b1) begin
        for (int i = 0; i < waiting.size() && i < 64; i++) begin
          stage = owner_stage(int'(waiting[i][74:64]));
          if (ring_edge - last_sent[stage] >= owner_gap) begin
            send_frame(waiting[i]);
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
      if (guard > 40000) abort($sformatf("tree load stuck with %0d of %0d writes done", writes_confirmed, write_list.size()));
    end
    writes_active = 1'b0;
  endtask

  task automatic host_resume();
    int guard = 0;
    int target = resumes_returned + 1;
    int resets_seen = ring_resets;
    wait_ring_ready();
    send_frame(make_frame(OP_RESUME, 0, '0, '0));
    while (resumes_returned < target) begin
      ring_step();
      if (ring_resets != resets_seen) begin
        resets_seen = ring_resets;
        wait (ring_rst_n);
        wait_ring_ready();
        send_frame(make_frame(OP_RESUME, 0, '0, '0));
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

  // traffic helpers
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

  task automatic start_engine();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_step(10);
    clk_step(10);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_ready();
    load_tree(TREE_A);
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
    return (model_key[node] == tree_a[node][63:32]) ? TREE_B : TREE_A;
  endfunction

  task automatic pulse_core_reset(int cycles);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    core_resets++;
    clk_step(cycles);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles, bit early);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b0;
    ring_step(cycles);
    if (early) begin
      // frame on ring_in from the last reset cycle on, before ring_ready
      early_frame = 1'b1;
      send_frame(make_frame(OP_PAUSE, 0, '0, '0));
    end
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b1;
  endtask

  // runs
  task automatic run_workload();
    real rate;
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
    stream_key = random32();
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
      ready_mode = READY_LOW;
      stream_part = part;
      repeat (24) beat_queue.push_back({1'b1, 8'hff});
      clk_step(400);
      ready_mode = READY_HIGH;
      wait_idle();
    end
    ready_mode = READY_RANDOM;

    // sparse beats with random slot masks, some empty
    stream_mode = STREAM_SPARSE;
    stream_percent = 15;
    clk_step(1500);
    stream_mode = STREAM_OFF;
    wait_idle();
  endtask

  // keys one bit away from node keys, each twice in a row so that both lanes compare it
  function automatic void queue_near_keys(bit mirrored);
    logic [31:0] part_keys [4][$];
    logic [31:0] key;
    result_t result;
    int level;
    int row;

    // root keys and their neighbours fill whole beats, so that every slot compares them
    for (int n = 0; n < 3; n++) begin
      for (int flip = -1; flip < 32; flip++) begin
        key = (flip < 0) ? model_key[n] : model_key[n] ^ (32'd1 << flip);
        repeat (SLOTS) key_queue.push_back(key);
      end
    end

    // every bit at the flop levels, two bits a node below them, the same bits of the mirrored node
    for (int n = 3; n < NODES; n++) begin
      level = $clog2(n + 2) - 1;
      row = (n + 1) % 32;
      if (mirrored) begin
        row = 31 - row;
      end
      for (int flip = -1; flip < 32; flip++) begin
        if (flip < 0 || level <= 6 || flip == row || flip == (row + 16) % 32) begin
          key = (flip < 0) ? model_key[n] : model_key[n] ^ (32'd1 << flip);
          result = model_lookup(key);
          part_keys[result.part].push_back(key);
        end
      end
    end

    // partitions in turn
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

    // the same on the mirrored tree, so that each compare bit sees both polarities
    load_tree(TREE_A_MIRRORED);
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

  // pause and write back to back, the write on the path of the repeated key
  task automatic pause_then_write(int leaf, int source, bit resume_first = 1'b0);
    if (resume_first) begin
      send_frame(make_frame(OP_RESUME, 0, '0, '0));
      send_frame(make_frame(OP_PAUSE, 0, '0, '0), 1'b1);
    end else begin
      send_frame(make_frame(OP_PAUSE, 0, '0, '0));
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
    pause_then_write(leaf, TREE_B);
    list_tree_nodes();
    host_pause();
    host_writes(TREE_B);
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

    // reset mid-load, after the roots are written
    stream_mode = STREAM_UNIFORM;
    list_tree_nodes();
    host_pause();
    fork
      host_writes(TREE_B);
      begin
        wait (writes_confirmed >= 600);
        pulse_core_reset(12);
      end
    join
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
    if (core_resets != 2) fail("core reset pulses missing");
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
      host_writes(TREE_A);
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
    stream_mode = STREAM_OFF;
    wait_idle();
    if (ring_resets != 3) fail("ring reset pulses missing");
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
      history[i].sampled = 0.0;
    end
    $readmemh("tests/cases/tree_a.hex", tree_a);
    $readmemh("tests/cases/tree_b.hex", tree_b);
    $readmemh("tests/cases/lookups_a.hex", lookup_cases);
    load_model();
    for (int n = 1; n < NODES; n++) begin
      if ($isunknown(tree_a[n]) || $isunknown(tree_b[n]) || tree_a[n][63:32] == tree_b[n][63:32]) begin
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
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
