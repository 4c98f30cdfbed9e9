`timescale 1ns/1ps

module scan_shift_tb;
  import scan_plan::*;

  localparam int HALF_PERIOD = 5;
  localparam int MARKER_BITS = 12;
  localparam int TAIL_BITS = 64;
  localparam int EDGES = LONGEST + MARKER_BITS + TAIL_BITS;
  localparam int REPORTS_PER_CHAIN = 3;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int chain_errors [CHAINS];
  int failed_chains;

  scan_level dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  // 1110 and the chain number lead, then 0011 repeats, so a chain that is
  // short, long, swapped or stuck shows at its own scan_out
  function automatic logic pattern_bit(int chain, int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, chain[7:0]};
    if (index < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  // every SDFH stage inverts, as the scan flop has QN only
  function automatic logic expected_bit(int chain, int edge_index);
    return pattern_bit(chain, edge_index - LENGTH[chain] + 1) ^ LENGTH[chain][0];
  endfunction

  initial begin
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
      chain_errors[chain] = 0;
    end

    // bit n is taken at edge n and checked on the falling edge after it
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain] - 1 && scan_out[chain] !== expected_bit(chain, edge_index)) begin
          if (chain_errors[chain] < REPORTS_PER_CHAIN) begin
            $display("MISMATCH scan_out[%0d] (%s, %0d flops) after edge %0d: %b, expected %b",
                     chain, LABEL[chain], LENGTH[chain], edge_index, scan_out[chain], expected_bit(chain, edge_index));
          end
          chain_errors[chain]++;
        end
        scan_in[chain] = pattern_bit(chain, edge_index + 1);
      end
    end

    // summary
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] > 0) begin
        failed_chains++;
        $display("FAIL scan_out[%0d] (%s, %0d flops): %0d of %0d bits wrong",
                 chain, LABEL[chain], LENGTH[chain], chain_errors[chain], EDGES - LENGTH[chain] + 1);
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d edges at %0d ns, %0d chains failed",
             CHAINS, LONGEST, EDGES, 2 * HALF_PERIOD, failed_chains);
    if (failed_chains > 0) begin
      $error("scan shift failed on %0d chains", failed_chains);
    end
    $finish;
  end

endmodule
