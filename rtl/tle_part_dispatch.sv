module tle_part_dispatch
  import tle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic [1:0]  credit_return,
  input  logic        head_valid,
  input  logic        second_valid,
  input  logic [49:0] head_entry,
  input  logic [49:0] second_entry,
  output logic        read_head,
  output logic        read_second,
  output logic [1:0]  lane_start,
  output logic [49:0] lane0_entry,
  output logic [49:0] lane1_entry,
  output logic [1:0]  key_credit
);

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int CREDIT_BITS = width_of(EGRESS_DEPTH);

  logic [CREDIT_BITS-1:0] egress_credit [2];
  logic [CREDIT_BITS-1:0] credit_less [2];
  logic [CREDIT_BITS-1:0] credit_more [2];
  logic [1:0]             has_credit;

  assign has_credit[0] = egress_credit[0] != '0;
  assign has_credit[1] = egress_credit[1] != '0;

  // head first to lane 0, second entry only behind it
  assign read_head = head_valid && (has_credit[0] || has_credit[1]);
  assign read_second = second_valid && has_credit[0] && has_credit[1];
  assign lane_start[0] = head_valid && has_credit[0];
  assign lane_start[1] = has_credit[0] ? read_second : read_head;
  assign lane0_entry = head_entry;
  assign lane1_entry = has_credit[0] ? second_entry : head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_credit <= 2'd0;
    end else begin
      key_credit <= {read_second, read_head && !read_second};
    end
  end

  // egress credits
  for (genvar lane = 0; lane < 2; lane++) begin : g_credit
    // both sums are formed ahead because the dispatch decision arrives late
    assign credit_less[lane] = egress_credit[lane] - 1'b1;
    assign credit_more[lane] = egress_credit[lane] + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egress_credit[lane] <= CREDIT_BITS'(EGRESS_DEPTH);
      end else begin
        case ({lane_start[lane], credit_return[lane]})
          2'b10: egress_credit[lane] <= credit_less[lane];
          2'b01: egress_credit[lane] <= credit_more[lane];
          default: egress_credit[lane] <= egress_credit[lane];
        endcase
      end
    end

    // credit checks
    always_ff @(posedge clk) begin
      if (rst_n && check_enable) begin
        credit_in_range: assert (egress_credit[lane] <= CREDIT_BITS'(EGRESS_DEPTH));
        spend_only_held_credit: assert (!(lane_start[lane] && egress_credit[lane] == '0));
        return_only_spent_credit: assert (!(credit_return[lane] && egress_credit[lane] == CREDIT_BITS'(EGRESS_DEPTH)));
      end
    end
  end

  // order checks
  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      lane1_never_alone: assert (!(lane_start[1] && !lane_start[0] && has_credit[0]));
      pair_in_queue_order: assert (!(lane_start[0] && lane_start[1]) || (read_second && lane0_entry == head_entry && lane1_entry == second_entry));
      head_before_second: assert (!lane_start[1] || lane_start[0] || (read_head && !read_second && lane1_entry == head_entry));
    end
  end

endmodule
