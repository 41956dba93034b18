`timescale 1ns / 1ps

module scan_part_tb;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;
  logic [1:0]    key_credit;
  logic [1:0]    res_valid;
  logic [119:0]  res_data;
  logic [79:0]   ring_out;

  // Both shift clocks run at 100 MHz, ring_clk 3 ns behind clk, so that a
  // chain that strays into the other domain shows up as a wrong length.
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  tle_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .part_id    (2'b0),
    .key_valid  (4'b0),
    .key_found  (4'b0),
    .key_level  (4'b0),
    .key_data   (192'b0),
    .key_credit (key_credit),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (2'b0),
    .ring_in    (80'b0),
    .ring_out   (ring_out),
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
