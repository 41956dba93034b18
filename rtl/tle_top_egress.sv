module tle_top_egress
  import tle_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                check_enable,
  input  logic                                scan_en,

  input  logic [SLOTS-1:0]                    res_valid,
  input  logic [SLOTS-1:0][RSP_SLOT_BITS-1:0] res_data,
  output logic [SLOTS-1:0]                    res_credit,

  output logic [SLOTS-1:0]                    result_valid,
  output logic [SLOTS-1:0]                    lane_room,

  output logic                                rsp_valid,
  input  logic                                rsp_ready,
  output logic [SLOTS-1:0]                    rsp_keep,
  output logic [SLOTS-1:0][RSP_SLOT_BITS-1:0] rsp_data
);

  localparam int ROW_BITS = 6;
  localparam int COUNT_BITS = ROW_BITS + 1;

  logic [SLOTS-1:0][RSP_SLOT_BITS-1:0] result_data;
  logic [SLOTS-1:0]                    taken;
  logic [SLOTS-1:0][RSP_SLOT_BITS-1:0] head_data;

  // rsp_ready arrives late, so every register and clock gate that it steers takes one of
  // two next values formed from registers alone, for a ready and a stalled port, and
  // rsp_ready chooses in the last gate. The values are kept wires, and the reset is
  // folded into them, because synthesis otherwise merged them back into a deeper cone.
  (* keep *) logic [SLOTS-1:0]         head_valid;
  (* keep *) logic [SLOTS-1:0]         taken_if_stall;
  (* keep *) logic [SLOTS-1:0]         credit_if_stall;
  (* keep *) logic                     valid_if_ready;
  (* keep *) logic                     valid_if_stall;
  (* keep *) logic [SLOTS-1:0]         keep_if_ready;
  (* keep *) logic [SLOTS-1:0]         keep_if_stall;

  // result input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= res_valid;
    end
  end

  for (genvar fifo = 0; fifo < SLOTS; fifo++) begin : g_input
    logic                     input_clk;
    logic [RSP_SLOT_BITS-1:0] data_q;

    tle_clock_gate u_gate (
      .clk     (clk),
      .en      (res_valid[fifo]),
      .test_en (scan_en),
      .gclk    (input_clk)
    );

    always_ff @(posedge input_clk) begin
      data_q <= res_data[fifo];
    end

    assign result_data[fifo] = data_q;
  end

  // one fifo per partition lane
  // reads are chosen from registers alone, so that rsp_ready reaches no macro pin. A read
  // result that is not taken at once moves to the held register. While both are full the
  // pending row is read again, which keeps the macro output valid.
  for (genvar fifo = 0; fifo < SLOTS; fifo++) begin : g_fifo
    logic [ROW_BITS-1:0]       write_pointer;
    logic [ROW_BITS-1:0]       read_pointer;
    logic [ROW_BITS-1:0]       pending_address;
    logic [COUNT_BITS-1:0]     unread;
    logic [COUNT_BITS-1:0]     unread_more;
    logic [COUNT_BITS-1:0]     unread_less;
    logic                      pending;
    logic                      held_valid;
    logic [RSP_SLOT_BITS-1:0]  held_data;
    logic                      refetch;
    logic                      fetch;
    logic                      load_held;
    logic                      held_clk;
    logic                      read;
    logic                      write_clk;
    logic                      read_clk;
    logic [63:0]               read_data;
    logic [63-RSP_SLOT_BITS:0] unused_bits;

    (* keep *) logic           pending_if_ready;
    (* keep *) logic           pending_if_stall;
    (* keep *) logic           held_valid_if_ready;
    (* keep *) logic           held_valid_if_stall;
    (* keep *) logic           load_held_if_ready;
    (* keep *) logic           load_held_if_stall;

    // the top bits of each row are written as zero and never read
    assign unused_bits = read_data[63:RSP_SLOT_BITS];

    assign unread_more = unread + {{ROW_BITS{1'b0}}, result_valid[fifo]};
    assign unread_less = unread_more - 1'b1;
    assign refetch = held_valid && pending;
    assign fetch = !refetch && unread != '0;
    assign head_valid[fifo] = held_valid || pending;
    assign head_data[fifo] = held_valid ? held_data : read_data[RSP_SLOT_BITS-1:0];

    // a ready port takes every head, a stalled one only into an empty output register
    assign taken_if_stall[fifo] = head_valid[fifo] && !rsp_valid;
    assign taken[fifo] = taken_if_stall[fifo] || (rsp_ready && head_valid[fifo]);

    // a head that is not taken stays, and a read result behind it moves to the held register
    assign pending_if_ready = rst_n && fetch;
    assign pending_if_stall = rst_n && (fetch || (refetch && rsp_valid));
    assign load_held_if_ready = refetch;
    assign load_held_if_stall = pending && (held_valid != rsp_valid);
    assign held_valid_if_ready = rst_n && refetch;
    assign held_valid_if_stall = rst_n && ((held_valid && rsp_valid) || load_held_if_stall);
    assign load_held = rsp_ready ? load_held_if_ready : load_held_if_stall;

    assign read = refetch || fetch;

    // each port of the macro is clocked only on its own accesses
    tle_clock_gate u_write_gate (
      .clk     (clk),
      .en      (result_valid[fifo]),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    tle_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    tle_regfile_64x64 u_fifo (
      .wclk  (write_clk),
      .wen   (result_valid[fifo]),
      .waddr (write_pointer),
      .wdata ({{(64-RSP_SLOT_BITS){1'b0}}, result_data[fifo]}),
      .rclk  (read_clk),
      .ren   (read),
      .raddr (refetch ? pending_address : read_pointer),
      .rdata (read_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        unread <= '0;
      end else begin
        write_pointer <= write_pointer + {{(ROW_BITS-1){1'b0}}, result_valid[fifo]};
        read_pointer <= read_pointer + {{(ROW_BITS-1){1'b0}}, fetch};
        unread <= fetch ? unread_less : unread_more;
      end
    end

    always_ff @(posedge clk) begin
      pending <= pending_if_stall && (pending_if_ready || !rsp_ready);
      held_valid <= held_valid_if_stall && (held_valid_if_ready || !rsp_ready);
    end

    always_ff @(posedge clk) begin
      if (fetch) begin
        pending_address <= read_pointer;
      end
    end

    tle_clock_gate u_held_gate (
      .clk     (clk),
      .en      (load_held),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_data <= read_data[RSP_SLOT_BITS-1:0];
    end

    assign lane_room[fifo] = unread <= COUNT_BITS'(EGRESS_DEPTH - 8);

    always_ff @(posedge clk) begin
      if (rst_n && check_enable && result_valid[fifo]) begin
        assert (unread < COUNT_BITS'(EGRESS_DEPTH) || fetch);
      end
    end
  end

  // egress credits go back one cycle after the take, from a register
  // a ready port takes every head, so its credits are the new keep bits
  assign credit_if_stall = rst_n ? taken_if_stall : '0;

  always_ff @(posedge clk) begin
    res_credit <= credit_if_stall | ({SLOTS{rsp_ready}} & keep_if_ready);
  end

  // output register
  // it loads when it is empty or its beat is taken
  assign valid_if_ready = rst_n && head_valid != '0;
  assign valid_if_stall = rst_n && (rsp_valid || head_valid != '0);
  assign keep_if_ready = rst_n ? head_valid : '0;
  assign keep_if_stall = rst_n ? (rsp_valid ? rsp_keep : head_valid) : '0;

  always_ff @(posedge clk) begin
    rsp_valid <= valid_if_stall && (valid_if_ready || !rsp_ready);
    rsp_keep <= rsp_ready ? keep_if_ready : keep_if_stall;
  end

  for (genvar fifo = 0; fifo < SLOTS; fifo++) begin : g_output
    logic                     output_clk;
    logic [RSP_SLOT_BITS-1:0] data_q;

    tle_clock_gate u_gate (
      .clk     (clk),
      .en      (taken[fifo]),
      .test_en (scan_en),
      .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
      data_q <= head_data[fifo];
    end

    assign rsp_data[fifo] = data_q;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    rsp_valid && !rsp_ready |=> rsp_valid && $stable(rsp_keep) && $stable(rsp_data));

endmodule
