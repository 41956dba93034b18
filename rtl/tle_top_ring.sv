module tle_top_ring
  import tle_pkg::*;
(
  input  logic                             ring_clk,
  input  logic                             ring_rst_n,
  input  logic                             ready_rst_n,
  input  logic                             scan_en,

  input  logic [FRAME_BITS-1:0]            ring_in,
  output logic                             ring_ready,
  output logic [FRAME_BITS-1:0]            ring_out,

  output logic [FRAME_BITS-1:0]            entry_frame,
  input  logic [FRAME_BITS-1:0]            return_frame,

  output logic                             pause_request,
  output logic                             resume_request,
  input  logic                             drained_acknowledge,
  input  logic                             resume_acknowledge,

  output logic                             write_request,
  output logic [1:0]                       write_node,
  output logic [KEY_BITS+VALUE_BITS-1:0]   write_entry,
  input  logic                             write_acknowledge
);

  localparam int DELAY_BITS = 4;
  localparam int KEY_SIGN = FRAME_NODE_LO - 1;
  localparam logic [FRAME_BITS-1:0] ZERO_FRAME = FRAME_BITS'(1) << KEY_SIGN;

  logic                          drained_sync;
  logic                          resume_sync;
  logic                          resume_taken;
  logic                          resume_free;
  logic                          resume_pending;
  logic                          write_sync;
  logic [DELAY_BITS-1:0]         ready_delay;

  logic                          frame_valid;
  logic [1:0]                    frame_op;
  logic                          grant;
  logic                          frame_done;
  logic                          frame_allowed;

  logic [FRAME_BITS-1:0]         exit_frame;
  logic [1:0]                    exit_op;
  logic                          take;
  logic                          exit_done;
  logic                          holding_clk;

  tle_sync #(.WIDTH(3)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   ({drained_acknowledge, resume_acknowledge, write_acknowledge}),
    .q   ({drained_sync, resume_sync, write_sync})
  );

  // ready after reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ready_rst_n) begin
      ready_delay <= '0;
      ring_ready <= 1'b0;
    end else if (!ring_ready) begin
      ready_delay <= ready_delay + 1'b1;
      ring_ready <= ready_delay == DELAY_BITS'(RING_READY_DELAY - 1);
    end
  end

  // entry stage
  assign frame_valid = ring_ready && ring_in[FRAME_VALID];
  assign frame_op = ring_in[FRAME_OP_HI:FRAME_OP_LO];
  assign grant = pause_request && drained_sync;

  always_comb begin
    frame_done = 1'b0;
    frame_allowed = 1'b0;
    if (frame_valid) begin
      case (frame_op)
        OP_NONE: frame_done = 1'b0;
        OP_PAUSE: frame_done = grant;
        OP_WRITE: frame_allowed = grant;
        OP_RESUME: frame_done = 1'b1;
      endcase
    end
  end

  // key bit 31 of every frame travels inverted between the entry and exit registers,
  // so that the partitions' unsigned compares order keys as signed values
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      entry_frame <= ZERO_FRAME;
    end else begin
      entry_frame <= {frame_valid, frame_op, frame_done, frame_allowed, ring_in[FRAME_NODE_HI:KEY_SIGN+1],
                      !ring_in[KEY_SIGN], ring_in[KEY_SIGN-1:0]};
    end
  end

  // pause and resume requests
  // a pause is refused while a resume handshake is still open or waiting, and a resume drops the grant at once
  assign resume_taken = frame_valid && frame_op == OP_RESUME;
  assign resume_free = !resume_request && !resume_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pause_request <= 1'b0;
    end else if (frame_valid && frame_op == OP_PAUSE && !pause_request && resume_free && !resume_pending && !drained_sync) begin
      pause_request <= 1'b1;
    end else if (resume_taken) begin
      pause_request <= 1'b0;
    end
  end

  // A resume that meets an open or closing handshake waits and raises a request of its own once
  // that handshake has closed. The earlier handshake cannot stand for it, because a core reset
  // can set the engine paused again after that handshake's acknowledge has crossed.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      resume_request <= 1'b0;
      resume_pending <= 1'b0;
    end else begin
      if (resume_free && (resume_taken || resume_pending)) begin
        resume_request <= 1'b1;
      end else if (resume_sync) begin
        resume_request <= 1'b0;
      end
      if (resume_free) begin
        resume_pending <= 1'b0;
      end else if (resume_taken) begin
        resume_pending <= 1'b1;
      end
    end
  end

  // exit stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      exit_frame <= '0;
    end else begin
      exit_frame <= {return_frame[FRAME_BITS-1:KEY_SIGN+1], !return_frame[KEY_SIGN], return_frame[KEY_SIGN-1:0]};
    end
  end

  assign exit_op = exit_frame[FRAME_OP_HI:FRAME_OP_LO];
  // No write is taken at the edge where the ring reset asserts. Its frame could still leave with done
  // while the reset clears the request one ring cycle later, too soon for clk to be sure to see it.
  assign take = exit_frame[FRAME_VALID] && exit_op == OP_WRITE && exit_frame[FRAME_ALLOWED]
             && exit_frame[FRAME_NODE_HI:FRAME_NODE_LO] < 11'd3 && !write_request && !write_sync && ready_rst_n;
  assign exit_done = exit_frame[FRAME_DONE] || take;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= {exit_frame[FRAME_BITS-1:FRAME_DONE+1], exit_done, exit_frame[FRAME_DONE-1:0]};
    end
  end

  // root node writes
  // the holding register has no reset, so its data stays put while a ring reset drops the request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_request <= 1'b0;
    end else if (take) begin
      write_request <= 1'b1;
    end else if (write_sync) begin
      write_request <= 1'b0;
    end
  end

  tle_clock_gate u_holding_gate (
    .clk     (ring_clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (holding_clk)
  );

  // the root levels hold keys with bit 31 inverted, as the ingress buffer does
  always_ff @(posedge holding_clk) begin
    write_node <= exit_frame[FRAME_NODE_LO+1:FRAME_NODE_LO];
    write_entry <= {!exit_frame[KEY_SIGN], exit_frame[KEY_SIGN-1:0]};
  end

endmodule
