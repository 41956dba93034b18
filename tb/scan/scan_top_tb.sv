`timescale 1ns / 1ps

module scan_top_tb;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;
  logic          req_ready;
  logic          rsp_valid;
  logic [7:0]    rsp_keep;
  logic [479:0]  rsp_data;
  logic [79:0]   ring_out;
  logic          ring_ready;

  // Both shift clocks run at 100 MHz, ring_clk 3 ns behind clk, so that a
  // chain that strays into the other domain shows up as a wrong length.
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  tle_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_keep   (8'b0),
    .req_data   (384'b0),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (1'b1),
    .rsp_keep   (rsp_keep),
    .rsp_data   (rsp_data),
    .ring_in    (80'b0),
    .ring_out   (ring_out),
    .ring_ready (ring_ready),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_checker u_checker (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
