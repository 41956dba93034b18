module tle_part_ring
  import tle_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  part_id,
  input  logic [79:0] ring_in,
  output logic [79:0] ring_out,
  output logic        write_pulse,
  output logic [3:0]  write_level,
  output logic [7:0]  write_row,
  output logic [63:0] write_data
);

  // an all-zero slot as the ring carries it, with key bit 31 inverted
  localparam logic [74:0] ZERO_BODY = 75'(1) << (FRAME_NODE_LO - 1);

  logic [1:0]  ring_part_id;
  logic [4:0]  frame_control;
  logic [74:0] frame_body;
  logic [4:0]  out_control;
  logic [74:0] out_body;
  logic [10:0] node_plus_one;
  logic [3:0]  frame_level;
  logic [1:0]  frame_owner;
  logic [7:0]  frame_row;
  logic        take;
  logic        hold_clk;
  logic        write_request;
  logic        ring_write_ack;
  logic        clk_write_request;
  logic        request_seen;
  logic        write_ack;

  // strap copy for this domain
  always_ff @(posedge ring_clk) begin
    ring_part_id <= part_id;
  end

  // input register
  // every slot's body moves on, valid or not, so that idle slots return as sent
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_control <= '0;
      frame_body <= ZERO_BODY;
    end else begin
      frame_control <= ring_in[FRAME_VALID:FRAME_ALLOWED];
      frame_body <= ring_in[FRAME_NODE_HI:0];
    end
  end

  // level, owner and row of the node
  assign node_plus_one = frame_body[FRAME_NODE_HI:FRAME_NODE_LO] + 11'd1;

  always_comb begin
    frame_level = 4'd0;
    frame_owner = 2'd0;
    frame_row = 8'd0;
    for (int level = 2; level <= 10; level++) begin
      if ((node_plus_one >> level) == 11'd1) begin
        frame_level = 4'(level);
        frame_owner = 2'(node_plus_one >> (level - 2));
        frame_row = 8'(node_plus_one & ((11'd1 << (level - 2)) - 11'd1));
      end
    end
  end

  // allowed write for this partition
  assign take = frame_control[4] && frame_control[3:2] == OP_WRITE && frame_control[0] && frame_level != 4'd0 && frame_owner == ring_part_id && !write_request && !ring_write_ack;

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_control <= '0;
      out_body <= ZERO_BODY;
    end else begin
      out_control <= {frame_control[4:2], frame_control[1] || take, frame_control[0]};
      out_body <= frame_body;
    end
  end

  assign ring_out = {out_control, out_body};

  // the holding register has no reset and stays stable through a ring reset
  tle_clock_gate u_hold_gate (
    .clk     (ring_clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_level <= frame_level;
    write_row <= frame_row;
    write_data <= frame_body[63:0];
  end

  // four-phase request into clk
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_request <= 1'b0;
    end else if (take) begin
      write_request <= 1'b1;
    end else if (ring_write_ack) begin
      write_request <= 1'b0;
    end
  end

  tle_sync u_request_sync (
    .clk (clk),
    .d   (write_request),
    .q   (clk_write_request)
  );

  // This side has no reset, so a core reset neither holds nor repeats a write. A write taken during a
  // core reset is applied at once, before a ring reset can lower its request, and the registers
  // follow the request back to low within five cycles of a ring reset.
  always_ff @(posedge clk) begin
    request_seen <= clk_write_request;
    write_pulse <= clk_write_request && !request_seen;
    write_ack <= request_seen;
  end

  tle_sync u_ack_sync (
    .clk (ring_clk),
    .d   (write_ack),
    .q   (ring_write_ack)
  );

endmodule
