module tle_top_crossbar
  import tle_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                check_enable,
  input  logic                                                scan_en,

  input  logic                                                stage_valid,
  input  logic [SLOTS-1:0]                                    slot_valid,
  input  logic [SLOTS-1:0]                                    slot_found,
  input  logic [SLOTS-1:0]                                    slot_level,
  input  logic [SLOTS-1:0][REQ_SLOT_BITS-1:0]                 slot_data,
  input  logic [SLOTS-1:0][1:0]                               slot_part,
  input  logic [SLOTS-1:0][2:0]                               slot_rank,
  input  logic [PARTS-1:0][2:0]                               first_count,
  input  logic [PARTS-1:0][2:0]                               second_count,
  input  logic                                                split,
  output logic                                                advance,

  output logic [PARTS-1:0][PART_SLOTS-1:0]                    key_valid,
  output logic [PARTS-1:0][PART_SLOTS-1:0]                    key_found,
  output logic [PARTS-1:0][PART_SLOTS-1:0]                    key_level,
  output logic [PARTS-1:0][PART_SLOTS-1:0][REQ_SLOT_BITS-1:0] key_data,
  input  logic [PARTS-1:0][1:0]                               key_credit,

  input  logic [PARTS-1:0][LANES-1:0]                         result_valid,
  input  logic [PARTS-1:0][LANES-1:0]                         lane_room,

  output logic                                                idle
);

  localparam int CREDIT_BITS = 6;
  localparam int OUTSTANDING_BITS = 7;

  logic                                                phase;
  logic [PARTS-1:0][2:0]                               need;
  logic [PARTS-1:0]                                    covered;
  logic                                                go;
  logic                                                finish;
  logic [PARTS-1:0][2:0]                               spend;

  logic [PARTS-1:0][CREDIT_BITS-1:0]                   credit;
  logic [PARTS-1:0][CREDIT_BITS-1:0]                   next_credit;
  logic [PARTS-1:0][1:0]                               credit_return;
  logic [PARTS-1:0][OUTSTANDING_BITS-1:0]              outstanding;
  logic [PARTS-1:0][1:0]                               result_count;

  logic [PARTS-1:0]                                    alone;

  logic [PARTS-1:0][PART_SLOTS-1:0]                    next_valid;
  logic [PARTS-1:0][PART_SLOTS-1:0]                    next_found;
  logic [PARTS-1:0][PART_SLOTS-1:0]                    next_level;
  logic [PARTS-1:0][PART_SLOTS-1:0][REQ_SLOT_BITS-1:0] next_data;

  // credit check
  // a cycle delivers to every partition it serves or to none, and the check uses registers only
  // because the resulting stall reaches back to the ingress buffer read
  for (genvar part = 0; part < PARTS; part++) begin : g_check
    assign need[part] = phase ? second_count[part] : first_count[part];
    assign covered[part] = phase ? credit[part] >= CREDIT_BITS'(second_count[part])
                                 : credit[part] >= CREDIT_BITS'(first_count[part]);
    assign spend[part] = go ? need[part] : 3'd0;
  end

  assign go = stage_valid && (&covered);
  assign finish = go && (phase || !split);
  assign advance = !stage_valid || finish;

  // ranks 4 to 7 of a partition go in a second cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (finish) begin
      phase <= 1'b0;
    end else if (go) begin
      phase <= 1'b1;
    end
  end

  // slot selection
  always_comb begin
    next_valid = '0;
    next_found = '0;
    next_level = '0;
    next_data = '0;
    for (int part = 0; part < PARTS; part++) begin
      for (int rank = 0; rank < PART_SLOTS; rank++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_valid[slot] && slot_part[slot] == 2'(part) && slot_rank[slot] == {phase, 2'(rank)}) begin
            next_valid[part][rank] = 1'b1;
            next_found[part][rank] = next_found[part][rank] | slot_found[slot];
            next_level[part][rank] = next_level[part][rank] | slot_level[slot];
            next_data[part][rank] = next_data[part][rank] | slot_data[slot];
          end
        end
      end
    end
  end

  // crossbar output register
  for (genvar part = 0; part < PARTS; part++) begin : g_output
    logic                                     output_clk;
    logic [PART_SLOTS-1:0]                    found_q;
    logic [PART_SLOTS-1:0]                    level_q;
    logic [PART_SLOTS-1:0][REQ_SLOT_BITS-1:0] data_q;

    tle_clock_gate u_gate (
      .clk     (clk),
      .en      (go && need[part] != 3'd0),
      .test_en (scan_en),
      .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
      found_q <= next_found[part];
      level_q <= next_level[part];
      data_q <= next_data[part];
    end

    assign key_found[part] = found_q;
    assign key_level[part] = level_q;
    assign key_data[part] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_valid[part] <= '0;
      end else begin
        key_valid[part] <= go ? next_valid[part] : '0;
      end
    end
  end

  // key credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= key_credit;
    end
  end

  // both possible spends are subtracted ahead of the check, which then only selects
  for (genvar part = 0; part < PARTS; part++) begin : g_credit
    logic [CREDIT_BITS-1:0] refill;
    logic [CREDIT_BITS-1:0] after_first;
    logic [CREDIT_BITS-1:0] after_second;

    assign refill = credit[part] + CREDIT_BITS'(credit_return[part]);
    assign after_first = refill - CREDIT_BITS'(first_count[part]);
    assign after_second = refill - CREDIT_BITS'(second_count[part]);
    assign next_credit[part] = !go ? refill : phase ? after_second : after_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        credit[part] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        credit[part] <= next_credit[part];
      end
    end
  end

  // keys in a partition, counted until their result reaches the egress input register
  for (genvar part = 0; part < PARTS; part++) begin : g_count
    assign result_count[part] = 2'(result_valid[part][0]) + 2'(result_valid[part][1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        outstanding[part] <= outstanding[part] + OUTSTANDING_BITS'(spend[part]) - OUTSTANDING_BITS'(result_count[part]);
      end
    end
  end

  assign idle = key_valid == '0 && outstanding == '0;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      for (int part = 0; part < PARTS; part++) begin
        assert (credit[part] <= CREDIT_BITS'(QUEUE_DEPTH));
        assert (outstanding[part] + OUTSTANDING_BITS'(spend[part]) >= OUTSTANDING_BITS'(result_count[part]));
      end
    end
  end

  // a key spent alone into an empty partition whose lanes hold egress credit comes back to
  // the counter on the fifth edge after the spend, and no return comes before it
  for (genvar part = 0; part < PARTS; part++) begin : g_loop
    assign alone[part] = spend[part] == 3'd1 && credit[part] == CREDIT_BITS'(QUEUE_DEPTH)
                      && outstanding[part] == '0 && lane_room[part] != '0;

    for (genvar delay = 1; delay < 5; delay++) begin : g_early
      assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
        $past(alone[part], delay) |-> credit_return[part] == 2'd0);
    end

    assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
      $past(alone[part], 5) |-> credit_return[part] == 2'd1);
  end

endmodule
