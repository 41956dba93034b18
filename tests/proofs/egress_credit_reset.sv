// Lane 1's egress credit is counted a second time as the mutant counts it,
// where a returned credit still counts while the core reset is asserted. The
// copy must equal the real counter in every cycle with the reset released.
// In a reset cycle the counter only feeds registers that the same reset clears
// at the next edge, or data registers whose valid bits it clears.
module egress_credit_reset_probe
  import tle_pkg::*;
(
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
  output logic         judged,
  output logic         in_reset,
  output logic         credit_equal,
  output logic         differed
);

  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

  logic [1:0]             key_credit;
  logic [1:0]             res_valid;
  logic [119:0]           res_data;
  logic [79:0]            ring_out;
  logic [8:0]             scan_out;
  logic                   core_rst_n;
  logic                   lane_start;
  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] mutant_credit;
  logic                   pin_seen = 1'b0;
  logic                   pin_settled = 1'b0;
  logic                   reset_seen = 1'b0;
  logic                   reset_acted = 1'b0;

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

  assign core_rst_n = u_part.u_dispatch.rst_n;
  assign lane_start = u_part.u_dispatch.lane_start[1];
  assign credit_return = u_part.u_dispatch.credit_return[1];
  assign credit = u_part.u_dispatch.egress_credit[1];

  // mutant counter
  always_ff @(posedge clk) begin
    if (!lane_start && credit_return) begin
      mutant_credit <= mutant_credit + 1'b1;
    end else if (!core_rst_n) begin
      mutant_credit <= CREDIT_BITS'(EGRESS_DEPTH);
    end else if (lane_start && !credit_return) begin
      mutant_credit <= mutant_credit - 1'b1;
    end
  end

  // The synchronizer's plain flops power up at random and can give a reset
  // cycle of their own, so counting starts once the pin has been low and the
  // internal reset has then been seen in two cycles in a row.
  always_ff @(posedge clk) begin
    pin_seen <= pin_seen || !rst_n;
    pin_settled <= pin_seen;
    reset_seen <= !core_rst_n;
    if (pin_settled && !core_rst_n && reset_seen) begin
      reset_acted <= 1'b1;
    end
  end

  initial begin
    differed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset_acted && !core_rst_n && mutant_credit != credit) begin
      differed <= 1'b1;
    end
  end

  assign judged = reset_acted && core_rst_n;
  assign in_reset = reset_acted && !core_rst_n;
  assign credit_equal = mutant_credit == credit;

endmodule
