module egress_credit_reset_check (
  input         clk,
  input         rst_n,
  input         ring_clk,
  input         ring_rst_n,
  input [1:0]   part_id,
  input [3:0]   key_valid,
  input [3:0]   key_found,
  input [3:0]   key_level,
  input [191:0] key_data,
  input [1:0]   res_credit,
  input [79:0]  ring_in,
  input         scan_en,
  input         test_mode,
  input [8:0]   scan_in
);

  wire judged;
  wire in_reset;
  wire credit_equal;
  wire differed;

  egress_credit_reset_probe u_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .part_id      (part_id),
    .key_valid    (key_valid),
    .key_found    (key_found),
    .key_level    (key_level),
    .key_data     (key_data),
    .res_credit   (res_credit),
    .ring_in      (ring_in),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .judged       (judged),
    .in_reset     (in_reset),
    .credit_equal (credit_equal),
    .differed     (differed)
  );

  always @* begin
`ifndef TEST_MODE_FREE
    assume (!test_mode);
`endif
    if (judged) assert (credit_equal);
    if (in_reset) cover (!credit_equal);
    if (judged) cover (differed);
  end

endmodule
