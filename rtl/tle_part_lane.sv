module tle_part_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          check_enable,
  input  logic          scan_en,
  input  logic [1:0]    part_id,
  input  logic          start,
  input  logic [49:0]   start_entry,
  input  logic [1983:0] tree_nodes,
  input  logic          write_pulse,
  input  logic [3:0]    write_level,
  input  logic [7:0]    write_row,
  input  logic [63:0]   write_data,
  output logic          result_valid,
  output logic          result_hit,
  output logic [15:0]   result_tag,
  output logic [31:0]   result_value,
  output logic [10:0]   result_path
);

  logic        dispatch_valid;
  logic [31:0] dispatch_key;
  logic [15:0] dispatch_tag;
  logic [2:0]  dispatch_path;
  logic        dispatch_clk;

  logic        level2_valid;
  logic [31:0] level2_key;
  logic [15:0] level2_tag;
  logic [3:0]  level2_path;

  logic        level3_valid;
  logic [31:0] level3_key;
  logic [15:0] level3_tag;
  logic [4:0]  level3_path;

  logic        level4_valid;
  logic [31:0] level4_key;
  logic [15:0] level4_tag;
  logic [5:0]  level4_path;

  logic        level5_valid;
  logic [31:0] level5_key;
  logic [15:0] level5_tag;
  logic [6:0]  level5_path;

  logic        level6_valid;
  logic [31:0] level6_key;
  logic [15:0] level6_tag;
  logic [7:0]  level6_path;

  logic        fetch_valid;
  logic [31:0] fetch_key;
  logic [15:0] fetch_tag;
  logic [7:0]  fetch_path;
  logic        fetch_clk;

  logic [5:0]  level7_next_row;
  logic        level7_valid;
  logic [31:0] level7_key;
  logic [15:0] level7_tag;
  logic [8:0]  level7_path;

  logic [6:0]  level8_next_row;
  logic        level8_valid;
  logic [31:0] level8_key;
  logic [15:0] level8_tag;
  logic [9:0]  level8_path;

  logic [7:0]  level9_next_row;
  logic        level9_valid;
  logic [31:0] level9_key;
  logic [15:0] level9_tag;
  logic [10:0] level9_path;

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= start;
    end
  end

  tle_clock_gate u_dispatch_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (dispatch_clk)
  );

  // the path holds the node index plus one, and its top bit stays set until the lookup hits
  always_ff @(posedge dispatch_clk) begin
    dispatch_key <= start_entry[31:0];
    dispatch_tag <= start_entry[47:32];
    if (!start_entry[49]) begin
      dispatch_path <= {1'b1, part_id};
    end else if (start_entry[48]) begin
      dispatch_path <= {2'b01, part_id[1]};
    end else begin
      dispatch_path <= 3'b001;
    end
  end

  // levels 2 to 6 in flops
  tle_part_flop_level #(
    .LEVEL (2)
  ) u_level2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .nodes     (tree_nodes[63:0]),
    .in_valid  (dispatch_valid),
    .in_key    (dispatch_key),
    .in_tag    (dispatch_tag),
    .in_path   (dispatch_path),
    .out_valid (level2_valid),
    .out_key   (level2_key),
    .out_tag   (level2_tag),
    .out_path  (level2_path)
  );

  tle_part_flop_level #(
    .LEVEL (3)
  ) u_level3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .nodes     (tree_nodes[191:64]),
    .in_valid  (level2_valid),
    .in_key    (level2_key),
    .in_tag    (level2_tag),
    .in_path   (level2_path),
    .out_valid (level3_valid),
    .out_key   (level3_key),
    .out_tag   (level3_tag),
    .out_path  (level3_path)
  );

  tle_part_flop_level #(
    .LEVEL (4)
  ) u_level4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .nodes     (tree_nodes[447:192]),
    .in_valid  (level3_valid),
    .in_key    (level3_key),
    .in_tag    (level3_tag),
    .in_path   (level3_path),
    .out_valid (level4_valid),
    .out_key   (level4_key),
    .out_tag   (level4_tag),
    .out_path  (level4_path)
  );

  tle_part_flop_level #(
    .LEVEL (5)
  ) u_level5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .nodes     (tree_nodes[959:448]),
    .in_valid  (level4_valid),
    .in_key    (level4_key),
    .in_tag    (level4_tag),
    .in_path   (level4_path),
    .out_valid (level5_valid),
    .out_key   (level5_key),
    .out_tag   (level5_tag),
    .out_path  (level5_path)
  );

  tle_part_flop_level #(
    .LEVEL (6)
  ) u_level6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .nodes     (tree_nodes[1983:960]),
    .in_valid  (level5_valid),
    .in_key    (level5_key),
    .in_tag    (level5_tag),
    .in_path   (level5_path),
    .out_valid (level6_valid),
    .out_key   (level6_key),
    .out_tag   (level6_tag),
    .out_path  (level6_path)
  );

  // wait while the level-7 macro reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= level6_valid;
    end
  end

  tle_clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (level6_valid),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_key <= level6_key;
    fetch_tag <= level6_tag;
    fetch_path <= level6_path;
  end

  // levels 7 to 10 in this lane's macros
  tle_part_sram_level #(
    .LEVEL (7)
  ) u_level7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .read_enable  (level6_valid && level6_path[7]),
    .read_row     (level6_path[4:0]),
    .write_pulse  (write_pulse),
    .write_level  (write_level),
    .write_row    (write_row[6:0]),
    .write_data   (write_data),
    .in_valid     (fetch_valid),
    .in_key       (fetch_key),
    .in_tag       (fetch_tag),
    .in_path      (fetch_path),
    .next_row     (level7_next_row),
    .out_valid    (level7_valid),
    .out_key      (level7_key),
    .out_tag      (level7_tag),
    .out_path     (level7_path)
  );

  tle_part_sram_level #(
    .LEVEL (8)
  ) u_level8 (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .read_enable  (fetch_valid && fetch_path[7]),
    .read_row     (level7_next_row),
    .write_pulse  (write_pulse),
    .write_level  (write_level),
    .write_row    (write_row[6:0]),
    .write_data   (write_data),
    .in_valid     (level7_valid),
    .in_key       (level7_key),
    .in_tag       (level7_tag),
    .in_path      (level7_path),
    .next_row     (level8_next_row),
    .out_valid    (level8_valid),
    .out_key      (level8_key),
    .out_tag      (level8_tag),
    .out_path     (level8_path)
  );

  tle_part_sram_level #(
    .LEVEL (9)
  ) u_level9 (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .read_enable  (level7_valid && level7_path[8]),
    .read_row     (level8_next_row),
    .write_pulse  (write_pulse),
    .write_level  (write_level),
    .write_row    (write_row[6:0]),
    .write_data   (write_data),
    .in_valid     (level8_valid),
    .in_key       (level8_key),
    .in_tag       (level8_tag),
    .in_path      (level8_path),
    .next_row     (level9_next_row),
    .out_valid    (level9_valid),
    .out_key      (level9_key),
    .out_tag      (level9_tag),
    .out_path     (level9_path)
  );

  tle_part_last_level u_level10 (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (check_enable),
    .scan_en      (scan_en),
    .read_enable  (level8_valid && level8_path[9]),
    .read_row     (level9_next_row),
    .write_pulse  (write_pulse),
    .write_level  (write_level),
    .write_row    (write_row),
    .write_data   (write_data),
    .in_valid     (level9_valid),
    .in_key       (level9_key),
    .in_tag       (level9_tag),
    .in_path      (level9_path),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_tag   (result_tag),
    .result_value (result_value),
    .result_path  (result_path)
  );

endmodule
