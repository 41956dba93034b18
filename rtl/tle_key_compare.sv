module tle_key_compare (
  input  logic [31:0] key,
  input  logic [31:0] node_key,
  output logic        equal,
  output logic        greater
);

  // bit flags at 0 to 31, merged groups above, root at 62
  logic [62:0] tie;
  logic [62:0] above;

  assign tie[31:0] = ~(key ^ node_key);
  assign above[31:0] = key & ~node_key;

  // written out as a tree to hold the compare to five merge steps after the bit stage
  for (genvar step = 1; step <= 5; step++) begin : g_step
    localparam int BELOW = 64 - (64 >> (step - 1));
    localparam int HERE = 64 - (64 >> step);

    for (genvar group = 0; group < (32 >> step); group++) begin : g_group
      assign tie[HERE + group] = tie[BELOW + 2 * group + 1] & tie[BELOW + 2 * group];
      assign above[HERE + group] = above[BELOW + 2 * group + 1] | (tie[BELOW + 2 * group + 1] & above[BELOW + 2 * group]);
    end
  end

  assign equal = tie[62];
  assign greater = above[62];

endmodule
