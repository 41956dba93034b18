module tle_top
  import tle_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             ring_clk,
  input  logic                             ring_rst_n,

  input  logic                             req_valid,
  output logic                             req_ready,
  input  logic [SLOTS-1:0]                 req_keep,
  input  logic [SLOTS*REQ_SLOT_BITS-1:0]   req_data,

  output logic                             rsp_valid,
  input  logic                             rsp_ready,
  output logic [SLOTS-1:0]                 rsp_keep,
  output logic [SLOTS*RSP_SLOT_BITS-1:0]   rsp_data,

  input  logic [FRAME_BITS-1:0]            ring_in,
  output logic [FRAME_BITS-1:0]            ring_out,
  output logic                             ring_ready,

  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int KEY_BUS_BITS = PART_SLOTS * REQ_SLOT_BITS;
  localparam int RESULT_BUS_BITS = LANES * RSP_SLOT_BITS;

  logic                                                core_rst_n;
  logic                                                core_ready_rst_n;
  logic                                                core_check_enable;
  logic                                                ring_core_rst_n;
  logic                                                ring_ready_rst_n;

  logic                                                paused;
  logic                                                advance;
  logic                                                ingress_idle;
  logic                                                root_idle;
  logic                                                crossbar_idle;

  logic                                                beat_valid;
  logic [SLOTS-1:0]                                    beat_keep;
  logic [SLOTS-1:0][REQ_SLOT_BITS-1:0]                 beat_data;

  logic                                                stage_valid;
  logic [SLOTS-1:0]                                    slot_valid;
  logic [SLOTS-1:0]                                    slot_found;
  logic [SLOTS-1:0]                                    slot_level;
  logic [SLOTS-1:0][REQ_SLOT_BITS-1:0]                 slot_data;
  logic [SLOTS-1:0][1:0]                               slot_part;
  logic [SLOTS-1:0][2:0]                               slot_rank;
  logic [PARTS-1:0][2:0]                               first_count;
  logic [PARTS-1:0][2:0]                               second_count;
  logic                                                split;

  logic [PARTS-1:0][PART_SLOTS-1:0]                    key_valid;
  logic [PARTS-1:0][PART_SLOTS-1:0]                    key_found;
  logic [PARTS-1:0][PART_SLOTS-1:0]                    key_level;
  logic [PARTS-1:0][KEY_BUS_BITS-1:0]                  key_data;
  logic [PARTS-1:0][1:0]                               key_credit;

  logic [PARTS-1:0][LANES-1:0]                         res_valid;
  logic [PARTS-1:0][RESULT_BUS_BITS-1:0]               res_data;
  logic [PARTS-1:0][LANES-1:0]                         res_credit;
  logic [PARTS-1:0][LANES-1:0]                         result_valid;
  logic [PARTS-1:0][LANES-1:0]                         lane_room;

  logic                                                pause_request;
  logic                                                resume_request;
  logic                                                drained_acknowledge;
  logic                                                resume_acknowledge;
  logic                                                write_request;
  logic [1:0]                                          write_node;
  logic [KEY_BITS+VALUE_BITS-1:0]                      write_entry;
  logic                                                write_acknowledge;

  logic [PARTS:0][FRAME_BITS-1:0]                      frame;
  logic [PARTS:0][SCAN_CHAINS-1:0]                     chain;

  // resets
  tle_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .test_mode    (test_mode),
    .rst_n_out    (core_rst_n),
    .ready_rst_n  (core_ready_rst_n),
    .check_enable (core_check_enable)
  );

  tle_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .rst_n_in     (ring_rst_n),
    .test_mode    (test_mode),
    .rst_n_out    (ring_core_rst_n),
    .ready_rst_n  (ring_ready_rst_n),
    .check_enable ()
  );

  // lookup path
  tle_top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ready_rst_n  (core_ready_rst_n),
    .check_enable (core_check_enable),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_keep     (req_keep),
    .req_data     (req_data),
    .paused       (paused),
    .advance      (advance),
    .beat_valid   (beat_valid),
    .beat_keep    (beat_keep),
    .beat_data    (beat_data),
    .idle         (ingress_idle)
  );

  tle_top_root u_root (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .write_request     (write_request),
    .write_node        (write_node),
    .write_entry       (write_entry),
    .write_acknowledge (write_acknowledge),
    .advance           (advance),
    .beat_valid        (beat_valid),
    .beat_keep         (beat_keep),
    .beat_data         (beat_data),
    .stage_valid       (stage_valid),
    .slot_valid        (slot_valid),
    .slot_found        (slot_found),
    .slot_level        (slot_level),
    .slot_data         (slot_data),
    .slot_part         (slot_part),
    .slot_rank         (slot_rank),
    .first_count       (first_count),
    .second_count      (second_count),
    .split             (split),
    .idle              (root_idle)
  );

  tle_top_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .check_enable (core_check_enable),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .slot_valid   (slot_valid),
    .slot_found   (slot_found),
    .slot_level   (slot_level),
    .slot_data    (slot_data),
    .slot_part    (slot_part),
    .slot_rank    (slot_rank),
    .first_count  (first_count),
    .second_count (second_count),
    .split        (split),
    .advance      (advance),
    .key_valid    (key_valid),
    .key_found    (key_found),
    .key_level    (key_level),
    .key_data     (key_data),
    .key_credit   (key_credit),
    .result_valid (result_valid),
    .lane_room    (lane_room),
    .idle         (crossbar_idle)
  );

  tle_top_egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .check_enable (core_check_enable),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit),
    .result_valid (result_valid),
    .lane_room    (lane_room),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_keep     (rsp_keep),
    .rsp_data     (rsp_data)
  );

  // pause control and ring
  tle_top_pause u_pause (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pause_request       (pause_request),
    .resume_request      (resume_request),
    .drained_acknowledge (drained_acknowledge),
    .resume_acknowledge  (resume_acknowledge),
    .req_ready           (req_ready),
    .ingress_idle        (ingress_idle),
    .root_idle           (root_idle),
    .crossbar_idle       (crossbar_idle),
    .paused              (paused)
  );

  tle_top_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_core_rst_n),
    .ready_rst_n         (ring_ready_rst_n),
    .scan_en             (scan_en),
    .ring_in             (ring_in),
    .ring_ready          (ring_ready),
    .ring_out            (ring_out),
    .entry_frame         (frame[0]),
    .return_frame        (frame[PARTS]),
    .pause_request       (pause_request),
    .resume_request      (resume_request),
    .drained_acknowledge (drained_acknowledge),
    .resume_acknowledge  (resume_acknowledge),
    .write_request       (write_request),
    .write_node          (write_node),
    .write_entry         (write_entry),
    .write_acknowledge   (write_acknowledge)
  );

  // scan chain ends
  // Each chain enters u_part0 from a register of the top and u_part2 from
  // another, so that a partition's scan input never faces a port or another
  // partition across the die. The top's own flops are stitched ahead of each
  // register and behind u_part3 after placement. Outside scan the registers
  // only follow their inputs.
  logic [SCAN_CHAINS-2:0] scan_head_core;
  logic                   scan_head_ring;
  logic [SCAN_CHAINS-2:0] scan_gap_core;
  logic                   scan_gap_ring;

  always_ff @(posedge clk) begin
    scan_head_core <= scan_in[SCAN_CHAINS-2:0];
    scan_gap_core <= chain[2][SCAN_CHAINS-2:0];
  end

  always_ff @(posedge ring_clk) begin
    scan_head_ring <= scan_in[SCAN_CHAINS-1];
    scan_gap_ring <= chain[2][SCAN_CHAINS-1];
  end

  // partitions
  assign chain[0] = {scan_head_ring, scan_head_core};
  assign scan_out = chain[PARTS];

  tle_part u_part0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .part_id    (2'd0),
    .key_valid  (key_valid[0]),
    .key_found  (key_found[0]),
    .key_level  (key_level[0]),
    .key_data   (key_data[0]),
    .key_credit (key_credit[0]),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[0]),
    .res_credit (res_credit[0]),
    .ring_in    (frame[0]),
    .ring_out   (frame[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[0]),
    .scan_out   (chain[1])
  );

  tle_part u_part1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .part_id    (2'd1),
    .key_valid  (key_valid[1]),
    .key_found  (key_found[1]),
    .key_level  (key_level[1]),
    .key_data   (key_data[1]),
    .key_credit (key_credit[1]),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[1]),
    .res_credit (res_credit[1]),
    .ring_in    (frame[1]),
    .ring_out   (frame[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[1]),
    .scan_out   (chain[2])
  );

  tle_part u_part2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .part_id    (2'd2),
    .key_valid  (key_valid[2]),
    .key_found  (key_found[2]),
    .key_level  (key_level[2]),
    .key_data   (key_data[2]),
    .key_credit (key_credit[2]),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[2]),
    .res_credit (res_credit[2]),
    .ring_in    (frame[2]),
    .ring_out   (frame[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({scan_gap_ring, scan_gap_core}),
    .scan_out   (chain[3])
  );

  tle_part u_part3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .part_id    (2'd3),
    .key_valid  (key_valid[3]),
    .key_found  (key_found[3]),
    .key_level  (key_level[3]),
    .key_data   (key_data[3]),
    .key_credit (key_credit[3]),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[3]),
    .res_credit (res_credit[3]),
    .ring_in    (frame[3]),
    .ring_out   (frame[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[3]),
    .scan_out   (chain[4])
  );

endmodule
