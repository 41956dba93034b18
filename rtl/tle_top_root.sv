module tle_top_root
  import tle_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                write_request,
  input  logic [1:0]                          write_node,
  input  logic [KEY_BITS+VALUE_BITS-1:0]      write_entry,
  output logic                                write_acknowledge,

  input  logic                                advance,
  input  logic                                beat_valid,
  input  logic [SLOTS-1:0]                    beat_keep,
  input  logic [SLOTS-1:0][REQ_SLOT_BITS-1:0] beat_data,

  output logic                                stage_valid,
  output logic [SLOTS-1:0]                    slot_valid,
  output logic [SLOTS-1:0]                    slot_found,
  output logic [SLOTS-1:0]                    slot_level,
  output logic [SLOTS-1:0][REQ_SLOT_BITS-1:0] slot_data,
  output logic [SLOTS-1:0][1:0]               slot_part,
  output logic [SLOTS-1:0][2:0]               slot_rank,
  output logic [PARTS-1:0][2:0]               first_count,
  output logic [PARTS-1:0][2:0]               second_count,
  output logic                                split,

  output logic                                idle
);

  localparam int ROOT_NODES = 3;

  logic                                    write_request_sync;
  logic                                    node_write;
  logic [ROOT_NODES-1:0][KEY_BITS-1:0]     node_key;
  logic [ROOT_NODES-1:0][VALUE_BITS-1:0]   node_value;

  logic [SLOTS-1:0][KEY_BITS-1:0]          beat_key;
  logic [SLOTS-1:0]                        level0_hit;
  logic [SLOTS-1:0]                        level0_next_right;
  logic [SLOTS-1:0][KEY_BITS-1:0]          level0_next_field;
  logic [SLOTS-1:0]                        next_left_hit;
  logic [SLOTS-1:0]                        next_left_right;
  logic [SLOTS-1:0]                        next_right_hit;
  logic [SLOTS-1:0]                        next_right_right;

  logic                                    level0_clk;
  logic                                    level0_valid;
  logic [SLOTS-1:0]                        level0_slot_valid;
  logic [SLOTS-1:0]                        level0_found;
  logic [SLOTS-1:0]                        level0_right;
  logic [SLOTS-1:0][TAG_BITS-1:0]          level0_tag;
  logic [SLOTS-1:0][KEY_BITS-1:0]          level0_field;
  logic [SLOTS-1:0]                        left_hit;
  logic [SLOTS-1:0]                        left_right;
  logic [SLOTS-1:0]                        right_hit;
  logic [SLOTS-1:0]                        right_right;

  logic [SLOTS-1:0][VALUE_BITS-1:0]        select_value;
  logic [SLOTS-1:0]                        level1_hit;
  logic [SLOTS-1:0]                        level1_right;
  logic [SLOTS-1:0][1:0]                   next_part;
  logic [PARTS-1:0][SLOTS-1:0]             member;
  logic [SLOTS-1:0][2:0]                   next_rank;
  logic [PARTS-1:0][3:0]                   next_total;
  logic [PARTS-1:0][2:0]                   next_first;
  logic [PARTS-1:0][2:0]                   next_second;
  logic                                    next_split;

  logic                                    level1_clk;

  // node writes from the ring
  tle_sync #(.WIDTH(1)) u_write_sync (
    .clk (clk),
    .d   (write_request),
    .q   (write_request_sync)
  );

  assign node_write = write_request_sync && !write_acknowledge;

  // no reset, so that a core reset neither holds nor repeats a write
  always_ff @(posedge clk) begin
    write_acknowledge <= write_request_sync;
  end

  // root nodes have no reset, so a core reset keeps the loaded tree
  for (genvar node = 0; node < ROOT_NODES; node++) begin : g_node
    logic                  node_clk;
    logic [KEY_BITS-1:0]   key_q;
    logic [VALUE_BITS-1:0] value_q;

    tle_clock_gate u_gate (
      .clk     (clk),
      .en      (node_write && write_node == 2'(node)),
      .test_en (scan_en),
      .gclk    (node_clk)
    );

    always_ff @(posedge node_clk) begin
      key_q <= write_entry[KEY_BITS+VALUE_BITS-1:VALUE_BITS];
      value_q <= write_entry[VALUE_BITS-1:0];
    end

    assign node_key[node] = key_q;
    assign node_value[node] = value_q;
  end

  // level 0 compare
  // an equal key turns left at both root levels and carries the node value in its key field
  // the key is also compared with both level-1 nodes here, so that the level-1 stage only
  // selects a result and the rank logic behind it starts early in the cycle
  // the compares are tree instances, because synthesis builds the == and > operators
  // as a ripple chain that misses the 1.2 GHz clock
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_level0
    assign beat_key[slot] = beat_data[slot][KEY_BITS-1:0];

    tle_key_compare u_root_compare (
      .key      (beat_key[slot]),
      .node_key (node_key[0]),
      .equal    (level0_hit[slot]),
      .greater  (level0_next_right[slot])
    );

    tle_key_compare u_left_compare (
      .key      (beat_key[slot]),
      .node_key (node_key[1]),
      .equal    (next_left_hit[slot]),
      .greater  (next_left_right[slot])
    );

    tle_key_compare u_right_compare (
      .key      (beat_key[slot]),
      .node_key (node_key[2]),
      .equal    (next_right_hit[slot]),
      .greater  (next_right_right[slot])
    );

    assign level0_next_field[slot] = level0_hit[slot] ? node_value[0] : beat_key[slot];
  end

  tle_clock_gate u_level0_gate (
    .clk     (clk),
    .en      (advance && beat_valid),
    .test_en (scan_en),
    .gclk    (level0_clk)
  );

  always_ff @(posedge level0_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      level0_slot_valid[slot] <= beat_keep[slot];
      level0_found[slot] <= level0_hit[slot];
      level0_right[slot] <= level0_next_right[slot];
      level0_tag[slot] <= beat_data[slot][REQ_SLOT_BITS-1:KEY_BITS];
      level0_field[slot] <= level0_next_field[slot];
    end
    left_hit <= next_left_hit;
    left_right <= next_left_right;
    right_hit <= next_right_hit;
    right_right <= next_right_right;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level0_valid <= 1'b0;
    end else if (advance) begin
      level0_valid <= beat_valid;
    end
  end

  // level 1 select
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_level1
    assign select_value[slot] = level0_right[slot] ? node_value[2] : node_value[1];
    assign level1_hit[slot] = !level0_found[slot] && (level0_right[slot] ? right_hit[slot] : left_hit[slot]);
    assign level1_right[slot] = !level0_found[slot] && (level0_right[slot] ? right_right[slot] : left_right[slot]);
    assign next_part[slot] = {level0_right[slot], level1_right[slot]};
  end

  // rank of each slot among the earlier slots of its partition, and keys per partition
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        member[part][slot] = level0_slot_valid[slot] && next_part[slot] == 2'(part);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_rank[slot] = '0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        next_rank[slot] = next_rank[slot] + 3'(level0_slot_valid[earlier] && next_part[earlier] == next_part[slot]);
      end
    end
    for (int part = 0; part < PARTS; part++) begin
      next_total[part] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        next_total[part] = next_total[part] + 4'(member[part][slot]);
      end
    end
  end

  // keys per partition in the first and the second crossbar cycle
  always_comb begin
    next_split = 1'b0;
    for (int part = 0; part < PARTS; part++) begin
      if (next_total[part] > 4'd4) begin
        next_first[part] = 3'd4;
        next_second[part] = 3'(next_total[part] - 4'd4);
        next_split = 1'b1;
      end else begin
        next_first[part] = next_total[part][2:0];
        next_second[part] = 3'd0;
      end
    end
  end

  tle_clock_gate u_level1_gate (
    .clk     (clk),
    .en      (advance && level0_valid),
    .test_en (scan_en),
    .gclk    (level1_clk)
  );

  always_ff @(posedge level1_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] <= level0_slot_valid[slot];
      slot_found[slot] <= level0_found[slot] || level1_hit[slot];
      slot_level[slot] <= level1_hit[slot];
      slot_data[slot] <= {level0_tag[slot], level1_hit[slot] ? select_value[slot] : level0_field[slot]};
      slot_part[slot] <= next_part[slot];
      slot_rank[slot] <= next_rank[slot];
    end
    first_count <= next_first;
    second_count <= next_second;
    split <= next_split;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= level0_valid;
    end
  end

  assign idle = !level0_valid && !stage_valid;

endmodule
