// Flop node 7 (level 5, row 0) is held a second time as the mutant holds it,
// written whenever the write holding register names the node rather than on
// the write pulse alone. The copy must equal the real node whenever the
// holding register carries no write of the node that the pulse has yet to
// apply. Lookups never run while a taken write waits, because the host sends
// resume only after every write has returned done and sends again every frame
// lost in a ring reset.
module flop_node_write_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   part_id,
  input  logic [3:0]   key_valid,
  input  logic [3:0]   key_found,
  input  logic [3:0]   key_level,
  input  logic [191:0] key_data,
  input  logic [1:0]   res_credit,
  input  logic [79:0]  ring_in,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic         unapplied,
  output logic         applied_once,
  output logic         handshake_idle,
  output logic         node_equal
);

  logic [1:0]   key_credit;
  logic [1:0]   res_valid;
  logic [119:0] res_data;
  logic [79:0]  ring_out;
  logic [8:0]   scan_out;
  logic         write_pulse;
  logic [3:0]   hold_level;
  logic [7:0]   hold_row;
  logic [63:0]  hold_data;
  logic         holds_node;
  logic [63:0]  node;
  logic         mutant_enable;
  logic         mutant_clk;
  logic [63:0]  mutant_node;
  logic [75:0]  hold_seen;

  tle_part u_part (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .part_id    (part_id),
    .key_valid  (key_valid),
    .key_found  (key_found),
    .key_level  (key_level),
    .key_data   (key_data),
    .key_credit (key_credit),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign write_pulse = u_part.u_tree.write_pulse;
  assign hold_level = u_part.u_tree.write_level;
  assign hold_row = u_part.u_tree.write_row;
  assign hold_data = u_part.u_tree.write_data;
  assign holds_node = hold_level == 4'd5 && hold_row == 8'd0;
  assign node = u_part.u_tree.g_level[5].g_row[0].node;

  // mutant node, with the row compare dropped as well for the failing case
`ifdef ROW_IGNORED
  assign mutant_enable = hold_level == 4'd5;
`else
  assign mutant_enable = holds_node;
`endif

  tle_clock_gate u_mutant_gate (
    .clk     (clk),
    .en      (mutant_enable),
    .test_en (scan_en),
    .gclk    (mutant_clk)
  );

  always_ff @(posedge mutant_clk) begin
    mutant_node <= hold_data;
  end

  // A write of the node is unapplied from the clk edge that first sees it in
  // the holding register until a write pulse, and the node is undefined from
  // power-up until its first write.
  initial begin
    unapplied = 1'b1;
    applied_once = 1'b0;
  end

  always_ff @(posedge clk) begin
    hold_seen <= {hold_level, hold_row, hold_data};
    if (scan_en || (write_pulse && holds_node)) begin
      unapplied <= 1'b0;
      applied_once <= applied_once || !scan_en;
    end else if (holds_node && {hold_level, hold_row, hold_data} != hold_seen) begin
      unapplied <= 1'b1;
    end
  end

  assign node_equal = mutant_node == node;

  // no write open on either side of the handshake
  assign handshake_idle = !u_part.u_ring.write_request && !u_part.u_ring.u_request_sync.meta
                          && !u_part.u_ring.clk_write_request && !u_part.u_ring.request_seen && !u_part.u_ring.write_ack
                          && !u_part.u_ring.u_ack_sync.meta && !u_part.u_ring.ring_write_ack;

endmodule
