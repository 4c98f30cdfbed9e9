module excess_tree
  import mmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [QUEUES-1:0][COUNT_BITS-1:0]     occupancy,
  input  logic [QUEUES-1:0]                     above,
  input  logic [CLASSES-1:0][COUNT_BITS-1:0]    threshold,
  input  logic [QUEUES-1:0]                     candidate,

  // best victim among the classes below each class
  output logic [CLASSES-1:0]                    victim_valid,
  output logic [CLASSES-1:0][QUEUE_BITS-1:0]    victim_queue
);

  localparam int PORTS = QUEUES / CLASSES;
  localparam int PORT_BITS = QUEUE_BITS - 3;
  localparam int FIRST = PORTS / 4;

  // within a class every queue has the same threshold, so the rounds compare
  // occupancy and the excess is taken once per class in stage 3
  logic [QUEUES-1:0][COUNT_BITS-1:0] weight;

  for (genvar q = 0; q < QUEUES; q++) begin : g_weight
    assign weight[q] = (candidate[q] && above[q]) ? occupancy[q] : '0;
  end

  // stage 1: two rounds per class, ties go to the lower port
  logic [CLASSES-1:0][FIRST-1:0][COUNT_BITS-1:0] first_weight;
  logic [CLASSES-1:0][FIRST-1:0][PORT_BITS-1:0]  first_port;
  logic [CLASSES-1:0][COUNT_BITS-1:0]            applied_threshold;
  logic [CLASSES-1:0][COUNT_BITS-1:0]            first_threshold;

  for (genvar c = 0; c < CLASSES; c++) begin : g_first
    for (genvar i = 0; i < FIRST; i++) begin : g_group
      logic [3:0][COUNT_BITS-1:0] leaf;
      logic                       left_wins;
      logic                       right_wins;
      logic                       final_left;
      logic [COUNT_BITS-1:0]      left_weight;
      logic [COUNT_BITS-1:0]      right_weight;
      logic [1:0]                 winner;

      for (genvar j = 0; j < 4; j++) begin : g_leaf
        assign leaf[j] = weight[(4 * i + j) * CLASSES + c];
      end

      assign left_wins = leaf[0] >= leaf[1];
      assign right_wins = leaf[2] >= leaf[3];
      assign left_weight = left_wins ? leaf[0] : leaf[1];
      assign right_weight = right_wins ? leaf[2] : leaf[3];
      assign final_left = left_weight >= right_weight;
      assign winner = final_left ? {1'b0, !left_wins} : {1'b1, !right_wins};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_weight[c][i] <= '0;
          first_port[c][i] <= '0;
        end else begin
          first_weight[c][i] <= final_left ? left_weight : right_weight;
          first_port[c][i] <= PORT_BITS'(4 * i) + PORT_BITS'(winner);
        end
      end
    end

    // the threshold that the rows applied to the above flags, kept with its stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        applied_threshold[c] <= '1;
        first_threshold[c] <= '1;
      end else begin
        applied_threshold[c] <= threshold[c];
        first_threshold[c] <= applied_threshold[c];
      end
    end
  end

  // stage 2: the rest of each class
  localparam int ROUNDS = $clog2(FIRST);

  logic [CLASSES-1:0][COUNT_BITS-1:0] class_weight;
  logic [CLASSES-1:0][PORT_BITS-1:0]  class_port;
  logic [CLASSES-1:0][COUNT_BITS-1:0] class_threshold;

  for (genvar c = 0; c < CLASSES; c++) begin : g_second
    logic [ROUNDS:0][FIRST-1:0][COUNT_BITS-1:0] node_weight;
    logic [ROUNDS:0][FIRST-1:0][PORT_BITS-1:0]  node_port;

    assign node_weight[0] = first_weight[c];
    assign node_port[0] = first_port[c];

    for (genvar r = 0; r < ROUNDS; r++) begin : g_round
      for (genvar i = 0; i < FIRST; i++) begin : g_node
        if (i < (FIRST >> (r + 1))) begin : g_match
          logic left_wins;

          assign left_wins = node_weight[r][2 * i] >= node_weight[r][2 * i + 1];
          assign node_weight[r + 1][i] = left_wins ? node_weight[r][2 * i] : node_weight[r][2 * i + 1];
          assign node_port[r + 1][i] = left_wins ? node_port[r][2 * i] : node_port[r][2 * i + 1];
        end else begin : g_unused
          assign node_weight[r + 1][i] = '0;
          assign node_port[r + 1][i] = '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_weight[c] <= '0;
        class_port[c] <= '0;
        class_threshold[c] <= '1;
      end else begin
        class_weight[c] <= node_weight[ROUNDS][0];
        class_port[c] <= node_port[ROUNDS][0];
        class_threshold[c] <= first_threshold[c];
      end
    end
  end

  // stage 3: prefix over classes in three rounds, ties go to the lower class
  localparam int SPANS = $clog2(CLASSES);

  logic [SPANS:0][CLASSES-1:0][COUNT_BITS-1:0] span_excess;
  logic [SPANS:0][CLASSES-1:0][QUEUE_BITS-1:0] span_queue;

  // a class without a victim has weight zero and so excess zero
  for (genvar c = 0; c < CLASSES; c++) begin : g_span_leaf
    assign span_excess[0][c] = (class_weight[c] != '0) ? class_weight[c] - class_threshold[c] : '0;
    assign span_queue[0][c] = {class_port[c], 3'(c)};
  end

  for (genvar r = 0; r < SPANS; r++) begin : g_span
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      if (((c >> r) & 1) == 1) begin : g_join
        localparam int LOWER = ((c >> r) << r) - 1;
        logic lower_wins;

        assign lower_wins = span_excess[r][LOWER] >= span_excess[r][c];
        assign span_excess[r + 1][c] = lower_wins ? span_excess[r][LOWER] : span_excess[r][c];
        assign span_queue[r + 1][c] = lower_wins ? span_queue[r][LOWER] : span_queue[r][c];
      end else begin : g_pass
        assign span_excess[r + 1][c] = span_excess[r][c];
        assign span_queue[r + 1][c] = span_queue[r][c];
      end
    end
  end

  // class c takes the span that ends at class c - 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= '0;
      victim_queue <= '0;
    end else begin
      victim_valid[0] <= 1'b0;
      victim_queue[0] <= '0;
      for (int c = 1; c < CLASSES; c++) begin
        victim_valid[c] <= span_excess[SPANS][c - 1] != '0;
        victim_queue[c] <= span_queue[SPANS][c - 1];
      end
    end
  end

endmodule
