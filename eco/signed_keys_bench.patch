diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -3,7 +3,7 @@
 BENCH_RTL := rtl/tle_pkg.sv $(filter-out rtl/tle_pkg.sv,$(sort $(wildcard rtl/*.sv)))
 BENCH_MODELS := $(sort $(wildcard models/*.sv)) models/kit/ICGx1_ASAP7_75t_L.sv
 BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/tle_top_tb.sv
-BENCH_DATA := tests/cases/tree_a.hex tests/cases/tree_b.hex tests/cases/lookups_a.hex
+BENCH_DATA := tests/cases/tree_signed.hex tests/cases/tree_signed_b.hex tests/cases/lookups_signed.hex
 BENCH_CLK_NS := 0.943
 
 # one word a run, its plusargs joined by commas; ring_reset keeps the 10 ns ring clock
@@ -14,29 +14,51 @@
 	test=backpressure,ring_period_ns=1.5 \
 	test=misses,ring_period_ns=1 \
 	test=compare,ring_period_ns=1 \
+	test=signed,ring_period_ns=1 \
+	test=ring_keys,ring_period_ns=1.5 \
 	test=load_busy,ring_period_ns=2 \
 	test=drain,ring_period_ns=2 \
 	test=core_reset,ring_period_ns=1.2 \
 	test=ring_reset
 
-BENCH_LOGS := $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/logs/$(run).log)
+# runs that are known to fail, each with its row in tb/pending
+BENCH_MISSES := \
+	test=idle_keys,ring_period_ns=1.5
+
+BENCH_LOGS := $(foreach run,$(BENCH_RUNS) $(BENCH_MISSES),$(BENCH_DIR)/logs/$(run).log)
 BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
 
 comma := ,
 bench_args = $(addprefix +,$(subst $(comma), ,$(1))) +period_ns=$(BENCH_CLK_NS)
 
-# a run passes when its last line before the simulator's own closing lines is BENCH PASS
+# a run passes when its last line before the simulator's own closing lines is BENCH PASS. A listed
+# miss counts as one only when it ends in BENCH FAIL, so that a crash or a cut-off log is never
+# taken for the known failure, and a miss that passes fails the bench until it is taken off the list.
 define bench_summary
 	@failed=0; \
-	for run in $(BENCH_RUNS); do \
+	for run in $(BENCH_RUNS) $(BENCH_MISSES); do \
 		log=$(1)/$$run.log; \
 		last=$$(grep -v '^run seconds\|^- ' $$log | tail -1); \
+		seconds=$$(sed -n 's/^run seconds //p' $$log); \
 		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
 			result=PASS; \
 		else \
-			result=FAIL; failed=$$((failed + 1)); \
+			result=FAIL; \
 		fi; \
-		printf '%-42s %s %6s  %s\n' $$run $$result "$$(sed -n 's/^run seconds //p' $$log)" \
+		case " $(BENCH_MISSES) " in \
+		*" $$run "*) \
+			if ! awk -v run=$$run '$$1 == run { found = 1 } END { exit !found }' tb/pending; then \
+				result="$$result, no row in tb/pending"; \
+			elif [ $$result = PASS ]; then \
+				echo "$$run passes, take it off BENCH_MISSES and tb/pending"; result="PASS, listed miss"; \
+			elif [ "$$last" = "BENCH FAIL" ]; then \
+				printf '%-42s %s %6s  %s\n' $$run MISS "$$seconds" \
+					"$$(grep -m1 'BENCH ERROR\|%Error\|Assertion failed' $$log)"; \
+				continue; \
+			fi;; \
+		esac; \
+		[ "$$result" = PASS ] || failed=$$((failed + 1)); \
+		printf '%-42s %s %6s  %s\n' $$run "$$result" "$$seconds" \
 			"$$(grep '^FIGURE' $$log | grep -v window | sed 's/^FIGURE //' | tr '\n' ' ')"; \
 	done; \
 	[ $$failed -eq 0 ] || { echo "$$failed runs failed, known misses are listed in tb/pending"; exit 1; }
@@ -67,7 +89,7 @@
 # the same runs in the event-driven simulator, with four-state values
 bench-sim: $(BENCH_FILES) $(BENCH_DATA)
 	mkdir -p $(BENCH_DIR)/sim
-	@for run in $(BENCH_RUNS); do \
+	@for run in $(BENCH_RUNS) $(BENCH_MISSES); do \
 		start=$$(date +%s.%N); \
 		$(SIM_RUN) $(BENCH_FILES) $$(echo +$$run | sed "s/,/ +/g") +period_ns=$(BENCH_CLK_NS) > $(BENCH_DIR)/sim/$$run.log 2>&1 \
 			|| echo "simulator exit status $$?" >> $(BENCH_DIR)/sim/$$run.log; \
diff -ruN a/tb/pending b/tb/pending
--- a/tb/pending
+++ b/tb/pending
@@ -0,0 +1 @@
+test=idle_keys,ring_period_ns=1.5  the ring's stages load a frame's node, key and value only when its valid bit is high, so an idle slot or a frame offered while ring_ready is low returns those of an earlier frame in releases 1.1 and 1.2. Returning them as sent needs a change of the partition's ring stages in a base-layer release.
diff -ruN a/tb/tle_top_tb.sv b/tb/tle_top_tb.sv
--- a/tb/tle_top_tb.sv
+++ b/tb/tle_top_tb.sv
@@ -5,13 +5,14 @@
   localparam int NODES = 2047;
   localparam int FIRST_LEAF = 1023;
   localparam int SLOTS = 8;
-  localparam int LOOKUP_CASES = 6143;
+  localparam int LOOKUP_CASES = 6141;
   localparam int RING_STAGES = 10;
   localparam int IDLE_LATENCY = 20;
   localparam int LATENCY_BOUND = 24;
   localparam int PORT_CYCLES = 4;
   localparam int RESET_ACTED = 5;
   localparam int RING_READY_LOW = 12;
+  localparam int IDLE_CHECK_FROM = 5;
   localparam int DRAIN_MARGIN = 5;
   localparam int QUEUE_ENTRIES = 32;
 
@@ -25,6 +26,7 @@
   localparam int STREAM_UNIFORM = 1;
   localparam int STREAM_REPEAT = 2;
   localparam int STREAM_SPARSE = 3;
+  localparam int STREAM_NEGATIVE = 4;
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
@@ -33,11 +35,14 @@
   localparam int SENT_EMPTY = 0;
   localparam int SENT_FRAME = 1;
   localparam int SENT_LOSSY = 2;
+  localparam int SENT_IDLE = 3;
 
   // data written by a load
-  localparam int TREE_A = 0;
-  localparam int TREE_B = 1;
-  localparam int TREE_A_MIRRORED = 2;
+  localparam int TREE_FIRST = 0;
+  localparam int TREE_SECOND = 1;
+  localparam int TREE_FLIPPED = 2;
+  localparam int TREE_NEGATIVE = 3;
+  localparam int TREE_EDIT = 4;
 
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -91,13 +96,15 @@
   bit trace_ring = 1'b0;
 
   // tree files hold {key, value} for each node, lookup cases {key, hit, value, node, partition}
-  logic [63:0] tree_a [NODES];
-  logic [63:0] tree_b [NODES];
+  logic [63:0] tree_first [NODES];
+  logic [63:0] tree_second [NODES];
+  logic [63:0] edit_word [NODES];
   logic [83:0] lookup_cases [LOOKUP_CASES];
   logic [31:0] model_key [NODES];
   logic [31:0] model_value [NODES];
 
   int error_count = 0;
+  int error_limit = 20;
   logic [31:0] random_state = 32'h2545_f491;
 
   function automatic logic [31:0] random32();
@@ -118,7 +125,7 @@
   function automatic void fail(string text);
     error_count++;
     $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
-    if (error_count >= 20) begin
+    if (error_count >= error_limit) begin
       $display("too many errors");
       $display("BENCH FAIL");
       $finish(0);
@@ -139,6 +146,11 @@
     int part;
   } result_t;
 
+  // keys are two's-complement signed, and so is every compare
+  function automatic bit key_above(logic [31:0] key, logic [31:0] node_key);
+    return $signed(key) > $signed(node_key);
+  endfunction
+
   function automatic result_t model_lookup(logic [31:0] key);
     result_t result;
     int node = 0;
@@ -160,19 +172,19 @@
       end
       if (level == 10) begin
         result.hit = 1'b0;
-        result.value = {31'b0, key > model_key[node]};
+        result.value = {31'b0, key_above(key, model_key[node])};
         result.node = 11'(node);
         return result;
       end
-      node = 2 * node + 1 + int'(key > model_key[node]);
+      node = 2 * node + 1 + int'(key_above(key, model_key[node]));
     end
     return result;
   endfunction
 
   function automatic void load_model();
     for (int n = 0; n < NODES; n++) begin
-      model_key[n] = tree_a[n][63:32];
-      model_value[n] = tree_a[n][31:0];
+      model_key[n] = tree_first[n][63:32];
+      model_value[n] = tree_first[n][31:0];
     end
   endfunction
 
@@ -270,6 +282,11 @@
   int latency_min = 1000;
   bit latency_exact = 1'b0;
 
+  // lanes that each key came back through, and misses by key sign and direction bit
+  bit track_lanes = 1'b0;
+  bit [1:0] lanes_seen [logic [31:0]];
+  int misses_seen [2][2];
+
   // rate window
   bit measuring = 1'b0;
   longint window_results = 0;
@@ -348,6 +365,9 @@
       end
       for (int i = 0; i < SLOTS; i++) begin
         keys[i] = (stream_mode == STREAM_REPEAT) ? stream_key : random32();
+        if (stream_mode == STREAM_NEGATIVE) begin
+          keys[i][31] = 1'b1;
+        end
       end
       have = 1'b1;
     end
@@ -449,6 +469,15 @@
         if (i / 2 != entry.expected.part) begin
           fail($sformatf("key %08h of partition %0d returned in egress slot %0d", entry.key, entry.expected.part, i));
         end
+        if (!entry.expected.hit) begin
+          misses_seen[entry.key[31]][entry.expected.value[0]]++;
+        end
+        if (track_lanes) begin
+          if (!lanes_seen.exists(entry.key)) begin
+            lanes_seen[entry.key] = 2'b00;
+          end
+          lanes_seen[entry.key][i % 2] = 1'b1;
+        end
         if (entry.order <= last_order[i]) begin
           fail($sformatf("egress slot %0d returns key %08h out of its lane's order", i, entry.key));
         end
@@ -543,6 +572,8 @@
   send_t send_queue [$];
   bit early_frame = 1'b0;
   sent_t history [16];
+  bit idle_noise = 1'b1;
+  bit offer_while_low = 1'b0;
   longint ring_edge = 0;
   int ring_low_edges = 0;
   int ring_high_edges = 0;
@@ -558,39 +589,71 @@
   int write_list [$];
   int granted_frames = 0;
 
+  // frames seen back on ring_out by op and key sign
+  int returned_frames [4][2];
+  int returned_idle [2];
+  int returned_offered [4][2];
+  bit check_idle = 1'b0;
+  bit strict_idle = 1'b0;
+  int idle_wrong [2];
+  logic [74:0] idle_wrong_bits [2] = '{'0, '0};
+
+  // last frame that left ring_out with valid high since the ring reset
+  logic [79:0] last_returned = '0;
+  bit last_returned_known = 1'b0;
+  int idle_checked [2];
+  int idle_unchecked [2];
+
   function automatic logic [79:0] make_frame(logic [1:0] op, int node, logic [31:0] key, logic [31:0] value);
     return {1'b1, op, 2'b00, 11'(node), key, value};
   endfunction
 
-  // mirroring each partition's subtree and inverting the low 30 key bits keeps the tree sorted
-  // and in its partitions, while the stored bits below them change polarity
-  function automatic int mirror_node(int node);
+  // random key whose sign alternates from call to call
+  bit next_sign = 1'b1;
+
+  function automatic logic [31:0] signed_key();
+    logic [31:0] key;
+    key = random32();
+    key[31] = next_sign;
+    next_sign = !next_sign;
+    return key;
+  endfunction
+
+  // pause, resume and none ignore node, key and value, so these carry random bits of both signs
+  function automatic logic [79:0] control_frame(logic [1:0] op);
+    return make_frame(op, int'(random32() % 2048), signed_key(), random32());
+  endfunction
+
+  function automatic logic [79:0] idle_frame();
+    logic [79:0] frame;
+    frame = idle_noise ? control_frame(2'(random32())) : '0;
+    frame[79] = 1'b0;
+    return frame;
+  endfunction
+
+  // mirroring every level and inverting every key bit keeps a signed tree sorted, because ~k is
+  // -k-1. Each partition keeps its quarter of the key range, and 0 and -1 trade places.
+  function automatic int flip_node(int node);
     int level;
     int first;
-    int block;
-    int offset;
     level = $clog2(node + 2) - 1;
-    if (level < 2) begin
-      return node;
-    end
     first = (1 << level) - 1;
-    block = 1 << (level - 2);
-    offset = node - first;
-    return first + (offset / block) * block + (block - 1 - offset % block);
+    return first + (1 << level) - 1 - (node - first);
+  endfunction
+
+  // halving and moving down by 2^30 keeps the order and makes every key negative
+  function automatic logic [31:0] negative_key(logic [31:0] key);
+    return 32'($signed(key) >>> 1) - 32'h4000_0000;
   endfunction
 
   function automatic logic [79:0] write_frame(int node, int source);
     logic [63:0] word;
     case (source)
-      TREE_A: word = tree_a[node];
-      TREE_B: word = tree_b[node];
-      default: begin
-        word[63:32] = tree_a[mirror_node(node)][63:32];
-        if (node > 2) begin
-          word[61:32] = ~word[61:32];
-        end
-        word[31:0] = ~tree_a[node][31:0];
-      end
+      TREE_FIRST: word = tree_first[node];
+      TREE_SECOND: word = tree_second[node];
+      TREE_FLIPPED: word = {~tree_first[flip_node(node)][63:32], ~tree_first[node][31:0]};
+      TREE_NEGATIVE: word = {negative_key(tree_first[node][63:32]), tree_first[node][15:0], tree_first[node][31:16]};
+      default: word = edit_word[node];
     endcase
     return make_frame(OP_WRITE, node, word[63:32], word[31:0]);
   endfunction
@@ -603,7 +666,7 @@
   endfunction
 
   function automatic void frame_lost(sent_t entry);
-    if (entry.frame[78:77] == OP_WRITE && writes_active && !write_done[int'(entry.frame[74:64])]) begin
+    if (entry.frame[78:77] == OP_WRITE && writes_active && entry.frame[74:64] < NODES && !write_done[int'(entry.frame[74:64])]) begin
       resend.push_back({entry.frame[79:77], 2'b00, entry.frame[74:0]});
     end
   endfunction
@@ -664,6 +727,7 @@
       fail($sformatf("ring_out %020h does not match the frame %020h sent ten cycles before", frame, entry.frame));
       return;
     end
+    returned_frames[frame[78:77]][frame[63]]++;
     case (frame[78:77])
       OP_NONE: begin
         if (done || allowed) begin
@@ -685,6 +749,10 @@
         if (done && !allowed) begin
           fail($sformatf("write of node %0d returned done without allowed", node));
         end
+        if (done && node >= NODES) begin
+          fail("write of node field 2047 returned done");
+          return;
+        end
         if (allowed) begin
           if (entry.must_fail) begin
             fail($sformatf("write of node %0d allowed before the pause in front of it had drained the engine", node));
@@ -698,7 +766,7 @@
           end
           model_key[node] = frame[63:32];
           model_value[node] = frame[31:0];
-        end else if (writes_active && !write_done[node]) begin
+        end else if (writes_active && node < NODES && !write_done[node]) begin
           resend.push_back({frame[79:77], 2'b00, frame[74:0]});
         end
       end
@@ -756,6 +824,48 @@
         end
       end else if (ring_out[79] !== 1'b0) begin
         fail($sformatf("unexpected frame %020h on ring_out", ring_out));
+      end else if (expected.kind == SENT_IDLE && check_idle) begin
+        if (expected.frame[79]) begin
+          returned_offered[expected.frame[78:77]][expected.frame[63]]++;
+        end else begin
+          returned_idle[expected.frame[63]]++;
+        end
+
+        // an idle slot carries the node, key and value of the last frame that left ring_out with valid
+        // high, from the first such frame after a ring reset until the next reset. Before that frame
+        // the stages hold bodies that no reset clears (unknown after power-up, frames discarded by a
+        // reset in traffic). Frames offered while ring_ready is low always return there, so only their
+        // valid bit is checked. The strict check wants every slot back as it was sent.
+        // The first wrong slot of each kind fails the run, and the rest are counted so that it goes on.
+        if (strict_idle) begin
+          if (ring_out[74:0] !== expected.frame[74:0]) begin
+            idle_wrong[expected.frame[79]]++;
+            idle_wrong_bits[expected.frame[79]] |= ring_out[74:0] ^ expected.frame[74:0];
+            if (idle_wrong[expected.frame[79]] == 1) begin
+              fail($sformatf("ring_out %020h with valid low does not carry the node, key and value of %020h sent ten cycles before",
+                             ring_out, expected.frame));
+            end
+          end
+        end else if (!last_returned_known) begin
+          idle_unchecked[expected.frame[79]]++;
+        end else begin
+          idle_checked[last_returned[63]]++;
+          if (ring_out[74:0] !== last_returned[74:0]) begin
+            idle_wrong[expected.frame[79]]++;
+            idle_wrong_bits[expected.frame[79]] |= ring_out[74:0] ^ last_returned[74:0];
+            if (idle_wrong[expected.frame[79]] == 1) begin
+              fail($sformatf("ring_out %020h with valid low does not carry the node, key and value of %020h, the last frame back with valid high",
+                             ring_out, last_returned));
+            end
+          end
+        end
+      end
+
+      if (!ring_rst_n) begin
+        last_returned_known = 1'b0;
+      end else if (ring_out[79] === 1'b1) begin
+        last_returned = ring_out;
+        last_returned_known = 1'b1;
       end
     end
 
@@ -781,6 +891,11 @@
           end
         end
       end
+    end else if (ring_rst_n && ring_high_edges >= IDLE_CHECK_FROM && !$isunknown(ring_in)) begin
+      // idle slots and frames offered while ring_ready is low come back with valid low, counted from
+      // the first edge after the internal ring reset releases
+      sample.kind = SENT_IDLE;
+      sample.frame = ring_in;
     end
     history[ring_edge % 16] = sample;
 
@@ -797,6 +912,8 @@
             frame_lost(history[index]);
             history[index].kind = SENT_EMPTY;
           end
+        end else if (history[index].kind == SENT_IDLE) begin
+          history[index].kind = SENT_EMPTY;
         end
       end
       foreach (send_queue[i]) begin
@@ -808,11 +925,17 @@
     end
   end
 
+  // frames offered while ring_ready is low take every op and both key signs in turn
   always @(negedge ring_clk) begin
-    if (send_queue.size() > 0 && (early_frame || (ring_rst_n && ring_ready === 1'b1))) begin
+    if (offer_while_low && ring_ready !== 1'b1) begin
+      int turn;
+      turn = ring_high_edges + 1;
+      ring_in = make_frame(2'(turn), int'(random32() % 2048), random32(), random32());
+      ring_in[63] = turn[2];
+    end else if (send_queue.size() > 0 && (early_frame || (ring_rst_n && ring_ready === 1'b1))) begin
       ring_in = send_queue[0].frame;
     end else begin
-      ring_in = '0;
+      ring_in = idle_frame();
     end
   end
 
@@ -832,7 +955,7 @@
     realtime start = $realtime;
     while (latest_pause_done < start) begin
       if (send_queue.size() == 0 && ring_rst_n && ring_ready === 1'b1) begin
-        send_frame(make_frame(OP_PAUSE, 0, '0, '0));
+        send_frame(control_frame(OP_PAUSE));
       end
       ring_step();
       guard++;
@@ -901,14 +1024,14 @@
     int target = resumes_returned + 1;
     int resets_seen = ring_resets;
     wait_ring_ready();
-    send_frame(make_frame(OP_RESUME, 0, '0, '0));
+    send_frame(control_frame(OP_RESUME));
     while (resumes_returned < target) begin
       ring_step();
       if (ring_resets != resets_seen) begin
         resets_seen = ring_resets;
         wait (ring_rst_n);
         wait_ring_ready();
-        send_frame(make_frame(OP_RESUME, 0, '0, '0));
+        send_frame(control_frame(OP_RESUME));
       end
       guard++;
       if (guard > 1000) abort("resume never returned");
@@ -966,7 +1089,7 @@
     end
   endtask
 
-  task automatic start_engine();
+  task automatic start_engine(int source = TREE_FIRST);
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     ring_step(10);
@@ -974,7 +1097,7 @@
     rst_n = 1'b1;
     ring_rst_n = 1'b1;
     wait_ring_ready();
-    load_tree(TREE_A);
+    load_tree(source);
     wait_ready();
   endtask
 
@@ -997,7 +1120,7 @@
 
   // the tree whose data a node does not hold now
   function automatic int other_tree(int node);
-    return (model_key[node] == tree_a[node][63:32]) ? TREE_B : TREE_A;
+    return (model_key[node] == tree_first[node][63:32]) ? TREE_SECOND : TREE_FIRST;
   endfunction
 
   task automatic pulse_core_reset(int cycles);
@@ -1016,15 +1139,17 @@
     if (early) begin
       // frame on ring_in from the last reset cycle on, before ring_ready
       early_frame = 1'b1;
-      send_frame(make_frame(OP_PAUSE, 0, '0, '0));
+      send_frame(control_frame(OP_PAUSE));
     end
     #(ring_period_ns * 0.4);
     ring_rst_n = 1'b1;
   endtask
 
   // runs
+  // idle ring slots stay zero here, because this run gives the activity for power
   task automatic run_workload();
     real rate;
+    idle_noise = 1'b0;
     start_engine();
     stream_mode = STREAM_UNIFORM;
     measure(300, 3000, rate);
@@ -1039,7 +1164,8 @@
   task automatic run_repeat();
     real rate;
     start_engine();
-    stream_key = random32();
+    // a negative key, so that its path crosses zero at the root
+    stream_key = random32() | 32'h8000_0000;
     stream_mode = STREAM_REPEAT;
     measure(300, 2000, rate);
     $display("FIGURE repeat_per_cycle %0.2f", rate);
@@ -1118,11 +1244,32 @@
     wait_idle();
   endtask
 
-  // keys one bit away from node keys, each twice in a row so that both lanes compare it
-  function automatic void queue_near_keys(bit mirrored);
-    logic [31:0] part_keys [4][$];
-    logic [31:0] key;
+  // keys waiting to be queued, one list a partition
+  logic [31:0] part_keys [4][$];
+
+  function automatic void add_part_key(logic [31:0] key);
     result_t result;
+    result = model_lookup(key);
+    part_keys[result.part].push_back(key);
+  endfunction
+
+  // partitions in turn, each key twice in a row so that both lanes compare it
+  function automatic void queue_part_keys();
+    logic [31:0] key;
+    while (part_keys[0].size() + part_keys[1].size() + part_keys[2].size() + part_keys[3].size() > 0) begin
+      for (int part = 0; part < 4; part++) begin
+        if (part_keys[part].size() > 0) begin
+          key = part_keys[part].pop_front();
+          key_queue.push_back(key);
+          key_queue.push_back(key);
+        end
+      end
+    end
+  endfunction
+
+  // keys one bit away from node keys
+  function automatic void queue_near_keys(bit flipped);
+    logic [31:0] key;
     int level;
     int row;
 
@@ -1134,32 +1281,21 @@
       end
     end
 
-    // every bit at the flop levels, two bits a node below them, the same bits of the mirrored node
+    // every bit at the flop levels, two bits a node below them, the same bits of the flipped node
     for (int n = 3; n < NODES; n++) begin
       level = $clog2(n + 2) - 1;
       row = (n + 1) % 32;
-      if (mirrored) begin
+      if (flipped) begin
         row = 31 - row;
       end
       for (int flip = -1; flip < 32; flip++) begin
         if (flip < 0 || level <= 6 || flip == row || flip == (row + 16) % 32) begin
           key = (flip < 0) ? model_key[n] : model_key[n] ^ (32'd1 << flip);
-          result = model_lookup(key);
-          part_keys[result.part].push_back(key);
-        end
-      end
-    end
-
-    // partitions in turn
-    while (part_keys[0].size() + part_keys[1].size() + part_keys[2].size() + part_keys[3].size() > 0) begin
-      for (int part = 0; part < 4; part++) begin
-        if (part_keys[part].size() > 0) begin
-          key = part_keys[part].pop_front();
-          key_queue.push_back(key);
-          key_queue.push_back(key);
+          add_part_key(key);
         end
       end
     end
+    queue_part_keys();
   endfunction
 
   // one beat of the sweep, then an empty cycle
@@ -1205,8 +1341,8 @@
     wait_idle();
     sweep_queue_entries();
 
-    // the same on the mirrored tree, so that each compare bit sees both polarities
-    load_tree(TREE_A_MIRRORED);
+    // the same on the flipped tree, so that each compare bit sees both polarities
+    load_tree(TREE_FLIPPED);
     wait_ready();
     queue_near_keys(1'b1);
     wait_idle();
@@ -1232,13 +1368,305 @@
     end
   endtask
 
+  // both ends of the key range and the keys around zero
+  localparam logic [31:0] EDGE_KEYS [8] = '{32'h8000_0000, 32'h8000_0001, 32'hffff_fffe, 32'hffff_ffff,
+                                            32'h0000_0000, 32'h0000_0001, 32'h7fff_fffe, 32'h7fff_ffff};
+
+  function automatic int rank_of(int node);
+    int level;
+    level = $clog2(node + 2) - 1;
+    return (2 * (node - (1 << level) + 1) + 1) * (1 << (10 - level)) - 1;
+  endfunction
+
+  function automatic int node_of_rank(int rank);
+    int level = 10;
+    int rest = rank + 1;
+    while (rest % 2 == 0) begin
+      rest /= 2;
+      level--;
+    end
+    return (1 << level) - 1 + (rest - 1) / 2;
+  endfunction
+
+  // every node key and the keys one below and above it, without wrapping, and the ends of the range
+  function automatic void add_tree_keys();
+    add_part_key(32'h8000_0000);
+    add_part_key(32'h7fff_ffff);
+    for (int n = 0; n < NODES; n++) begin
+      if (model_key[n] != 32'h8000_0000) begin
+        add_part_key(model_key[n] - 32'd1);
+      end
+      add_part_key(model_key[n]);
+      if (model_key[n] != 32'h7fff_ffff) begin
+        add_part_key(model_key[n] + 32'd1);
+      end
+    end
+  endfunction
+
+  // the engine picks lanes freely, so a key whose two copies met one lane goes again.
+  task automatic check_tree_keys();
+    int missing;
+    lanes_seen.delete();
+    track_lanes = 1'b1;
+    foreach (EDGE_KEYS[i]) begin
+      repeat (SLOTS) key_queue.push_back(EDGE_KEYS[i]);
+    end
+    add_tree_keys();
+    queue_part_keys();
+    wait_idle();
+    for (int pass = 0; pass < 4; pass++) begin
+      missing = 0;
+      foreach (lanes_seen[key]) begin
+        if (lanes_seen[key] != 2'b11) begin
+          add_part_key(key);
+          missing++;
+        end
+      end
+      if (missing == 0) break;
+      note($sformatf("%0d keys came back through one lane only, sent again", missing));
+      queue_part_keys();
+      wait_idle();
+    end
+    if (missing != 0) begin
+      fail($sformatf("%0d keys never came back through both lanes of their partition", missing));
+    end
+    track_lanes = 1'b0;
+  endtask
+
+  // edited nodes and the keys they held
+  int edited [$];
+  logic [31:0] replaced [$];
+
+  // a new negative key at one node of each level of the top and of each partition. It moves by at
+  // most a quarter of the gap to each in-order neighbour, so two edited neighbours cannot cross.
+  function automatic void plan_negative_edits();
+    longint below;
+    longint above;
+    longint current;
+    longint offset;
+    int rank;
+    write_list.delete();
+    edited.delete();
+    replaced.delete();
+    for (int n = 0; n < 3; n++) begin
+      write_list.push_back(n);
+    end
+    for (int part = 0; part < 4; part++) begin
+      for (int level = 2; level <= 10; level++) begin
+        int share = 1 << (level - 2);
+        write_list.push_back((1 << level) - 1 + part * share + random_below(share));
+      end
+    end
+    foreach (write_list[i]) begin
+      int node = write_list[i];
+      rank = rank_of(node);
+      current = longint'($signed(model_key[node]));
+      below = (rank > 0) ? longint'($signed(model_key[node_of_rank(rank - 1)])) : -64'sd2147483649;
+      above = (rank < NODES - 1) ? longint'($signed(model_key[node_of_rank(rank + 1)])) : 64'sd0;
+      do begin
+        offset = longint'(random32() % 64'(1 + (current - below) / 4 + (above - current) / 4)) - (current - below) / 4;
+      end while (offset == 0);
+      edit_word[node] = {32'(current + offset), random32()};
+      if (current + offset >= 0) begin
+        fail($sformatf("edit of node %0d is not negative, the tree before it was not all negative", node));
+      end
+      edited.push_back(node);
+      replaced.push_back(model_key[node]);
+    end
+  endfunction
+
+  // a new root key takes 0 out of the node keys, so that the leaf next to zero is reached by keys of
+  // both signs and its miss direction comes from a compare across zero.
+  task automatic straddle_zero(logic [31:0] root_key);
+    int leaf;
+    int directions [2][2];
+    result_t result;
+    host_pause();
+    edit_word[0] = {root_key, random32()};
+    write_list.delete();
+    write_list.push_back(0);
+    host_writes(TREE_EDIT);
+    host_resume();
+    wait_ready();
+    leaf = node_of_rank(rank_of(0) + ($signed(root_key) < 0 ? 1 : -1));
+    directions = '{'{0, 0}, '{0, 0}};
+    for (int offset = -40; offset <= 40; offset++) begin
+      logic [31:0] key;
+      key = (offset % 2 == 0) ? 32'(offset) : 32'(offset * 4099);
+      result = model_lookup(key);
+      if (!result.hit && result.node == 11'(leaf)) begin
+        directions[key[31]][result.value[0]]++;
+      end
+      add_part_key(key);
+    end
+    queue_part_keys();
+    wait_idle();
+    if (directions[1][0] == 0 || directions[0][1] == 0) begin
+      fail($sformatf("keys of both signs did not miss at node %0d beside zero", leaf));
+    end
+  endtask
+
+  task automatic run_signed();
+    logic [31:0] key;
+    start_engine();
+    note("keys of the signed tree");
+    check_tree_keys();
+    note("miss beside zero with the root moved above it");
+    straddle_zero(32'h0004_0000);
+
+    // 0 and -1 trade places between the root and a leaf of partition 1 or 2
+    load_tree(TREE_FLIPPED);
+    wait_ready();
+    note("keys of the flipped tree");
+    check_tree_keys();
+    note("miss beside zero with the root moved below it");
+    straddle_zero(32'hfffc_0000);
+
+    // a tree with every key negative, looked up at each node
+    note("tree with every key negative");
+    stream_mode = STREAM_UNIFORM;
+    load_tree(TREE_NEGATIVE);
+    wait_ready();
+    clk_step(300);
+    stream_mode = STREAM_OFF;
+    wait_idle();
+    add_tree_keys();
+    queue_part_keys();
+    wait_idle();
+
+    // one negative key written at each level of the top and of each partition
+    note("negative key written at one node of each level");
+    host_pause();
+    plan_negative_edits();
+    host_writes(TREE_EDIT);
+    host_resume();
+    wait_ready();
+    foreach (edited[i]) begin
+      result_t result;
+      key = edit_word[edited[i]][63:32];
+      result = model_lookup(key);
+      if (!result.hit || result.node != 11'(edited[i])) begin
+        fail($sformatf("edited key %08h of node %0d does not lead to its node", key, edited[i]));
+      end
+      add_part_key(key);
+      add_part_key(replaced[i]);
+      add_part_key(key + 32'd1);
+      if (key != 32'h8000_0000) begin
+        add_part_key(key - 32'd1);
+      end
+    end
+    queue_part_keys();
+    wait_idle();
+
+    $display("misses below and above: negative keys %0d %0d, positive keys %0d %0d",
+             misses_seen[1][0], misses_seen[1][1], misses_seen[0][0], misses_seen[0][1]);
+    if (misses_seen[0][0] == 0 || misses_seen[0][1] == 0 || misses_seen[1][0] == 0 || misses_seen[1][1] == 0) begin
+      fail("misses with the direction bit both ways are missing on one side of zero");
+    end
+  endtask
+
+  // the lookups keep to negative keys on a tree of negative keys, where signed and unsigned compares
+  // agree, so that the run holds on release 1.1 too
+  task automatic run_ring_keys(bit strict);
+    logic [1:0] running_ops [3] = '{OP_NONE, OP_WRITE, OP_RESUME};
+    logic [1:0] paused_ops [3] = '{OP_PAUSE, OP_NONE, OP_WRITE};
+    logic [31:0] key;
+    int offered;
+    check_idle = 1'b1;
+    strict_idle = strict;
+    start_engine(TREE_NEGATIVE);
+
+    // every op but pause with lookups running, so that each write is refused
+    note("frames with lookups running");
+    stream_mode = STREAM_NEGATIVE;
+    wait_ring_ready();
+    foreach (running_ops[i]) begin
+      for (int round = 0; round < 16; round++) begin
+        key = (round < 8) ? EDGE_KEYS[round] : signed_key();
+        send_frame(make_frame(running_ops[i], int'(random32() % 2048), key, random32()), running_ops[i] == OP_WRITE);
+        ring_step(1 + random_below(3));
+      end
+    end
+
+    // pauses, nones and writes of node field 2047 in a paused engine, none of which writes
+    note("frames in a paused engine");
+    host_pause();
+    foreach (paused_ops[i]) begin
+      for (int round = 0; round < 16; round++) begin
+        key = (round < 8) ? EDGE_KEYS[round] : signed_key();
+        send_frame(make_frame(paused_ops[i], (paused_ops[i] == OP_WRITE) ? NODES : int'(random32() % 2048), key, random32()));
+        ring_step(1 + random_below(3));
+      end
+    end
+    wait (send_queue.size() == 0);
+    ring_step(2 * RING_STAGES);
+
+    // frames of every op offered while ring_ready is low, first with lookups running, then paused
+    note("frames offered while ring_ready is low");
+    stream_mode = STREAM_NEGATIVE;
+    offer_while_low = 1'b1;
+    pulse_ring_reset(6, 1'b0);
+    wait_ring_ready();
+    host_pause();
+    pulse_ring_reset(6, 1'b0);
+    wait_ring_ready();
+    offer_while_low = 1'b0;
+    host_resume();
+    wait_ready();
+    clk_step(200);
+    stream_mode = STREAM_OFF;
+    wait_idle();
+
+    offered = 0;
+    foreach (returned_offered[op, sign]) begin
+      offered += returned_offered[op][sign];
+    end
+    $display("frames back by op none, pause, write, resume, negative and positive keys: %0d %0d, %0d %0d, %0d %0d, %0d %0d",
+             returned_frames[0][1], returned_frames[0][0], returned_frames[1][1], returned_frames[1][0],
+             returned_frames[2][1], returned_frames[2][0], returned_frames[3][1], returned_frames[3][0]);
+    for (int op = 0; op < 4; op++) begin
+      for (int sign = 0; sign < 2; sign++) begin
+        if (returned_frames[op][sign] == 0) begin
+          fail($sformatf("no frame of op %0d with key bit 31 at %0d came back", op, sign));
+        end
+        if (returned_offered[op][sign] == 0) begin
+          fail($sformatf("no frame of op %0d with key bit 31 at %0d was offered while ring_ready was low", op, sign));
+        end
+      end
+    end
+
+    if (strict) begin
+      $display("idle slots back: negative keys %0d, positive keys %0d, of which %0d wrong", returned_idle[1], returned_idle[0], idle_wrong[0]);
+      $display("frames offered while ring_ready was low: %0d, of which %0d wrong", offered, idle_wrong[1]);
+      if (returned_idle[0] == 0 || returned_idle[1] == 0) begin
+        fail("no idle slot of one key sign was checked");
+      end
+      if (idle_wrong[0] + idle_wrong[1] > 0) begin
+        fail($sformatf("%0d idle slots and %0d frames offered while ring_ready was low came back with other bits, differing in %019h and %019h",
+                       idle_wrong[0], idle_wrong[1], idle_wrong_bits[0], idle_wrong_bits[1]));
+      end
+    end else begin
+      $display("idle slots checked against the last frame back: negative keys %0d, positive keys %0d, of which %0d wrong",
+               idle_checked[1], idle_checked[0], idle_wrong[0] + idle_wrong[1]);
+      $display("valid bit only: %0d idle slots before the first frame back after a ring reset, %0d of %0d frames offered while ring_ready was low",
+               idle_unchecked[0], idle_unchecked[1], offered);
+      if (idle_checked[0] == 0 || idle_checked[1] == 0) begin
+        fail("no idle slot was checked against a returned frame of one key sign");
+      end
+      if (idle_wrong[0] + idle_wrong[1] > 0) begin
+        fail($sformatf("%0d idle slots and %0d frames offered while ring_ready was low came back with bits other than the last frame back, differing in %019h and %019h",
+                       idle_wrong[0], idle_wrong[1], idle_wrong_bits[0], idle_wrong_bits[1]));
+      end
+    end
+  endtask
+
   // pause and write back to back, the write on the path of the repeated key
   task automatic pause_then_write(int leaf, int source, bit resume_first = 1'b0);
     if (resume_first) begin
-      send_frame(make_frame(OP_RESUME, 0, '0, '0));
-      send_frame(make_frame(OP_PAUSE, 0, '0, '0), 1'b1);
+      send_frame(control_frame(OP_RESUME));
+      send_frame(control_frame(OP_PAUSE), 1'b1);
     end else begin
-      send_frame(make_frame(OP_PAUSE, 0, '0, '0));
+      send_frame(control_frame(OP_PAUSE));
     end
     send_frame(write_frame(leaf, source), 1'b1);
   endtask
@@ -1262,10 +1690,10 @@
     stream_mode = STREAM_REPEAT;
     clk_step(200);
     wait_ring_ready();
-    pause_then_write(leaf, TREE_B);
+    pause_then_write(leaf, TREE_SECOND);
     list_tree_nodes();
     host_pause();
-    host_writes(TREE_B);
+    host_writes(TREE_SECOND);
     host_resume();
     clk_step(200);
     stream_mode = STREAM_OFF;
@@ -1385,7 +1813,7 @@
     list_tree_nodes();
     host_pause();
     fork
-      host_writes(TREE_B);
+      host_writes(TREE_SECOND);
       begin
         wait (writes_confirmed >= 600);
         pulse_core_reset(12);
@@ -1421,7 +1849,7 @@
     list_tree_nodes();
     host_pause();
     fork
-      host_writes(TREE_A);
+      host_writes(TREE_FIRST);
       begin
         wait (writes_confirmed >= 700);
         pulse_ring_reset(6, 1'b1);
@@ -1472,6 +1900,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("error_limit=%d", error_limit));
     trace_ring = $test$plusargs("trace_ring");
 
     void'($value$plusargs("owner_gap=%d", owner_gap));
@@ -1493,12 +1922,12 @@
       history[i].must_fail = 1'b0;
       history[i].sampled = 0.0;
     end
-    $readmemh("tests/cases/tree_a.hex", tree_a);
-    $readmemh("tests/cases/tree_b.hex", tree_b);
-    $readmemh("tests/cases/lookups_a.hex", lookup_cases);
+    $readmemh("tests/cases/tree_signed.hex", tree_first);
+    $readmemh("tests/cases/tree_signed_b.hex", tree_second);
+    $readmemh("tests/cases/lookups_signed.hex", lookup_cases);
     load_model();
     for (int n = 1; n < NODES; n++) begin
-      if ($isunknown(tree_a[n]) || $isunknown(tree_b[n]) || tree_a[n][63:32] == tree_b[n][63:32]) begin
+      if ($isunknown(tree_first[n]) || $isunknown(tree_second[n]) || tree_first[n][63:32] == tree_second[n][63:32]) begin
         abort("tree files in tests/cases are missing or damaged");
       end
     end
@@ -1521,6 +1950,9 @@
       "ring_reset": run_ring_reset();
       "misses": run_misses();
       "compare": run_compare();
+      "signed": run_signed();
+      "ring_keys": run_ring_keys(1'b0);
+      "idle_keys": run_ring_keys(1'b1);
       default: abort($sformatf("no run named %s", test_name));
     endcase
 
