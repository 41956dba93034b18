`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real RING_HALF_NS = 5.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 5;
  localparam int RING_CLEAR_CYCLES = 4;
  localparam int AFTER_RING_CYCLES = 40;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;

  logic          req_ready;
  logic          rsp_valid;
  logic [7:0]    rsp_keep;
  logic [479:0]  rsp_data;
  logic [79:0]   ring_in = '0;
  logic [79:0]   ring_out;
  logic          ring_ready;
  logic [8:0]    scan_out;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  tle_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_keep   (8'b0),
    .req_data   (384'b0),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (1'b1),
    .rsp_keep   (rsp_keep),
    .rsp_data   (rsp_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .ring_ready (ring_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'b0),
    .scan_out   (scan_out)
  );

  // known slots on ring_in from the start, a quarter of them with valid high
  logic [31:0] noise = 32'h2545_f491;

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  always @(negedge ring_clk) begin
    logic [31:0] draw;
    draw = next_noise();
    ring_in = {draw[1:0] == 2'b00, draw[3:2], 2'b00, draw[14:4], next_noise(), next_noise()};
  end

  // Control outputs are sampled between the edges that update them. Once the
  // chains are stitched, scan_out follows the last flop of each chain, which
  // has no reset, so +stitched leaves it out. Every bit of ring_out is checked
  // from the edge after the ring reset clears the slot registers.
  bit checking;
  bit ring_checking;
  bit stitched = $test$plusargs("stitched");
  string first_unknown [string];
  int unknown_samples;
  int failures;
  int core_samples;
  int ring_samples;

  task automatic sample(string name, logic [79:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $sformatf("%0b at %0t ps", value, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      sample("req_ready", req_ready);
      sample("rsp_valid", rsp_valid);
      sample("rsp_keep", rsp_keep);
      if (!stitched) begin
        sample("scan_out[7:0]", scan_out[7:0]);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      sample("ring_ready", ring_ready);
      if (!stitched) begin
        sample("scan_out[8]", scan_out[8]);
      end
    end
    if (ring_checking) begin
      sample("ring_out valid", ring_out[79]);
      sample("ring_out op", ring_out[78:77]);
      sample("ring_out done", ring_out[76]);
      sample("ring_out allowed", ring_out[75]);
      sample("ring_out node", ring_out[74:64]);
      sample("ring_out key", ring_out[63:32]);
      sample("ring_out value", ring_out[31:0]);
    end
  end

  function automatic int unknown_bits(logic [479:0] value, int width);
    int count = 0;
    for (int index = 0; index < width; index++) begin
      count += $isunknown(value[index]);
    end
    return count;
  endfunction

  initial begin
    // +skip_ring_reset never asserts the ring reset, which the check must catch
    if ($test$plusargs("skip_ring_reset")) begin
      ring_rst_n = 1'b1;
    end

    // both resets from an unknown start, checked once they have taken hold
    repeat (RING_CLEAR_CYCLES) @(posedge ring_clk);
    ring_checking = 1'b1;
    repeat (SETTLE_RING_CYCLES - RING_CLEAR_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - SETTLE_RING_CYCLES) @(posedge ring_clk);
    if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || ring_ready !== 1'b0) begin
      $error("in reset: req_ready %b, rsp_valid %b, ring_ready %b, all expected low", req_ready, rsp_valid,
             ring_ready);
      failures++;
    end

    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (AFTER_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    checking = 1'b0;
    ring_checking = 1'b0;

    $display("samples: %0d on clk, %0d on ring_clk", core_samples, ring_samples);
    $display("data outputs after reset, unknown bits: rsp_data %0d of 480, ring_out %0d of 80",
             unknown_bits(rsp_data, 480), unknown_bits(ring_out, 80));
    $display("ring_out %020h, scan_out %b", ring_out, scan_out);
    foreach (first_unknown[name]) begin
      $display("unknown %s: first %s", name, first_unknown[name]);
    end
    if (first_unknown.size()) begin
      $error("%0d outputs unknown in %0d samples", first_unknown.size(), unknown_samples);
      failures++;
    end
    if (failures) begin
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
