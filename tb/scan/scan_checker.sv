`timescale 1ns / 1ps

module scan_checker #(
  parameter int CHAINS = 9,
  parameter int RING_CHAIN = 8,
  parameter int LEAST_BITS = 64
) (
  input  logic              clk,
  input  logic              ring_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  bit listed [CHAINS];

  // One bit enters at every falling edge, and after the chain's length in
  // rising edges it must leave scan_out, inverted when the chain has an odd
  // number of inversions.
  task automatic shift_chain(int chain);
    bit pattern [];
    int bits;
    bits = length[chain] > LEAST_BITS ? length[chain] : LEAST_BITS;
    pattern = new[length[chain] + bits];
    foreach (pattern[index]) begin
      pattern[index] = $urandom();
    end
    scan_in[chain] = pattern[0];
    for (int edge_count = 1; edge_count < pattern.size(); edge_count++) begin
      if (chain == RING_CHAIN) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      if (edge_count >= length[chain]) begin
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] != (pattern[edge_count - length[chain]] ^ parity[chain][0])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("chain %0d: bit %0d left as %b after %0d edges", chain, edge_count - length[chain],
                     scan_out[chain], edge_count);
          end
        end
      end
      scan_in[chain] = pattern[edge_count];
    end
  endtask

  initial begin
    string table_file;
    int handle;
    int chain;
    int flops;
    int inversion;
    int failures;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", table_file);
    end
    while ($fscanf(handle, "%d %d %d", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "bad line in %s: %0d %0d %0d", table_file, chain, flops, inversion);
      end
      length[chain] = flops;
      parity[chain] = inversion;
      listed[chain] = 1'b1;
    end
    $fclose(handle);

    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        $fatal(1, "chain %0d is missing from %s", index, table_file);
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      fork
        automatic int chain_index = index;
        shift_chain(chain_index);
      join_none
    end
    wait fork;

    failures = 0;
    $display("chain  flops  parity  checked  mismatches  unknown");
    for (int index = 0; index < CHAINS; index++) begin
      $display("%5d  %5d  %6d  %7d  %10d  %7d", index, length[index], parity[index], checked[index],
               mismatches[index], unknowns[index]);
      if (mismatches[index] || unknowns[index] || checked[index] < LEAST_BITS) begin
        failures++;
      end
    end
    if (failures) begin
      $error("%0d chains failed to shift", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
