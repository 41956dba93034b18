module tle_part_queue
  import tle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         scan_en,
  input  logic [3:0]   write_valid,
  input  logic [199:0] write_entries,
  input  logic         read_head,
  input  logic         read_second,
  output logic         head_valid,
  output logic         second_valid,
  output logic [49:0]  head_entry,
  output logic [49:0]  second_entry
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] occupied;
  logic [3:0]       entry_source [DEPTH];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_read;
  logic [49:0]      stored [DEPTH];
  logic [4:0]       write_step;
  logic [2:0]       read_step;
  logic [DEPTH-1:0] next_write_pointer;
  logic [DEPTH-1:0] next_read_pointer;

  // one-hot pointers wrap at any depth without an adder
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int slot = 0; slot < 4; slot++) begin
        entry_source[entry][slot] = write_valid[slot] && write_pointer[(entry - slot + DEPTH) % DEPTH];
      end
      entry_write[entry] = |entry_source[entry];
      entry_read[entry] = (read_head && read_pointer[entry]) || (read_second && read_pointer[(entry + DEPTH - 1) % DEPTH]);
    end
  end

  // entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [49:0] entry_data;
    logic [49:0] entry_q;

    always_comb begin
      entry_data = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (entry_source[entry][slot]) begin
          entry_data = entry_data | write_entries[50 * slot +: 50];
        end
      end
    end

    tle_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_write[entry]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_data;
    end

    assign stored[entry] = entry_q;
  end

  // head and the entry behind it
  always_comb begin
    head_valid = 1'b0;
    second_valid = 1'b0;
    head_entry = '0;
    second_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer[entry]) begin
        head_valid = head_valid | occupied[entry];
        head_entry = head_entry | stored[entry];
      end
      if (read_pointer[(entry + DEPTH - 1) % DEPTH]) begin
        second_valid = second_valid | occupied[entry];
        second_entry = second_entry | stored[entry];
      end
    end
  end

  // pointer steps
  assign write_step = {write_valid[3], write_valid[2] && !write_valid[3], write_valid[1] && !write_valid[2], write_valid[0] && !write_valid[1], !write_valid[0]};
  assign read_step = {read_second, read_head && !read_second, !read_head};

  always_comb begin
    next_write_pointer = '0;
    next_read_pointer = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int step = 0; step <= 4; step++) begin
        if (write_step[step]) begin
          next_write_pointer[entry] = next_write_pointer[entry] | write_pointer[(entry - step + DEPTH) % DEPTH];
        end
      end
      for (int step = 0; step <= 2; step++) begin
        if (read_step[step]) begin
          next_read_pointer[entry] = next_read_pointer[entry] | read_pointer[(entry - step + DEPTH) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      occupied <= '0;
    end else begin
      write_pointer <= next_write_pointer;
      read_pointer <= next_read_pointer;
      occupied <= (occupied & ~entry_read) | entry_write;
    end
  end

  // queue checks
  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      slots_contiguous: assert (write_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
      no_write_into_full_queue: assert ((entry_write & occupied) == '0);
      head_read_when_valid: assert (!read_head || head_valid);
      second_read_behind_head: assert (!read_second || (read_head && second_valid));
      for (int entry = 0; entry < DEPTH; entry++) begin
        entries_in_one_run: assert (!occupied[entry] || read_pointer[entry] || occupied[(entry + DEPTH - 1) % DEPTH]);
      end
    end
  end

endmodule
