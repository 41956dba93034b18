module tle_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic ready_rst_n,
  output logic check_enable
);

  logic [1:0] release_q;
  logic [1:0] align_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // two plain flops so that assertion reaches the synchronous resets on a clock edge too
  always_ff @(posedge clk) begin
    align_q <= {align_q[0], release_q[1]};
  end

  // test mode holds the synchronous resets released, so scan patterns alone set every register
  assign rst_n_out = align_q[1] | test_mode;

  // One edge ahead of rst_n_out, so that a port's ready register is already low
  // at the edge where the registers behind the port clear.
  assign ready_rst_n = align_q[0] | test_mode;

  // Simulation assertions use this and synthesis removes it. The plain flops start at random values,
  // so the pin and the cleared flops hold the checks off until the reset has reached the registers.
  assign check_enable = rst_n_in && release_q[1] && align_q[1];

endmodule
