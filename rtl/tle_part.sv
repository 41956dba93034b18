module tle_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   part_id,
  input  logic [3:0]   key_valid,
  input  logic [3:0]   key_found,
  input  logic [3:0]   key_level,
  input  logic [191:0] key_data,
  output logic [1:0]   key_credit,
  output logic [1:0]   res_valid,
  output logic [119:0] res_data,
  input  logic [1:0]   res_credit,
  input  logic [79:0]  ring_in,
  output logic [79:0]  ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic          core_rst_n;

  logic          core_check_enable;
  logic          ring_sync_rst_n;
  logic [1:0]    clk_part_id;
  logic [3:0]    slot_valid;
  logic [199:0]  slot_entries;
  logic [1:0]    credit_return;
  logic          head_valid;
  logic          second_valid;
  logic [49:0]   head_entry;
  logic [49:0]   second_entry;
  logic          read_head;
  logic          read_second;
  logic [1:0]    lane_start;
  logic [49:0]   lane_entry [2];
  logic          write_pulse;
  logic [3:0]    write_level;
  logic [7:0]    write_row;
  logic [63:0]   write_data;
  logic [1983:0] tree_nodes;
  logic [1:0]    result_valid;
  logic [1:0]    result_hit;
  logic [15:0]   result_tag [2];
  logic [31:0]   result_value [2];
  logic [10:0]   result_path [2];

  // chains are stitched in after synthesis
  assign scan_out = '0;

  tle_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .test_mode    (test_mode),
    .rst_n_out    (core_rst_n),
    .ready_rst_n  (),
    .check_enable (core_check_enable)
  );

  tle_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .rst_n_in     (ring_rst_n),
    .test_mode    (test_mode),
    .rst_n_out    (ring_sync_rst_n),
    .ready_rst_n  (),
    .check_enable ()
  );

  // input registers
  always_ff @(posedge clk) begin
    clk_part_id <= part_id;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_valid <= 4'b0000;
      credit_return <= 2'b00;
    end else begin
      slot_valid <= key_valid;
      credit_return <= res_credit;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [49:0] slot_entry;

    tle_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (key_valid[slot]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= {key_found[slot], key_level[slot], key_data[48 * slot +: 48]};
    end

    assign slot_entries[50 * slot +: 50] = slot_entry;
  end

  tle_part_queue u_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .check_enable  (core_check_enable),
    .scan_en       (scan_en),
    .write_valid   (slot_valid),
    .write_entries (slot_entries),
    .read_head     (read_head),
    .read_second   (read_second),
    .head_valid    (head_valid),
    .second_valid  (second_valid),
    .head_entry    (head_entry),
    .second_entry  (second_entry)
  );

  tle_part_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .check_enable  (core_check_enable),
    .credit_return (credit_return),
    .head_valid    (head_valid),
    .second_valid  (second_valid),
    .head_entry    (head_entry),
    .second_entry  (second_entry),
    .read_head     (read_head),
    .read_second   (read_second),
    .lane_start    (lane_start),
    .lane0_entry   (lane_entry[0]),
    .lane1_entry   (lane_entry[1]),
    .key_credit    (key_credit)
  );

  tle_part_ring u_ring (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .scan_en     (scan_en),
    .part_id     (part_id),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .write_pulse (write_pulse),
    .write_level (write_level),
    .write_row   (write_row),
    .write_data  (write_data)
  );

  tle_part_flop_tree u_tree (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_pulse (write_pulse),
    .write_level (write_level),
    .write_row   (write_row),
    .write_data  (write_data),
    .nodes       (tree_nodes)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        output_clk;
    logic [59:0] output_slot;

    tle_part_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .check_enable (core_check_enable),
      .scan_en      (scan_en),
      .part_id      (clk_part_id),
      .start        (lane_start[lane]),
      .start_entry  (lane_entry[lane]),
      .tree_nodes   (tree_nodes),
      .write_pulse  (write_pulse),
      .write_level  (write_level),
      .write_row    (write_row),
      .write_data   (write_data),
      .result_valid (result_valid[lane]),
      .result_hit   (result_hit[lane]),
      .result_tag   (result_tag[lane]),
      .result_value (result_value[lane]),
      .result_path  (result_path[lane])
    );

    // output register
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        res_valid[lane] <= 1'b0;
      end else begin
        res_valid[lane] <= result_valid[lane];
      end
    end

    tle_clock_gate u_output_gate (
      .clk     (clk),
      .en      (result_valid[lane]),
      .test_en (scan_en),
      .gclk    (output_clk)
    );

    // node index from the path
    always_ff @(posedge output_clk) begin
      output_slot <= {result_tag[lane], result_hit[lane], result_value[lane], result_path[lane] - 11'd1};
    end

    assign res_data[60 * lane +: 60] = output_slot;
  end

endmodule
