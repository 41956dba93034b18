module tle_top_pause (
  input  logic clk,
  input  logic rst_n,

  input  logic pause_request,
  input  logic resume_request,
  output logic drained_acknowledge,
  output logic resume_acknowledge,

  input  logic req_ready,
  input  logic ingress_idle,
  input  logic root_idle,
  input  logic crossbar_idle,
  output logic paused
);

  logic pause_request_sync;
  logic resume_request_sync;
  logic drained;

  tle_sync #(.WIDTH(2)) u_request_sync (
    .clk (clk),
    .d   ({pause_request, resume_request}),
    .q   ({pause_request_sync, resume_request_sync})
  );

  // the ready register must already be low, or a beat could still enter the port register
  assign drained = !req_ready && ingress_idle && root_idle && crossbar_idle;

  // a core reset leaves the engine paused until a resume frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paused <= 1'b1;
      drained_acknowledge <= 1'b0;
      resume_acknowledge <= 1'b0;
    end else begin
      if (resume_request_sync && !pause_request_sync) begin
        paused <= 1'b0;
      end else if (pause_request_sync) begin
        paused <= 1'b1;
      end
      drained_acknowledge <= pause_request_sync && paused && drained;
      resume_acknowledge <= resume_request_sync && !paused;
    end
  end

endmodule
