module tle_part_sram_level #(
  parameter int LEVEL = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check_enable,
  input  logic             scan_en,
  input  logic             read_enable,
  input  logic [LEVEL-3:0] read_row,
  input  logic             write_pulse,
  input  logic [3:0]       write_level,
  input  logic [6:0]       write_row,
  input  logic [63:0]      write_data,
  input  logic             in_valid,
  input  logic [31:0]      in_key,
  input  logic [15:0]      in_tag,
  input  logic [LEVEL:0]   in_path,
  output logic [LEVEL-2:0] next_row,
  output logic             out_valid,
  output logic [31:0]      out_key,
  output logic [15:0]      out_tag,
  output logic [LEVEL+1:0] out_path
);

  logic        write_enable;
  logic [6:0]  address;
  logic [63:0] node;
  logic        searching;
  logic        equal;
  logic        greater;
  logic        stage_clk;
  logic        access;
  logic        memory_clk;

  // writes come only while the engine is drained and take the port over from lookups
  assign write_enable = write_pulse && write_level == 4'(LEVEL);
  assign address = write_pulse ? write_row : 7'(read_row);
  assign access = write_enable || read_enable;

  // the macro is clocked only on its own accesses
  tle_clock_gate u_memory_gate (
    .clk     (clk),
    .en      (access),
    .test_en (scan_en),
    .gclk    (memory_clk)
  );

  tle_sram_128x64 u_sram (
    .clk   (memory_clk),
    .ce    (access),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (node)
  );

  // compare at the macro pins
  tle_key_compare u_compare (
    .key      (in_key),
    .node_key (node[63:32]),
    .equal    (equal),
    .greater  (greater)
  );

  assign next_row = {in_path[LEVEL-3:0], greater};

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

  // port checks
  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      write_meets_no_lookup: assert (!(write_pulse && read_enable));
    end
  end

endmodule
