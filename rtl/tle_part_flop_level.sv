module tle_part_flop_level #(
  parameter int LEVEL = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [64 * (1 << (LEVEL - 2))-1:0] nodes,
  input  logic                               in_valid,
  input  logic [31:0]                        in_key,
  input  logic [15:0]                        in_tag,
  input  logic [LEVEL:0]                     in_path,
  output logic                               out_valid,
  output logic [31:0]                        out_key,
  output logic [15:0]                        out_tag,
  output logic [LEVEL+1:0]                   out_path
);

  localparam int NODES = 1 << (LEVEL - 2);

  logic [63:0] node;
  logic        searching;
  logic        equal;
  logic        greater;
  logic        stage_clk;

  // node on the lookup's path
  if (LEVEL == 2) begin : g_single
    assign node = nodes;
  end else begin : g_select
    logic [63:0] candidates [NODES];

    for (genvar row = 0; row < NODES; row++) begin : g_row
      assign candidates[row] = nodes[64 * row +: 64];
    end

    assign node = candidates[in_path[LEVEL-3:0]];
  end

  tle_key_compare u_compare (
    .key      (in_key),
    .node_key (node[63:32]),
    .equal    (equal),
    .greater  (greater)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  tle_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // a hit widens the path with a zero on top and puts the node value in the key field
  assign searching = in_path[LEVEL];

  always_ff @(posedge stage_clk) begin
    out_tag <= in_tag;
    if (!searching) begin
      out_key <= in_key;
      out_path <= {1'b0, in_path};
    end else if (equal) begin
      out_key <= node[31:0];
      out_path <= {1'b0, in_path};
    end else begin
      out_key <= in_key;
      out_path <= {in_path, greater};
    end
  end

endmodule
