module tle_part_flop_tree (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          write_pulse,
  input  logic [3:0]    write_level,
  input  logic [7:0]    write_row,
  input  logic [63:0]   write_data,
  output logic [1983:0] nodes
);

  // node of level L and row r sits at 2^(L-2) - 1 + r
  for (genvar level = 2; level <= 6; level++) begin : g_level
    for (genvar row = 0; row < (1 << (level - 2)); row++) begin : g_row
      localparam int INDEX = (1 << (level - 2)) - 1 + row;

      logic        node_write;
      logic        node_clk;
      logic [63:0] node;

      assign node_write = write_pulse && write_level == 4'(level) && write_row == 8'(row);

      tle_clock_gate u_node_gate (
        .clk     (clk),
        .en      (node_write),
        .test_en (scan_en),
        .gclk    (node_clk)
      );

      always_ff @(posedge node_clk) begin
        node <= write_data;
      end

      assign nodes[64 * INDEX +: 64] = node;
    end
  end

endmodule
