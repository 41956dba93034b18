diff -ruN a/rtl/tle_top_ingress.sv b/rtl/tle_top_ingress.sv
--- a/rtl/tle_top_ingress.sv
+++ b/rtl/tle_top_ingress.sv
@@ -24,12 +24,14 @@
   localparam int ROW_BITS = 6;
   localparam int BEAT_BITS = SLOTS * REQ_SLOT_BITS;
   localparam int BANKS = BEAT_BITS / 64;
+  localparam logic [REQ_SLOT_BITS-1:0] KEY_SIGN = REQ_SLOT_BITS'(1) << (KEY_BITS - 1);
 
   logic                   accept;
   logic                   port_clk;
   logic                   port_valid;
   logic [SLOTS-1:0]       port_keep;
   logic [BEAT_BITS-1:0]   port_data;
+  logic [BEAT_BITS-1:0]   write_data;
 
   logic [ROW_BITS:0]      write_pointer;
   logic [ROW_BITS:0]      read_pointer;
@@ -74,6 +76,12 @@
   end
 
   // buffer write
+  // the key's sign bit is stored inverted, so that the unsigned compares behind the
+  // buffer order keys as signed values
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_order
+    assign write_data[REQ_SLOT_BITS*slot +: REQ_SLOT_BITS] = port_data[REQ_SLOT_BITS*slot +: REQ_SLOT_BITS] ^ KEY_SIGN;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_pointer <= '0;
@@ -87,7 +95,7 @@
       .clk   (clk),
       .wen   (port_valid),
       .waddr (write_pointer[ROW_BITS-1:0]),
-      .wdata (port_data[64*bank +: 64]),
+      .wdata (write_data[64*bank +: 64]),
       .ren   (read_enable),
       .raddr (read_address),
       .rdata (read_data[64*bank +: 64])
diff -ruN a/rtl/tle_top_ring.sv b/rtl/tle_top_ring.sv
--- a/rtl/tle_top_ring.sv
+++ b/rtl/tle_top_ring.sv
@@ -24,6 +24,7 @@
 );
 
   localparam int DELAY_BITS = 4;
+  localparam int KEY_SIGN = FRAME_NODE_LO - 1;
 
   logic                          drained_sync;
   logic                          resume_sync;
@@ -77,11 +78,15 @@
     end
   end
 
+  // Key bit 31 of every frame travels inverted between the entry and the exit
+  // register, so that the partitions' unsigned compares order keys as signed
+  // values.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       entry_frame <= '0;
     end else begin
-      entry_frame <= {frame_valid, frame_op, frame_done, frame_allowed, ring_in[FRAME_NODE_HI:0]};
+      entry_frame <= {frame_valid, frame_op, frame_done, frame_allowed, ring_in[FRAME_NODE_HI:KEY_SIGN+1],
+                      !ring_in[KEY_SIGN], ring_in[KEY_SIGN-1:0]};
     end
   end
 
@@ -110,7 +115,7 @@
     if (!ring_rst_n) begin
       exit_frame <= '0;
     end else begin
-      exit_frame <= return_frame;
+      exit_frame <= {return_frame[FRAME_BITS-1:KEY_SIGN+1], !return_frame[KEY_SIGN], return_frame[KEY_SIGN-1:0]};
     end
   end
 
@@ -146,9 +151,10 @@
     .gclk    (holding_clk)
   );
 
+  // the root levels hold keys with bit 31 inverted, as the ingress buffer does
   always_ff @(posedge holding_clk) begin
     write_node <= exit_frame[FRAME_NODE_LO+1:FRAME_NODE_LO];
-    write_entry <= exit_frame[KEY_BITS+VALUE_BITS-1:0];
+    write_entry <= {!exit_frame[KEY_SIGN], exit_frame[KEY_SIGN-1:0]};
   end
 
 endmodule
