module first_set
  import mmu_pkg::*;
(
  input  logic [QUEUES-1:0]     request,
  output logic                  found,
  output logic [QUEUE_BITS-1:0] index
);

  // binary tree, the lower half wins
  logic [QUEUE_BITS:0][QUEUES-1:0]                  node_found;
  logic [QUEUE_BITS:0][QUEUES-1:0][QUEUE_BITS-1:0]  node_index;

  for (genvar i = 0; i < QUEUES; i++) begin : g_leaf
    assign node_found[0][i] = request[i];
    assign node_index[0][i] = QUEUE_BITS'(i);
  end

  for (genvar level = 0; level < QUEUE_BITS; level++) begin : g_level
    for (genvar i = 0; i < QUEUES; i++) begin : g_node
      if (i < (QUEUES >> (level + 1))) begin : g_pair
        assign node_found[level + 1][i] = node_found[level][2 * i] || node_found[level][2 * i + 1];
        assign node_index[level + 1][i] = node_found[level][2 * i] ? node_index[level][2 * i] : node_index[level][2 * i + 1];
      end else begin : g_unused
        assign node_found[level + 1][i] = 1'b0;
        assign node_index[level + 1][i] = '0;
      end
    end
  end

  assign found = node_found[QUEUE_BITS][0];
  assign index = node_index[QUEUE_BITS][0];

endmodule
