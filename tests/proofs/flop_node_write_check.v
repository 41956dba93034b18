module flop_node_write_check (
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

  wire unapplied;
  wire applied_once;
  wire handshake_idle;
  wire node_equal;

  flop_node_write_probe u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .part_id        (part_id),
    .key_valid      (key_valid),
    .key_found      (key_found),
    .key_level      (key_level),
    .key_data       (key_data),
    .res_credit     (res_credit),
    .ring_in        (ring_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .unapplied      (unapplied),
    .applied_once   (applied_once),
    .handshake_idle (handshake_idle),
    .node_equal     (node_equal)
  );

  always @* begin
    if (!unapplied) assert (node_equal);
  end

`ifdef COVER
  // From all zeros in functional mode. Both resets start low, and a reset pin
  // that falls stays low for four edges of its clock.
  reg       clk_past = 0;
  reg       ring_past = 0;
  reg [2:0] clk_edges = 0;
  reg [2:0] ring_edges = 0;
  reg [2:0] core_low = 0;
  reg [2:0] ring_low = 0;

  wire clk_rise = clk && !clk_past;
  wire ring_rise = ring_clk && !ring_past;

  always @($global_clock) begin
    clk_past <= clk;
    ring_past <= ring_clk;
    if (clk_rise && clk_edges != 7) clk_edges <= clk_edges + 1;
    if (ring_rise && ring_edges != 7) ring_edges <= ring_edges + 1;
    if (rst_n) core_low <= 0;
    else if (core_low == 0 || (clk_rise && core_low != 7)) core_low <= core_low + 1;
    if (ring_rst_n) ring_low <= 0;
    else if (ring_low == 0 || (ring_rise && ring_low != 7)) ring_low <= ring_low + 1;
  end

  always @* begin
    assume (!scan_en && !test_mode);
    if (clk_edges < 4 || ring_edges < 4) assume (!rst_n && !ring_rst_n);
    if (core_low != 0 && core_low < 5) assume (!rst_n);
    if (ring_low != 0 && ring_low < 5) assume (!ring_rst_n);
    cover (applied_once);
    cover (applied_once && unapplied && !node_equal);
    cover (applied_once && unapplied && !node_equal && handshake_idle);
  end
`endif

endmodule
