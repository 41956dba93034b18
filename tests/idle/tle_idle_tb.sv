`timescale 1ps/1ps

module tle_idle_tb;

  localparam int NODES = 2047;
  localparam int SLOTS = 8;
  localparam int PARTS = 4;
  localparam int LOOKUP_CASES = 6141;
  localparam int BEATS = 2;
  localparam int KEYS_PER_PART = 2;

  localparam logic [1:0] OP_PAUSE = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESUME = 2'b11;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [7:0] req_keep = '0;
  logic [383:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [7:0] rsp_keep;
  logic [479:0] rsp_data;
  logic [79:0] ring_in = '0;
  logic [79:0] ring_out;
  logic ring_ready;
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'b0),
    .scan_out   (scan_out)
  );

  // run settings
  real clk_period_ns = 0.943;
  string tree_file = "tests/cases/tree_signed.hex";
  string lookup_file = "tests/cases/lookups_signed.hex";
  string vcd_file = "";
  bit path_load = 1'b0;
  int idle_cycles = 2000;
  int window_cycles = 1000;
  int result_limit = 2000;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("tree=%s", tree_file));
    void'($value$plusargs("lookups=%s", lookup_file));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("result_limit=%d", result_limit));
    path_load = $test$plusargs("path_load");
  end

  // The half periods are whole picoseconds that add up to the period, so
  // that 0.833 ns is not rounded to 0.834 ns.
  int clk_high_ps;
  int clk_low_ps;

  initial begin
    #0;
    clk_high_ps = int'(clk_period_ns * 1000.0) / 2;
    clk_low_ps = int'(clk_period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps);
      clk = 1'b1;
      #(clk_high_ps);
      clk = 1'b0;
    end
  end

  initial begin
    #1300;
    forever begin
      #5000;
      ring_clk = ~ring_clk;
    end
  end

  function automatic void fail(string text);
    $display("IDLE BENCH FAIL at %0.3f ns: %s", $realtime / 1000.0, text);
    $fatal(1, "%s", text);
  endfunction

  // tree and lookup cases
  logic [63:0] tree [NODES];
  logic [83:0] cases [LOOKUP_CASES];

  function automatic bit key_above(logic [31:0] key, logic [31:0] node_key);
    return $signed(key) > $signed(node_key);
  endfunction

  // nodes that a lookup compares with, root first
  function automatic int path_length(logic [31:0] key, output int path [11]);
    int node = 0;
    for (int level = 0; level <= 10; level++) begin
      path[level] = node;
      if (key == tree[node][63:32] || level == 10) begin
        return level + 1;
      end
      node = 2 * node + 1 + int'(key_above(key, tree[node][63:32]));
    end
    return 11;
  endfunction

  // chosen lookups, misses only, two of every partition in each beat
  logic [31:0] lookup_key [BEATS * SLOTS];
  logic [59:0] lookup_result [BEATS * SLOTS];
  bit returned [BEATS * SLOTS];
  bit on_path [NODES];
  int write_list [$];

  task automatic choose_lookups();
    int taken [PARTS];
    int chosen = 0;
    int path [11];
    int part;
    int index;
    logic [31:0] key;
    for (int i = 0; i < LOOKUP_CASES && chosen < BEATS * SLOTS; i++) begin
      key = cases[i][83:52];
      part = int'(cases[i][3:0]);
      if (cases[i][51:48] != 4'h0 || taken[part] == BEATS * KEYS_PER_PART) begin
        continue;
      end
      index = taken[part] / KEYS_PER_PART * SLOTS + part * KEYS_PER_PART + taken[part] % KEYS_PER_PART;
      taken[part]++;
      chosen++;
      if (path_length(key, path) != 11 || tree[path[10]][63:32] == key || path[10] != int'(cases[i][14:4])) begin
        fail($sformatf("lookup case %0d does not match the tree in %s", i, tree_file));
      end
      lookup_key[index] = key;
      lookup_result[index] = {16'(index), 1'b0, cases[i][47:16], cases[i][14:4]};
      foreach (path[level]) begin
        on_path[path[level]] = 1'b1;
      end
    end
    if (chosen < BEATS * SLOTS) begin
      fail($sformatf("too few misses of each partition in %s", lookup_file));
    end
  endtask

  // roots first, then the nodes of the partitions in turn, so that no stage
  // takes two writes in a row
  function automatic int owner(int node);
    int ancestor = node;
    while (ancestor > 6) begin
      ancestor = (ancestor - 1) / 2;
    end
    return (ancestor < 3) ? PARTS : ancestor - 3;
  endfunction

  task automatic list_writes();
    int by_owner [PARTS + 1][NODES];
    int count [PARTS + 1];
    int stage;
    for (int node = 0; node < NODES; node++) begin
      if (!path_load || on_path[node]) begin
        stage = owner(node);
        by_owner[stage][count[stage]] = node;
        count[stage]++;
      end
    end
    for (int round = 0; round < NODES; round++) begin
      for (stage = PARTS; stage >= 0; stage--) begin
        if (round < count[stage]) begin
          write_list.push_back(by_owner[stage][round]);
        end
      end
    end
  endtask

  // The ring host runs in the waits of the one process that loads the tree,
  // a slot each ring cycle, driven and read at the falling edge.
  logic [79:0] send_queue [$];
  logic [79:0] returned_frames [$];

  task automatic ring_cycles(int count);
    repeat (count) begin
      @(negedge ring_clk);
      if (ring_out[79] === 1'b1) begin
        returned_frames.push_back(ring_out);
      end
      if (ring_rst_n && ring_ready === 1'b1 && send_queue.size() > 0) begin
        ring_in = send_queue.pop_front();
      end else begin
        ring_in = '0;
      end
    end
  endtask

  function automatic logic [79:0] frame(logic [1:0] op, int node);
    return {1'b1, op, 2'b00, 11'(node), node < NODES ? tree[node] : 64'b0};
  endfunction

  task automatic next_return(output logic [79:0] back);
    int waited = 0;
    while (returned_frames.size() == 0) begin
      ring_cycles(1);
      if (++waited > 40) fail("a frame never returned from the ring");
    end
    back = returned_frames.pop_front();
  endtask

  task automatic pause_engine();
    logic [79:0] back;
    for (int attempt = 0; attempt < 100; attempt++) begin
      send_queue.push_back(frame(OP_PAUSE, 0));
      next_return(back);
      if (back[78:77] != OP_PAUSE) begin
        fail($sformatf("frame %h returned while pausing", back));
      end
      if (back[76]) begin
        $display("paused after %0d pause frames", attempt + 1);
        return;
      end
      ring_cycles(4);
    end
    fail("no pause returned done");
  endtask

  task automatic load_tree();
    int open = 0;
    int resent = 0;
    int guard = 0;
    logic [79:0] back;
    foreach (write_list[i]) begin
      send_queue.push_back(frame(OP_WRITE, write_list[i]));
      open++;
    end
    while (open > 0) begin
      ring_cycles(1);
      while (returned_frames.size() > 0) begin
        back = returned_frames.pop_front();
        if (back[78:77] != OP_WRITE || !back[75]) begin
          fail($sformatf("write frame %h returned not allowed", back));
        end
        if (back[76]) begin
          open--;
        end else begin
          send_queue.push_back(frame(OP_WRITE, int'(back[74:64])));
          resent++;
        end
      end
      guard++;
      if (guard > 20 * write_list.size() + 1000) begin
        fail($sformatf("tree load stuck with %0d of %0d writes open", open, write_list.size()));
      end
    end
    $display("loaded %0d nodes, %0d writes sent again", write_list.size(), resent);
  endtask

  task automatic resume_engine();
    logic [79:0] back;
    send_queue.push_back(frame(OP_RESUME, 0));
    next_return(back);
    if (back[78:77] != OP_RESUME || !back[76]) begin
      fail($sformatf("resume returned as %h", back));
    end
  endtask

  // requests and results on the core clock's falling edge
  int results_taken = 0;
  longint clk_cycle = 0;
  longint last_result_cycle = 0;
  bit window_open = 1'b0;

  always @(negedge clk) begin
    clk_cycle++;
    if ($isunknown({req_ready, rsp_valid, ring_ready}) && rst_n && ring_rst_n && clk_cycle > 20) begin
      fail($sformatf("control outputs unknown: req_ready %b, rsp_valid %b, ring_ready %b", req_ready, rsp_valid,
                     ring_ready));
    end
    if (rsp_valid === 1'b1) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rsp_keep[slot]) begin
          take_result(rsp_data[60 * slot +: 60]);
        end
      end
      last_result_cycle = clk_cycle;
    end
  end

  function automatic void take_result(logic [59:0] result);
    int tag = int'(result[59:44]);
    if ($isunknown(result)) begin
      fail($sformatf("result with unknown bits %h", result));
    end
    if (tag >= BEATS * SLOTS || returned[tag]) begin
      fail($sformatf("result %h has no lookup open", result));
    end
    if (result != lookup_result[tag]) begin
      fail($sformatf("key %h gave %h, expected %h", lookup_key[tag], result, lookup_result[tag]));
    end
    if (window_open) begin
      fail("a result left the engine in the idle window");
    end
    returned[tag] = 1'b1;
    results_taken++;
  endfunction

  // inputs change at the falling edge, so blocking assignments meet no race
  task automatic send_beat(int beat);
    req_valid = 1'b1;
    req_keep = '1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      req_data[48 * slot +: 48] = {16'(beat * SLOTS + slot), lookup_key[beat * SLOTS + slot]};
    end
    // ready as seen at a falling edge takes the beat at the next rising edge
    while (req_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_keep = '0;
    req_data = '0;
  endtask

  // stimulus
  initial begin
    longint waited;
    longint window_start;
    $readmemh(tree_file, tree);
    $readmemh(lookup_file, cases);
    choose_lookups();
    list_writes();
    $display("clk %0.3f ns, ring_clk 10 ns, %0d lookups, %s load of %0d nodes from %s", clk_period_ns,
             BEATS * SLOTS, path_load ? "path" : "full", write_list.size(), tree_file);

    // both resets, then the tree
    ring_cycles(6);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (ring_ready !== 1'b1) begin
      ring_cycles(1);
      if (++waited > 40) fail("ring_ready never rose");
    end
    pause_engine();
    load_tree();
    resume_engine();
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 200) fail("req_ready never rose after the resume");
    end while (req_ready !== 1'b1);
    $display("resumed at cycle %0d", clk_cycle);

    // lookups, then the results
    for (int beat = 0; beat < BEATS; beat++) begin
      send_beat(beat);
    end
    waited = 0;
    while (results_taken < BEATS * SLOTS) begin
      @(negedge clk);
      if (++waited > result_limit) begin
        fail($sformatf("%0d of %0d results returned", results_taken, BEATS * SLOTS));
      end
    end
    $display("all %0d results returned by cycle %0d", results_taken, clk_cycle);

    // idle, with activity over the last window of it, which ends more than
    // idle_cycles edges after the last result was taken
    while (clk_cycle - last_result_cycle <= idle_cycles - window_cycles) begin
      @(negedge clk);
    end
    if (req_ready !== 1'b1) begin
      fail("req_ready is low at idle");
    end
    window_open = 1'b1;
    window_start = clk_cycle;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_part0);
      $dumpvars(1, dut.u_part1);
      $dumpvars(1, dut.u_part2);
      $dumpvars(1, dut.u_part3);
    end
    $display("WINDOW %0.3f ns %0d cycles", $realtime / 1000.0, window_cycles);
    repeat (window_cycles) begin
      @(negedge clk);
      if (req_ready !== 1'b1 || rsp_valid !== 1'b0 || ring_out[79] !== 1'b0) begin
        fail("the engine left idle in the window");
      end
    end
    if (vcd_file != "") begin
      $dumpflush;
    end
    $display("idle %0d cycles after the last result, window %0d to %0d", clk_cycle - last_result_cycle,
             window_start, clk_cycle);
    $display("IDLE BENCH PASS");
    $finish;
  end

endmodule
