module tle_top_ingress
  import tle_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ready_rst_n,
  input  logic                                check_enable,
  input  logic                                scan_en,

  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [SLOTS-1:0]                    req_keep,
  input  logic [SLOTS-1:0][REQ_SLOT_BITS-1:0] req_data,

  input  logic                                paused,
  input  logic                                advance,

  output logic                                beat_valid,
  output logic [SLOTS-1:0]                    beat_keep,
  output logic [SLOTS-1:0][REQ_SLOT_BITS-1:0] beat_data,

  output logic                                idle
);

  localparam int ROW_BITS = 6;
  localparam int BEAT_BITS = SLOTS * REQ_SLOT_BITS;
  localparam int BANKS = BEAT_BITS / 64;
  localparam logic [REQ_SLOT_BITS-1:0] KEY_SIGN = REQ_SLOT_BITS'(1) << (KEY_BITS - 1);

  logic                   accept;
  logic                   port_clk;
  logic                   port_valid;
  logic [SLOTS-1:0]       port_keep;
  logic [BEAT_BITS-1:0]   port_data;
  logic [BEAT_BITS-1:0]   write_data;

  logic [ROW_BITS:0]      write_pointer;
  logic [ROW_BITS:0]      read_pointer;
  logic [ROW_BITS:0]      occupancy;
  logic [ROW_BITS+1:0]    committed;
  logic                   unread;
  logic                   release_row;

  logic [SLOTS-1:0]       row_keep [INGRESS_DEPTH];

  logic                   read_enable;
  logic [ROW_BITS-1:0]    read_address;
  logic [BEAT_BITS-1:0]   read_data;
  logic                   read_valid;
  logic [ROW_BITS-1:0]    read_row;
  logic [SLOTS-1:0]       read_keep;

  logic                   beat_clk;
  logic                   read_open;

  // port register
  assign accept = req_valid && req_ready;

  tle_clock_gate u_port_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_keep <= req_keep;
    port_data <= req_data;
  end

  // a beat without keys is accepted and dropped here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept && (req_keep != '0);
    end
  end

  // buffer write
  // the key's sign bit is stored inverted, so that the unsigned compares behind the
  // buffer order keys as signed values
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_order
    assign write_data[REQ_SLOT_BITS*slot +: REQ_SLOT_BITS] = port_data[REQ_SLOT_BITS*slot +: REQ_SLOT_BITS] ^ KEY_SIGN;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (port_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // each port of a bank is clocked only when it can be accessed. The read clock opens
  // on registers alone (a row waiting or a beat held), because the stall that steers
  // read_enable arrives too late for a clock gate's enable.
  assign read_open = unread || read_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write_clk;
    logic read_clk;

    tle_clock_gate u_write_gate (
      .clk     (clk),
      .en      (port_valid),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    tle_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_open),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    tle_regfile_64x64 u_buffer (
      .wclk  (write_clk),
      .wen   (port_valid),
      .waddr (write_pointer[ROW_BITS-1:0]),
      .wdata (write_data[64*bank +: 64]),
      .rclk  (read_clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_data[64*bank +: 64])
    );
  end

  // slot-valid bits per row
  for (genvar row = 0; row < INGRESS_DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [SLOTS-1:0] keep_q;

    tle_clock_gate u_gate (
      .clk     (clk),
      .en      (port_valid && write_pointer[ROW_BITS-1:0] == ROW_BITS'(row)),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      keep_q <= port_keep;
    end

    assign row_keep[row] = keep_q;
  end

  // buffer read
  assign unread = write_pointer != read_pointer;
  assign release_row = advance && read_valid;

  // a held row is read again on every stalled edge, so the beat never depends on the
  // macro keeping its output between reads
  assign read_enable = advance ? unread : read_valid;
  assign read_address = advance ? read_pointer[ROW_BITS-1:0] : read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else if (advance) begin
      read_pointer <= read_pointer + {{ROW_BITS{1'b0}}, unread};
      read_valid <= unread;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_row <= read_pointer[ROW_BITS-1:0];
      read_keep <= row_keep[read_pointer[ROW_BITS-1:0]];
    end
  end

  // beat register
  tle_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (release_row),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_keep <= read_keep;
    beat_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= read_valid;
    end
  end

  // occupancy and ready
  // a row stays occupied until its beat leaves the read stage, because a stall reads it again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {{ROW_BITS{1'b0}}, port_valid} - {{ROW_BITS{1'b0}}, release_row};
    end
  end

  // room is kept for the port register and for a beat accepted on the same edge
  assign committed = {1'b0, occupancy} + {{(ROW_BITS+1){1'b0}}, port_valid} + {{(ROW_BITS+1){1'b0}}, req_ready};

  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !paused && committed < (ROW_BITS+2)'(INGRESS_DEPTH);
    end
  end

  assign idle = !port_valid && occupancy == '0 && !beat_valid;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && check_enable && port_valid) begin
      assert (occupancy < (ROW_BITS+1)'(INGRESS_DEPTH));
    end
  end

  // every read reaches the banks through their read gates
  always_ff @(posedge clk) begin
    if (check_enable) begin
      read_gate_open: assert (!read_enable || read_open);
    end
  end

endmodule
