module victim_select
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SELECT_CHAINS-1:0] scan_in,
  output logic [SELECT_CHAINS-1:0] scan_out,

  // configuration
  input  logic                    pushout_enable,
  input  logic [ENTRY_BITS-1:0]   headroom,
  input  logic [4*CLASSES-1:0]    alpha,

  // enqueue requests
  input  logic                    req0_valid,
  input  logic [QUEUE_BITS-1:0]   req0_queue,
  input  logic                    req0_start,
  input  logic                    req0_end,
  input  logic                    req1_valid,
  input  logic [QUEUE_BITS-1:0]   req1_queue,
  input  logic                    req1_start,
  input  logic                    req1_end,

  // decisions, link 0
  output logic                    dec0_valid,
  output logic [1:0]              dec0_op,
  output logic [1:0]              dec0_bank,
  output logic [QUEUE_BITS-1:0]   dec0_queue,
  output logic                    dec0_start,
  output logic                    dec0_end,
  output logic                    dec0_admit,
  output logic                    dec0_drop,
  output logic [1:0]              dec0_count_inc,

  // decisions, link 1
  output logic                    dec1_valid,
  output logic [1:0]              dec1_op,
  output logic [1:0]              dec1_bank,
  output logic [QUEUE_BITS-1:0]   dec1_queue,
  output logic                    dec1_start,
  output logic                    dec1_end,
  output logic                    dec1_admit,
  output logic                    dec1_drop,
  output logic [1:0]              dec1_count_inc,

  // dequeues issued by the queue table
  input  logic                    deq0_event_valid,
  input  logic [QUEUE_BITS-1:0]   deq0_event_queue,
  input  logic                    deq1_event_valid,
  input  logic [QUEUE_BITS-1:0]   deq1_event_queue,

  // pushout claim
  output logic                    claim_valid,
  output logic [QUEUE_BITS-1:0]   claim_queue,
  output logic [CELL_BITS-1:0]    claim_length,
  input  logic                    claim_ack_valid,
  input  logic                    claim_ack_accept,

  // pushout slot of each bank
  output logic                    push0_valid,
  output logic [1:0]              push0_op,
  output logic [QUEUE_BITS-1:0]   push0_queue,
  output logic                    push1_valid,
  output logic [1:0]              push1_op,
  output logic [QUEUE_BITS-1:0]   push1_queue,
  output logic                    push2_valid,
  output logic [1:0]              push2_op,
  output logic [QUEUE_BITS-1:0]   push2_queue,
  output logic                    push3_valid,
  output logic [1:0]              push3_op,
  output logic [QUEUE_BITS-1:0]   push3_queue,

  // walk results of each bank
  input  logic                    walk0_done,
  input  logic                    walk0_found,
  input  logic [ENTRY_BITS-1:0]   walk0_depth,
  input  logic                    walk1_done,
  input  logic                    walk1_found,
  input  logic [ENTRY_BITS-1:0]   walk1_depth,
  input  logic                    walk2_done,
  input  logic                    walk2_found,
  input  logic [ENTRY_BITS-1:0]   walk2_depth,
  input  logic                    walk3_done,
  input  logic                    walk3_found,
  input  logic [ENTRY_BITS-1:0]   walk3_depth,

  // entries freed by each bank
  input  logic [1:0]              freed0_count,
  input  logic [1:0]              freed1_count,
  input  logic [1:0]              freed2_count,
  input  logic [1:0]              freed3_count,

  // events and status
  output logic                    pushout_event_valid,
  output logic [QUEUE_BITS-1:0]   pushout_event_queue,
  output logic [CELL_BITS:0]      free_cells
);

  // the reset is registered here before it fans out to every flip-flop, so
  // the selector leaves reset one cycle after rst_n rises
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input register
  logic                  pushout_enable_q;
  logic [ENTRY_BITS-1:0] headroom_q;
  logic [4*CLASSES-1:0]  alpha_q;
  logic                  in0_valid;
  logic [QUEUE_BITS-1:0] in0_queue;
  logic                  in0_start;
  logic                  in0_end;
  logic                  in1_valid;
  logic [QUEUE_BITS-1:0] in1_queue;
  logic                  in1_start;
  logic                  in1_end;
  logic                  deq0_valid_q;
  logic [QUEUE_BITS-1:0] deq0_queue_q;
  logic                  deq1_valid_q;
  logic [QUEUE_BITS-1:0] deq1_queue_q;
  logic                  ack_valid_q;
  logic                  ack_accept_q;
  logic [BANKS-1:0]                 walk_done_q;
  logic [BANKS-1:0]                 walk_found_q;
  logic [BANKS-1:0][ENTRY_BITS-1:0] walk_depth_q;
  logic [BANKS-1:0][1:0]            freed_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pushout_enable_q <= 1'b0;
      headroom_q <= '0;
      alpha_q <= '0;
      in0_valid <= 1'b0;
      in0_queue <= '0;
      in0_start <= 1'b0;
      in0_end <= 1'b0;
      in1_valid <= 1'b0;
      in1_queue <= '0;
      in1_start <= 1'b0;
      in1_end <= 1'b0;
      deq0_valid_q <= 1'b0;
      deq0_queue_q <= '0;
      deq1_valid_q <= 1'b0;
      deq1_queue_q <= '0;
      ack_valid_q <= 1'b0;
      ack_accept_q <= 1'b0;
      walk_done_q <= '0;
      walk_found_q <= '0;
      walk_depth_q <= '0;
      freed_q <= '0;
    end else begin
      pushout_enable_q <= pushout_enable;
      headroom_q <= headroom;
      alpha_q <= alpha;
      in0_valid <= req0_valid;
      in0_queue <= req0_queue;
      in0_start <= req0_start;
      in0_end <= req0_end;
      in1_valid <= req1_valid;
      in1_queue <= req1_queue;
      in1_start <= req1_start;
      in1_end <= req1_end;
      deq0_valid_q <= deq0_event_valid;
      deq0_queue_q <= deq0_event_queue;
      deq1_valid_q <= deq1_event_valid;
      deq1_queue_q <= deq1_event_queue;
      ack_valid_q <= claim_ack_valid;
      ack_accept_q <= claim_ack_accept;
      walk_done_q <= {walk3_done, walk2_done, walk1_done, walk0_done};
      walk_found_q <= {walk3_found, walk2_found, walk1_found, walk0_found};
      walk_depth_q <= {walk3_depth, walk2_depth, walk1_depth, walk0_depth};
      freed_q <= {freed3_count, freed2_count, freed1_count, freed0_count};
    end
  end

  // queue and bank state
  logic [QUEUES-1:0][COUNT_BITS-1:0]  occupancy;
  logic [QUEUES-1:0]                  above;
  logic [QUEUES-1:0][2:0]             shortfall;
  logic [CLASSES-1:0][COUNT_BITS-1:0] threshold;
  logic [CLASSES-1:0]                 far_possible;
  logic [CLASSES-1:0][COUNT_BITS-1:0] far_limit;
  logic [CLASSES-1:0][COUNT_BITS:0]   past_limit;
  logic [QUEUES-1:0][1:0]             pointer;
  logic [BANKS-1:0][ENTRY_BITS:0]     free_count;
  logic [QUEUES-1:0]                  open;
  logic [QUEUES-1:0]                  discard;
  logic [QUEUES-1:0]                  link;
  logic [QUEUES-1:0][CELL_BITS-1:0]   length;
  logic [QUEUES-1:0]                  known;
  logic [QUEUES-1:0]                  pushout;
  logic [QUEUES-1:0]                  walking;
  logic [QUEUES-1:0]                  candidate;
  logic                               unlink_valid;
  logic [QUEUES-1:0]                  unlink_select;
  logic [QUEUES-1:0]                  dec0_select;
  logic [QUEUES-1:0]                  dec1_select;

  occupancy_counters u_occupancy (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .link0_valid   (dec0_valid && dec0_op == ENQ_OP_LINK),
    .link0_select  (dec0_select),
    .link0_bank    (dec0_bank),
    .link1_valid   (dec1_valid && dec1_op == ENQ_OP_LINK),
    .link1_select  (dec1_select),
    .link1_bank    (dec1_bank),
    .deq0_valid    (deq0_valid_q),
    .deq0_queue    (deq0_queue_q),
    .deq1_valid    (deq1_valid_q),
    .deq1_queue    (deq1_queue_q),
    .unlink_valid  (unlink_valid),
    .unlink_select (unlink_select),
    .freed_count   (freed_q),
    .threshold     (threshold),
    .far_possible  (far_possible),
    .far_limit     (far_limit),
    .past_limit    (past_limit),
    .occupancy     (occupancy),
    .above         (above),
    .shortfall     (shortfall),
    .pointer       (pointer),
    .free_count    (free_count)
  );

  // thresholds
  class_threshold u_threshold (
    .clk          (clk),
    .rst_n        (reset_n),
    .alpha        (alpha_q),
    .free_count   (free_count),
    .free_total   (free_cells),
    .threshold    (threshold),
    .far_possible (far_possible),
    .far_limit    (far_limit),
    .past_limit   (past_limit)
  );

  // victims
  logic [CLASSES-1:0]                 victim_valid;
  logic [CLASSES-1:0][QUEUE_BITS-1:0] victim_queue;

  excess_tree u_tree (
    .clk          (clk),
    .rst_n        (reset_n),
    .occupancy    (occupancy),
    .above        (above),
    .threshold    (threshold),
    .candidate    (candidate),
    .victim_valid (victim_valid),
    .victim_queue (victim_queue)
  );

  // admission
  logic                 back0_valid;
  logic [QUEUE_BITS-1:0] back0_queue;
  logic                 back0_open;
  logic                 back0_discard;
  logic                 back0_link;
  logic                 back0_tail;
  logic [CELL_BITS-1:0] back0_length;
  logic                 back0_known;
  logic                 back1_valid;
  logic [QUEUE_BITS-1:0] back1_queue;
  logic                 back1_open;
  logic                 back1_discard;
  logic                 back1_link;
  logic                 back1_tail;
  logic [CELL_BITS-1:0] back1_length;
  logic                 back1_known;
  logic                 pressure;
  logic                 request_valid;
  logic [2:0]           request_class;
  logic                 claim_fire;
  logic [QUEUE_BITS-1:0] claim_target;

  admission u_admission (
    .clk            (clk),
    .rst_n          (reset_n),
    .pushout_enable (pushout_enable_q),
    .headroom       (headroom_q),
    .req0_valid     (in0_valid),
    .req0_queue     (in0_queue),
    .req0_start     (in0_start),
    .req0_end       (in0_end),
    .req1_valid     (in1_valid),
    .req1_queue     (in1_queue),
    .req1_start     (in1_start),
    .req1_end       (in1_end),
    .open           (open),
    .discard        (discard),
    .link           (link),
    .length         (length),
    .known          (known),
    .pushout        (pushout),
    .shortfall      (shortfall),
    .pointer        (pointer),
    .free_count     (free_count),
    .victim_valid   (victim_valid),
    .claim_fire     (claim_fire),
    .claim_target   (claim_target),
    .ack_valid      (ack_valid_q),
    .ack_accept     (ack_accept_q),
    .back0_valid    (back0_valid),
    .back0_queue    (back0_queue),
    .back0_open     (back0_open),
    .back0_discard  (back0_discard),
    .back0_link     (back0_link),
    .back0_tail     (back0_tail),
    .back0_length   (back0_length),
    .back0_known    (back0_known),
    .back1_valid    (back1_valid),
    .back1_queue    (back1_queue),
    .back1_open     (back1_open),
    .back1_discard  (back1_discard),
    .back1_link     (back1_link),
    .back1_tail     (back1_tail),
    .back1_length   (back1_length),
    .back1_known    (back1_known),
    .pressure       (pressure),
    .request_valid  (request_valid),
    .request_class  (request_class),
    .dec0_select    (dec0_select),
    .dec1_select    (dec1_select),
    .dec0_valid     (dec0_valid),
    .dec0_op        (dec0_op),
    .dec0_bank      (dec0_bank),
    .dec0_queue     (dec0_queue),
    .dec0_start     (dec0_start),
    .dec0_end       (dec0_end),
    .dec0_admit     (dec0_admit),
    .dec0_drop      (dec0_drop),
    .dec0_count_inc (dec0_count_inc),
    .dec1_valid     (dec1_valid),
    .dec1_op        (dec1_op),
    .dec1_bank      (dec1_bank),
    .dec1_queue     (dec1_queue),
    .dec1_start     (dec1_start),
    .dec1_end       (dec1_end),
    .dec1_admit     (dec1_admit),
    .dec1_drop      (dec1_drop),
    .dec1_count_inc (dec1_count_inc)
  );

  // pushout
  logic                             claim_write;
  logic                             refuse_write;
  logic                             finish_write;
  logic [QUEUE_BITS-1:0]            finish_queue;
  logic                             walk_write;
  logic [QUEUE_BITS-1:0]            walk_queue;
  logic [CELL_BITS-1:0]             walk_length;
  logic                             walk_known;
  logic [BANKS-1:0]                 push_valid;
  logic [BANKS-1:0][1:0]            push_op;
  logic [BANKS-1:0][QUEUE_BITS-1:0] push_queue;

  pushout_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .pressure            (pressure),
    .request_valid       (request_valid),
    .request_class       (request_class),
    .victim_valid        (victim_valid),
    .victim_queue        (victim_queue),
    .candidate           (candidate),
    .length              (length),
    .pointer             (pointer),
    .walking             (walking),
    .req0_valid          (in0_valid),
    .req0_queue          (in0_queue),
    .req0_start          (in0_start),
    .req1_valid          (in1_valid),
    .req1_queue          (in1_queue),
    .req1_start          (in1_start),
    .change0_valid       (dec0_valid && dec0_op != 2'd0),
    .change0_queue       (dec0_queue),
    .change1_valid       (dec1_valid && dec1_op != 2'd0),
    .change1_queue       (dec1_queue),
    .claim_fire          (claim_fire),
    .claim_target        (claim_target),
    .claim_valid         (claim_valid),
    .claim_queue         (claim_queue),
    .claim_length        (claim_length),
    .ack_valid           (ack_valid_q),
    .ack_accept          (ack_accept_q),
    .walk_done           (walk_done_q),
    .walk_found          (walk_found_q),
    .walk_depth          (walk_depth_q),
    .push_valid          (push_valid),
    .push_op             (push_op),
    .push_queue          (push_queue),
    .pushout_event_valid (pushout_event_valid),
    .pushout_event_queue (pushout_event_queue),
    .claim_write         (claim_write),
    .refuse_write        (refuse_write),
    .finish_write        (finish_write),
    .finish_queue        (finish_queue),
    .unlink_valid        (unlink_valid),
    .unlink_select       (unlink_select),
    .walk_write          (walk_write),
    .walk_queue          (walk_queue),
    .walk_length         (walk_length),
    .walk_known          (walk_known)
  );

  // claim_queue is held until the acknowledge, so it also names a refused row
  packet_state u_packet (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .pushout_enable (pushout_enable_q),
    .start0_valid   (in0_valid && in0_start),
    .start0_queue   (in0_queue),
    .start1_valid   (in1_valid && in1_start),
    .start1_queue   (in1_queue),
    .back0_valid    (back0_valid),
    .back0_queue    (back0_queue),
    .back0_open     (back0_open),
    .back0_discard  (back0_discard),
    .back0_link     (back0_link),
    .back0_tail     (back0_tail),
    .back0_length   (back0_length),
    .back0_known    (back0_known),
    .back1_valid    (back1_valid),
    .back1_queue    (back1_queue),
    .back1_open     (back1_open),
    .back1_discard  (back1_discard),
    .back1_link     (back1_link),
    .back1_tail     (back1_tail),
    .back1_length   (back1_length),
    .back1_known    (back1_known),
    .claim_write    (claim_write),
    .claim_queue    (claim_target),
    .refuse_write   (refuse_write),
    .refuse_queue   (claim_queue),
    .finish_write   (finish_write),
    .finish_queue   (finish_queue),
    .walk_write     (walk_write),
    .walk_queue     (walk_queue),
    .walk_length    (walk_length),
    .walk_known     (walk_known),
    .open           (open),
    .discard        (discard),
    .link           (link),
    .length         (length),
    .known          (known),
    .pushout        (pushout),
    .walking        (walking),
    .candidate      (candidate)
  );

  assign push0_valid = push_valid[0];
  assign push0_op = push_op[0];
  assign push0_queue = push_queue[0];
  assign push1_valid = push_valid[1];
  assign push1_op = push_op[1];
  assign push1_queue = push_queue[1];
  assign push2_valid = push_valid[2];
  assign push2_op = push_op[2];
  assign push2_queue = push_queue[2];
  assign push3_valid = push_valid[3];
  assign push3_op = push_op[3];
  assign push3_queue = push_queue[3];

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
