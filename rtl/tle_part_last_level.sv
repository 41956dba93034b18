module tle_part_last_level (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  input  logic        write_pulse,
  input  logic [3:0]  write_level,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        in_valid,
  input  logic [31:0] in_key,
  input  logic [15:0] in_tag,
  input  logic [10:0] in_path,
  output logic        result_valid,
  output logic        result_hit,
  output logic [15:0] result_tag,
  output logic [31:0] result_value,
  output logic [10:0] result_path
);

  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] node;
  logic        searching;
  logic        equal;
  logic        greater;
  logic        result_clk;
  logic        access;
  logic        memory_clk;

  assign write_enable = write_pulse && write_level == 4'd10;
  assign address = write_pulse ? write_row : read_row;
  assign access = write_enable || read_enable;

  // the macro is clocked only on its own accesses
  tle_clock_gate u_memory_gate (
    .clk     (clk),
    .en      (access),
    .test_en (scan_en),
    .gclk    (memory_clk)
  );

  tle_sram_256x64 u_sram (
    .clk   (memory_clk),
    .ce    (access),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (node)
  );

  tle_key_compare u_compare (
    .key      (in_key),
    .node_key (node[63:32]),
    .equal    (equal),
    .greater  (greater)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= in_valid;
    end
  end

  tle_clock_gate u_result_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  // a miss returns the level-10 node with its direction in bit 0
  assign searching = in_path[10];

  always_ff @(posedge result_clk) begin
    result_tag <= in_tag;
    result_path <= in_path;
    result_hit <= !searching || equal;
    if (!searching) begin
      result_value <= in_key;
    end else if (equal) begin
      result_value <= node[31:0];
    end else begin
      result_value <= {31'b0, greater};
    end
  end

  // port checks
  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      write_meets_no_lookup: assert (!(write_pulse && read_enable));
    end
  end

endmodule
