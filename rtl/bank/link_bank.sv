module link_bank
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out,

  input  logic                    inject_parity,

  // enqueue slot 0
  input  logic                    enq0_valid,
  input  logic [1:0]              enq0_op,
  input  logic [QUEUE_BITS-1:0]   enq0_queue,
  input  logic                    enq0_start,
  input  logic                    enq0_end,
  output logic                    enq0_rsp_valid,
  output logic [ENTRY_BITS-1:0]   enq0_rsp_entry,
  output logic                    enq0_rsp_ready,
  output logic [QUEUE_BITS-1:0]   enq0_rsp_queue,

  // enqueue slot 1
  input  logic                    enq1_valid,
  input  logic [1:0]              enq1_op,
  input  logic [QUEUE_BITS-1:0]   enq1_queue,
  input  logic                    enq1_start,
  input  logic                    enq1_end,
  output logic                    enq1_rsp_valid,
  output logic [ENTRY_BITS-1:0]   enq1_rsp_entry,
  output logic                    enq1_rsp_ready,
  output logic [QUEUE_BITS-1:0]   enq1_rsp_queue,

  // dequeue slot 0
  input  logic                    deq0_valid,
  input  logic [QUEUE_BITS-1:0]   deq0_queue,
  output logic                    deq0_rsp_valid,
  output logic [ENTRY_BITS-1:0]   deq0_rsp_entry,
  output logic                    deq0_rsp_start,
  output logic                    deq0_rsp_end,
  output logic                    deq0_rsp_trunc,
  output logic                    deq0_rsp_error,

  // dequeue slot 1
  input  logic                    deq1_valid,
  input  logic [QUEUE_BITS-1:0]   deq1_queue,
  output logic                    deq1_rsp_valid,
  output logic [ENTRY_BITS-1:0]   deq1_rsp_entry,
  output logic                    deq1_rsp_start,
  output logic                    deq1_rsp_end,
  output logic                    deq1_rsp_trunc,
  output logic                    deq1_rsp_error,

  // pushout slot
  input  logic                    push_valid,
  input  logic [1:0]              push_op,
  input  logic [QUEUE_BITS-1:0]   push_queue,
  output logic                    walk_done,
  output logic                    walk_found,
  output logic [ENTRY_BITS-1:0]   walk_depth,

  // refill credits
  output logic                    credit0_valid,
  output logic [QUEUE_BITS-1:0]   credit0_queue,
  output logic                    credit1_valid,
  output logic [QUEUE_BITS-1:0]   credit1_queue,

  // status
  output logic [1:0]              freed_count,
  output logic                    hold_ingress,
  output logic                    hold_egress,
  output logic                    parity_error,
  output logic                    overflow_error
);

  // The reset is registered here, because the port's budget leaves too little for its fanout.
  // The bank comes out of reset a cycle after the port.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // bank input register
  logic                              in_push_valid;
  logic                              in_limit_valid;
  logic [1:0]                        in_push_op;
  logic [QUEUE_BITS-1:0]             in_push_queue;
  logic [1:0]                        in_deq_valid;
  logic [1:0][QUEUE_BITS-1:0]        in_deq_queue;
  logic [1:0]                        in_enq_valid;
  logic [1:0][1:0]                   in_enq_op;
  logic [1:0][QUEUE_BITS-1:0]        in_enq_queue;
  logic [1:0]                        in_enq_start;
  logic [1:0]                        in_enq_end;
  logic                              in_inject;
  logic [4:0][QUEUES-1:0]            in_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_push_valid <= 1'b0;
      in_limit_valid <= 1'b0;
      in_deq_valid <= '0;
      in_enq_valid <= '0;
      in_inject <= 1'b0;
    end else begin
      in_push_valid <= push_valid && push_op != PUSH_OP_LIMIT;
      // a walk limit carries its depth in the queue field and never enters the table
      in_limit_valid <= push_valid && push_op == PUSH_OP_LIMIT;
      in_deq_valid <= {deq1_valid, deq0_valid};
      in_enq_valid <= {enq1_valid, enq0_valid};
      in_inject <= inject_parity;
    end
  end

  always_ff @(posedge clk) begin
    in_push_op <= push_op;
    in_push_queue <= push_queue;
    in_deq_queue <= {deq1_queue, deq0_queue};
    in_enq_op <= {enq1_op, enq0_op};
    in_enq_queue <= {enq1_queue, enq0_queue};
    in_enq_start <= {enq1_start, enq0_start};
    in_enq_end <= {enq1_end, enq0_end};
    for (int q = 0; q < QUEUES; q++) begin
      in_select[0][q] <= push_queue == QUEUE_BITS'(q);
      in_select[1][q] <= deq0_queue == QUEUE_BITS'(q);
      in_select[2][q] <= deq1_queue == QUEUE_BITS'(q);
      in_select[3][q] <= enq0_queue == QUEUE_BITS'(q);
      in_select[4][q] <= enq1_queue == QUEUE_BITS'(q);
    end
  end

  // update stage registers, holding the batch whose rows the table read last cycle
  logic                              up_push_valid;
  logic                              up_limit_valid;
  logic [1:0]                        up_push_op;
  logic [QUEUE_BITS-1:0]             up_push_queue;
  logic [1:0]                        up_deq_valid;
  logic [1:0][QUEUE_BITS-1:0]        up_deq_queue;
  logic [1:0]                        up_enq_valid;
  logic [1:0][1:0]                   up_enq_op;
  logic [1:0][QUEUE_BITS-1:0]        up_enq_queue;
  logic [1:0]                        up_enq_start;
  logic [1:0]                        up_enq_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      up_push_valid <= 1'b0;
      up_limit_valid <= 1'b0;
      up_deq_valid <= '0;
      up_enq_valid <= '0;
    end else begin
      up_push_valid <= in_push_valid;
      up_limit_valid <= in_limit_valid;
      up_deq_valid <= in_deq_valid;
      up_enq_valid <= in_enq_valid;
    end
  end

  always_ff @(posedge clk) begin
    up_push_op <= in_push_op;
    up_push_queue <= in_push_queue;
    up_deq_queue <= in_deq_queue;
    up_enq_op <= in_enq_op;
    up_enq_queue <= in_enq_queue;
    up_enq_start <= in_enq_start;
    up_enq_end <= in_enq_end;
  end

  logic [1:0] up_link;
  logic [1:0] link_count;
  logic       up_unlink;

  assign up_link[0] = up_enq_valid[0] && up_enq_op[0] == ENQ_OP_LINK;
  assign up_link[1] = up_enq_valid[1] && up_enq_op[1] == ENQ_OP_LINK;
  assign link_count = 2'(up_link[0]) + 2'(up_link[1]);
  assign up_unlink = up_push_valid && up_push_op == PUSH_OP_UNLINK;

  // units
  logic [1:0]                        alloc_valid;
  logic [1:0][ENTRY_BITS-1:0]        alloc_entry;

  logic [QUEUE_BITS-1:0]             tail_next_queue;
  logic [1:0]                        refill_next_valid;
  logic [1:0][QUEUE_BITS-1:0]        refill_next_queue;
  logic [1:0]                        arrive_valid;
  logic [1:0][QUEUE_BITS-1:0]        arrive_queue;
  logic [1:0][ENTRY_BITS-1:0]        arrive_source;
  logic [1:0][1:0]                   arrive_epoch;
  logic [1:0][ENTRY_BITS-1:0]        arrive_next;
  logic [1:0][2:0]                   arrive_flags;
  logic [1:0]                        arrive_error;
  logic [1:0]                        offer_valid;
  logic [1:0][QUEUE_BITS-1:0]        offer_queue;
  logic [1:0][QUEUES-1:0]            offer_select;
  logic [QUEUE_BITS-1:0]             tail_look_queue;
  logic [QUEUES-1:0]                 tail_look_select;
  logic [1:0]                        offer_blocked;
  logic [1:0][2:0]                   refill_held;
  logic                              tail_land_valid;
  logic [QUEUE_BITS-1:0]             tail_land_queue;
  logic [ENTRY_BITS-1:0]             tail_land_entry;
  logic [ENTRY_BITS-1:0]             tail_land_prev;
  logic [2:0]                        tail_land_flags;
  logic                              tail_land_error;
  logic [1:0]                        refill_land_valid;
  logic [1:0][QUEUE_BITS-1:0]        refill_land_queue;
  logic [1:0][ENTRY_BITS-1:0]        refill_land_source;
  logic [1:0][1:0]                   refill_land_epoch;
  logic [1:0][ENTRY_BITS-1:0]        refill_land_next;
  logic [1:0][2:0]                   refill_land_flags;
  logic [1:0]                        refill_land_error;

  logic [1:0]                        deq_rsp_valid;
  logic [1:0][ENTRY_BITS-1:0]        deq_rsp_entry;
  logic [1:0][2:0]                   deq_rsp_flags;
  logic [1:0]                        deq_rsp_error;
  logic [1:0]                        enq_rsp_valid;
  logic [1:0][ENTRY_BITS-1:0]        enq_rsp_entry;
  logic [1:0]                        enq_rsp_ready;
  logic [1:0]                        credit_valid;
  logic [1:0][QUEUE_BITS-1:0]        credit_queue;

  logic [3:0]                        refill_issue_valid_now;
  logic [3:0][QUEUE_BITS-1:0]        refill_issue_queue_now;
  logic [3:0][ENTRY_BITS-1:0]        refill_issue_source_now;
  logic [3:0][1:0]                   refill_issue_epoch_now;
  logic [4:0]                        free_valid_now;
  logic [4:0][ENTRY_BITS-1:0]        free_entry_now;
  logic                              append_valid;
  logic [ENTRY_BITS-1:0]             append_entry;
  logic [ENTRY_BITS-1:0]             append_pointer;
  logic [1:0]                        write_valid_now;
  logic [1:0][ENTRY_BITS-1:0]        write_entry_now;
  logic [1:0]                        write_own_now;
  logic [1:0][ENTRY_BITS-1:0]        write_pointer_now;
  logic [1:0][2:0]                   write_link_flags_now;
  logic [1:0][ENTRY_BITS-1:0]        write_prev_now;
  logic [1:0]                        write_start_now;
  logic [3:0]                        refill_issue_valid;
  logic [3:0][QUEUE_BITS-1:0]        refill_issue_queue;
  logic [3:0][ENTRY_BITS-1:0]        refill_issue_source;
  logic [3:0][1:0]                   refill_issue_epoch;
  logic                              tail_issue_valid;
  logic [QUEUE_BITS-1:0]             tail_issue_queue;
  logic [ENTRY_BITS-1:0]             tail_issue_entry;

  logic [4:0]                        free_valid;
  logic [4:0][ENTRY_BITS-1:0]        free_entry;

  logic [2:0]                        write_valid;
  logic [2:0][ENTRY_BITS-1:0]        write_entry;
  logic [2:0]                        write_own;
  logic [2:0][ENTRY_BITS-1:0]        write_pointer;
  logic [2:0][2:0]                   write_link_flags;
  logic [2:0][ENTRY_BITS-1:0]        write_prev;
  logic [2:0]                        write_start;
  logic [2:0][1:0]                   write_parity;

  logic                              walk_start_valid;
  logic [ENTRY_BITS:0]               walk_start_count;
  logic [2:0]                        walk_start_flags;
  logic [ENTRY_BITS-1:0]             walk_start_prev;
  logic                              walk_start_pending;
  logic                              tail_update_valid;
  logic [ENTRY_BITS-1:0]             tail_update_prev;
  logic [2:0]                        tail_update_flags;
  logic                              tail_update_error;
  logic                              walk_read_valid;
  logic [ENTRY_BITS-1:0]             walk_read_entry;
  logic                              walk_land_valid;
  logic [ENTRY_BITS-1:0]             walk_land_prev;
  logic [2:0]                        walk_land_flags;
  logic                              walk_land_error;

  logic [MACROS-1:0]                 pop_request;
  logic [MACROS-1:0][ENTRY_BITS-1:0] pop_entry;
  logic [MACROS-1:0]                 pop_grant;
  logic [MACROS-1:0]                 pop_land_valid;
  logic [MACROS-1:0][ENTRY_BITS-1:0] pop_land_next;
  logic [MACROS-1:0]                 pop_land_error;

  logic [MACROS-1:0][4:0]            write_queue_count;
  logic [1:0][5:0]                   read_queue_count;
  logic                              allocation_low;
  logic [6:0]                        recycle_count;

  logic                              table_parity_error;
  logic                              table_overflow;
  logic                              free_parity_error;
  logic                              free_overflow;
  logic                              walk_parity_error;
  logic                              scheduler_overflow;

  // the queue of the next tail landing, decoded for the row read
  always_ff @(posedge clk) begin
    tail_look_queue <= tail_next_queue;
    for (int q = 0; q < QUEUES; q++) begin
      tail_look_select[q] <= tail_next_queue == QUEUE_BITS'(q);
    end
  end

  sublist_table u_table (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .look_queue          ({in_enq_queue, in_deq_queue, in_push_queue, offer_queue, tail_look_queue}),
    .look_select         ({in_select, offer_select, tail_look_select}),
    .push_valid          (up_push_valid),
    .push_op             (up_push_op),
    .push_queue          (up_push_queue),
    .deq_valid           (up_deq_valid),
    .deq_queue           (up_deq_queue),
    .enq_valid           (up_enq_valid),
    .enq_op              (up_enq_op),
    .enq_queue           (up_enq_queue),
    .enq_start           (up_enq_start),
    .enq_end             (up_enq_end),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .tail_land_valid     (tail_land_valid),
    .tail_land_queue     (tail_land_queue),
    .tail_land_entry     (tail_land_entry),
    .tail_land_prev      (tail_land_prev),
    .tail_land_flags     (tail_land_flags),
    .tail_land_error     (tail_land_error),
    .refill_land_valid   (refill_land_valid),
    .refill_land_queue   (refill_land_queue),
    .refill_land_source  (refill_land_source),
    .refill_land_epoch   (refill_land_epoch),
    .refill_land_next    (refill_land_next),
    .refill_land_flags   (refill_land_flags),
    .refill_land_error   (refill_land_error),
    .deq_rsp_valid       (deq_rsp_valid),
    .deq_rsp_entry       (deq_rsp_entry),
    .deq_rsp_flags       (deq_rsp_flags),
    .deq_rsp_error       (deq_rsp_error),
    .enq_rsp_valid       (enq_rsp_valid),
    .enq_rsp_entry       (enq_rsp_entry),
    .enq_rsp_ready       (enq_rsp_ready),
    .credit_valid        (credit_valid),
    .credit_queue        (credit_queue),
    .refill_issue_valid  (refill_issue_valid_now),
    .refill_issue_queue  (refill_issue_queue_now),
    .refill_issue_source (refill_issue_source_now),
    .refill_issue_epoch  (refill_issue_epoch_now),
    .tail_issue_valid    (tail_issue_valid),
    .tail_issue_queue    (tail_issue_queue),
    .tail_issue_entry    (tail_issue_entry),
    .free_valid          (free_valid_now),
    .free_entry          (free_entry_now),
    .write_valid         (write_valid_now),
    .write_entry         (write_entry_now),
    .write_own           (write_own_now),
    .write_pointer       (write_pointer_now),
    .write_link_flags    (write_link_flags_now),
    .write_prev          (write_prev_now),
    .write_start         (write_start_now),
    .walk_start_valid    (walk_start_valid),
    .walk_start_count    (walk_start_count),
    .walk_start_flags    (walk_start_flags),
    .walk_start_prev     (walk_start_prev),
    .walk_start_pending  (walk_start_pending),
    .tail_update_valid   (tail_update_valid),
    .tail_update_prev    (tail_update_prev),
    .tail_update_flags   (tail_update_flags),
    .tail_update_error   (tail_update_error),
    .parity_error        (table_parity_error),
    .overflow            (table_overflow)
  );

  // Refill reads, frees and field writes leave the table and the free list through a
  // register, to keep the queue insertion out of the update loop. Reads and writes are
  // delayed alike, so a read still sees every write queued before it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_issue_valid <= '0;
      free_valid <= '0;
      write_valid <= '0;
    end else begin
      write_valid[2] <= append_valid;
      refill_issue_valid <= refill_issue_valid_now;
      free_valid <= free_valid_now;
      write_valid[1:0] <= write_valid_now;
    end
  end

  always_ff @(posedge clk) begin
    refill_issue_queue <= refill_issue_queue_now;
    refill_issue_source <= refill_issue_source_now;
    refill_issue_epoch <= refill_issue_epoch_now;
    free_entry <= free_entry_now;
    write_entry[1:0] <= write_entry_now;
    write_entry[2] <= append_entry;
    write_pointer[2] <= append_pointer;
    write_own[1:0] <= write_own_now;
    write_pointer[1:0] <= write_pointer_now;
    write_link_flags[1:0] <= write_link_flags_now;
    write_prev[1:0] <= write_prev_now;
    write_start[1:0] <= write_start_now;
    for (int i = 0; i < 2; i++) begin
      write_parity[i] <= {^write_prev_now[i], ^{write_link_flags_now[i], write_pointer_now[i]}};
    end
    write_parity[2] <= {1'b0, ^append_pointer};
  end

  // the chain append is the third write; field parity is taken before the register
  assign write_own[2] = 1'b0;
  assign write_link_flags[2] = 3'b000;
  assign write_prev[2] = '0;
  assign write_start[2] = 1'b0;

  free_list u_free (
    .clk               (clk),
    .rst_n             (reset_n),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .link_count        (link_count),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .write_queue_count (write_queue_count),
    .append_valid      (append_valid),
    .append_entry      (append_entry),
    .append_pointer    (append_pointer),
    .pop_request       (pop_request),
    .pop_entry         (pop_entry),
    .pop_grant         (pop_grant),
    .pop_land_valid    (pop_land_valid),
    .pop_land_next     (pop_land_next),
    .pop_land_error    (pop_land_error),
    .freed_count       (freed_count),
    .allocation_low    (allocation_low),
    .recycle_count     (recycle_count),
    .parity_error      (free_parity_error),
    .overflow          (free_overflow)
  );

  link_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (reset_n),
    .inject_parity       (in_inject),
    .refill_issue_valid  (refill_issue_valid),
    .refill_issue_queue  (refill_issue_queue),
    .refill_issue_source (refill_issue_source),
    .refill_issue_epoch  (refill_issue_epoch),
    .tail_issue_valid    (tail_issue_valid),
    .tail_issue_queue    (tail_issue_queue),
    .tail_issue_entry    (tail_issue_entry),
    .walk_issue_valid    (walk_read_valid),
    .walk_issue_entry    (walk_read_entry),
    .refill_held         (refill_held),
    .pop_request         (pop_request),
    .pop_entry           (pop_entry),
    .pop_grant           (pop_grant),
    .write_valid         (write_valid),
    .write_entry         (write_entry),
    .write_own           (write_own),
    .write_pointer       (write_pointer),
    .write_link_flags    (write_link_flags),
    .write_prev          (write_prev),
    .write_start         (write_start),
    .write_parity        (write_parity),
    .tail_next_queue     (tail_next_queue),
    .refill_next_valid   (refill_next_valid),
    .refill_next_queue   (refill_next_queue),
    .tail_land_valid     (tail_land_valid),
    .tail_land_queue     (tail_land_queue),
    .tail_land_entry     (tail_land_entry),
    .tail_land_prev      (tail_land_prev),
    .tail_land_flags     (tail_land_flags),
    .tail_land_error     (tail_land_error),
    .refill_land_valid   (arrive_valid),
    .refill_land_queue   (arrive_queue),
    .refill_land_source  (arrive_source),
    .refill_land_epoch   (arrive_epoch),
    .refill_land_next    (arrive_next),
    .refill_land_flags   (arrive_flags),
    .refill_land_error   (arrive_error),
    .walk_land_valid     (walk_land_valid),
    .walk_land_prev      (walk_land_prev),
    .walk_land_flags     (walk_land_flags),
    .walk_land_error     (walk_land_error),
    .pop_land_valid      (pop_land_valid),
    .pop_land_next       (pop_land_next),
    .pop_land_error      (pop_land_error),
    .write_queue_count   (write_queue_count),
    .read_queue_count    (read_queue_count),
    .overflow            (scheduler_overflow)
  );

  // A refill landing that would meet an operation on its queue is held back a cycle, so
  // landings stay out of the update chain.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      offer_blocked[t] = (in_push_valid && in_push_queue == offer_queue[t])
                         || (in_deq_valid[0] && in_deq_queue[0] == offer_queue[t])
                         || (in_deq_valid[1] && in_deq_queue[1] == offer_queue[t])
                         || (in_enq_valid[0] && in_enq_queue[0] == offer_queue[t])
                         || (in_enq_valid[1] && in_enq_queue[1] == offer_queue[t]);
    end
    offer_blocked[1] = offer_blocked[1]
                       || (offer_valid[0] && !offer_blocked[0] && offer_queue[0] == offer_queue[1]);
  end

  for (genvar t = 0; t < 2; t++) begin : g_refill
    refill_buffer u_buffer (
      .clk           (clk),
      .rst_n         (reset_n),
      .arrive_valid  (arrive_valid[t]),
      .arrive_queue  (arrive_queue[t]),
      .arrive_source (arrive_source[t]),
      .arrive_epoch  (arrive_epoch[t]),
      .arrive_next   (arrive_next[t]),
      .arrive_flags  (arrive_flags[t]),
      .arrive_error  (arrive_error[t]),
      .coming_valid  (refill_next_valid[t]),
      .coming_queue  (refill_next_queue[t]),
      .offer_valid   (offer_valid[t]),
      .offer_queue   (offer_queue[t]),
      .offer_select  (offer_select[t]),
      .offer_blocked (offer_blocked[t]),
      .land_valid    (refill_land_valid[t]),
      .land_queue    (refill_land_queue[t]),
      .land_source   (refill_land_source[t]),
      .land_epoch    (refill_land_epoch[t]),
      .land_next     (refill_land_next[t]),
      .land_flags    (refill_land_flags[t]),
      .land_error    (refill_land_error[t]),
      .held_count    (refill_held[t])
    );
  end

  // The walker starts a cycle after the pushout slot. The start count already leaves out the
  // dequeues of that cycle, and a link in that cycle ends the walk at once.
  logic                              walk_begin;
  logic [QUEUE_BITS-1:0]             walk_begin_queue;
  logic [ENTRY_BITS:0]               walk_begin_count;
  logic [2:0]                        walk_begin_flags;
  logic [ENTRY_BITS-1:0]             walk_begin_prev;
  logic                              walk_begin_pending;
  logic                              walk_begin_linked;
  logic                              walk_limit;
  logic [3:0]                        walk_limit_depth;
  logic                              tail_updated;
  logic [QUEUE_BITS-1:0]             tail_updated_queue;
  logic [ENTRY_BITS-1:0]             tail_updated_prev;
  logic [2:0]                        tail_updated_flags;
  logic                              tail_updated_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_begin <= 1'b0;
      walk_limit <= 1'b0;
      tail_updated <= 1'b0;
    end else begin
      walk_begin <= walk_start_valid;
      walk_limit <= up_limit_valid;
      tail_updated <= tail_update_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] dequeued;
    dequeued = 2'(up_deq_valid[0] && up_deq_queue[0] == up_push_queue)
               + 2'(up_deq_valid[1] && up_deq_queue[1] == up_push_queue);
    walk_begin_queue <= up_push_queue;
    walk_begin_count <= walk_start_count > (ENTRY_BITS + 1)'(dequeued)
                        ? walk_start_count - (ENTRY_BITS + 1)'(dequeued) : '0;
    walk_begin_flags <= walk_start_flags;
    walk_begin_prev <= walk_start_prev;
    walk_begin_pending <= walk_start_pending;
    walk_limit_depth <= up_push_queue[3:0];
    walk_begin_linked <= (up_link[0] && up_enq_queue[0] == up_push_queue)
                         || (up_link[1] && up_enq_queue[1] == up_push_queue);
    tail_updated_queue <= tail_land_queue;
    tail_updated_prev <= tail_update_prev;
    tail_updated_flags <= tail_update_flags;
    tail_updated_error <= tail_update_error;
  end

  // walk reads land through one more register, because walks are not in a hurry
  logic                              walk_landed;
  logic [ENTRY_BITS-1:0]             walk_landed_prev;
  logic [2:0]                        walk_landed_flags;
  logic                              walk_landed_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_landed <= 1'b0;
    end else begin
      walk_landed <= walk_land_valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_landed_prev <= walk_land_prev;
    walk_landed_flags <= walk_land_flags;
    walk_landed_error <= walk_land_error;
  end

  list_walker u_walker (
    .clk               (clk),
    .rst_n             (reset_n),
    .start_valid       (walk_begin),
    .start_queue       (walk_begin_queue),
    .start_count       (walk_begin_count),
    .start_flags       (walk_begin_flags),
    .start_prev        (walk_begin_prev),
    .start_pending     (walk_begin_pending),
    .start_linked      (walk_begin_linked),
    .limit_valid       (walk_limit),
    .limit_depth       (walk_limit_depth),
    .tail_update_valid (tail_updated),
    .tail_update_queue (tail_updated_queue),
    .tail_update_prev  (tail_updated_prev),
    .tail_update_flags (tail_updated_flags),
    .tail_update_error (tail_updated_error),
    .deq_valid         (up_deq_valid),
    .deq_queue         (up_deq_queue),
    .unlink_valid      (up_unlink),
    .unlink_queue      (up_push_queue),
    .link_valid        (up_link),
    .link_queue        (up_enq_queue),
    .read_valid        (walk_read_valid),
    .read_entry        (walk_read_entry),
    .land_valid        (walk_landed),
    .land_prev         (walk_landed_prev),
    .land_flags        (walk_landed_flags),
    .land_error        (walk_landed_error),
    .walk_done         (walk_done),
    .walk_found        (walk_found),
    .walk_depth        (walk_depth),
    .parity_error      (walk_parity_error)
  );

  // bank output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deq0_rsp_valid <= 1'b0;
      deq1_rsp_valid <= 1'b0;
      enq0_rsp_valid <= 1'b0;
      enq1_rsp_valid <= 1'b0;
    end else begin
      deq0_rsp_valid <= deq_rsp_valid[0];
      deq1_rsp_valid <= deq_rsp_valid[1];
      enq0_rsp_valid <= enq_rsp_valid[0];
      enq1_rsp_valid <= enq_rsp_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    deq0_rsp_entry <= deq_rsp_entry[0];
    deq0_rsp_start <= deq_rsp_flags[0][FLAG_START];
    deq0_rsp_end <= deq_rsp_flags[0][FLAG_END];
    deq0_rsp_trunc <= deq_rsp_flags[0][FLAG_TRUNC];
    deq0_rsp_error <= deq_rsp_error[0];
    deq1_rsp_entry <= deq_rsp_entry[1];
    deq1_rsp_start <= deq_rsp_flags[1][FLAG_START];
    deq1_rsp_end <= deq_rsp_flags[1][FLAG_END];
    deq1_rsp_trunc <= deq_rsp_flags[1][FLAG_TRUNC];
    deq1_rsp_error <= deq_rsp_error[1];
    enq0_rsp_entry <= enq_rsp_entry[0];
    enq0_rsp_ready <= enq_rsp_ready[0];
    enq0_rsp_queue <= up_enq_queue[0];
    enq1_rsp_entry <= enq_rsp_entry[1];
    enq1_rsp_ready <= enq_rsp_ready[1];
    enq1_rsp_queue <= up_enq_queue[1];
  end

  // Refill reads issued and not landed, stale ones included. Issues are taken from their
  // register and landings a cycle late to match, to keep the count off the update path. The
  // hold compares the next count, so that it is no later than a count of the table's issues.
  logic [1:0] refill_landed;
  logic [5:0] refill_flight;
  logic [5:0] refill_flight_next;

  assign refill_flight_next = refill_flight + 6'(refill_issue_valid[0]) + 6'(refill_issue_valid[1])
                              + 6'(refill_issue_valid[2]) + 6'(refill_issue_valid[3])
                              - 6'(refill_landed[0]) - 6'(refill_landed[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_landed <= '0;
      refill_flight <= '0;
    end else begin
      refill_landed <= refill_land_valid;
      refill_flight <= refill_flight_next;
    end
  end

  // credits, holds and errors
  logic read_backlog;
  logic write_ingress_level;
  logic write_egress_level;

  assign read_backlog = refill_flight_next >= 6'd15;

  always_comb begin
    write_ingress_level = 1'b0;
    write_egress_level = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      write_ingress_level = write_ingress_level || write_queue_count[m] >= 5'd4;
      write_egress_level = write_egress_level || write_queue_count[m] >= 5'd6;
    end
  end

  // Hold levels. A hold register set at edge c+1 lowers the top's ready in port cycle c+3,
  // so requests accepted up to c+2 still reach the input register, enqueues up to edge c+7
  // and dequeues up to c+6. A batch in the input register at edge e reaches the write and
  // read queue counts at e+3, so a count that passes its level in cycle c still takes 10
  // enqueue batches or 9 dequeue batches. Each queue drains one entry a cycle.
  //
  // Write queue, 16 deep, ingress level 4. A link writes only its old tail and a mark only
  // its prev, so a batch writes at most two entries, whatever allocation had to choose from.
  // The chain append adds a third, and only into a queue that was empty two cycles before.
  // Unlinks, dequeues and walks write nothing. A queue holds at most 5 in the cycle it passes
  // the level (3 + 2 + 1 append - 1 drained), and gains 10 x (2 - 1) from the batches still
  // to come and one append decided while it was empty, 16 in all.
  //
  // Refill reads in flight, egress level 15. A refill read is counted from its issue to its
  // landing, stale ones included, so the count bounds the fill of either refill queue of 32.
  // Only a dequeue adds to it: a landing that reads on for the next slot replaces itself, and
  // unlinks, walks and pops issue no refill. Stalls of a queue head (a tail read on its macro,
  // a full landing buffer) therefore cannot raise it. The next count is a stage ahead of the
  // read queue counts, so 8 dequeue batches follow the cycle it passes the level, and it
  // stays within 14 + 2 + 8 x 2 = 32. Reads that wait for nothing are counted for the read
  // pipeline's latency too, so the level sits above the count that two dequeues a cycle keep
  // while both halves serve one read a cycle each.
  //
  // Recycle fifo, 64 deep, egress level 36. This level is not derived. Up to 6 entries come
  // in the crossing cycle, 2 with each of the 9 dequeue batches, one with each unlink and one
  // with the landing of each counted refill that holds its source, more than the 28 above the
  // level. Allocation takes entries only for links, and appends of one macro's entries wait
  // for its write queue to be idle, so they run at one every two cycles. Unlinks are never
  // held, and those of one macro's entries at one a cycle with no links fill the fifo.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit0_valid <= 1'b0;
      credit1_valid <= 1'b0;
      hold_ingress <= 1'b0;
      hold_egress <= 1'b0;
      parity_error <= 1'b0;
      overflow_error <= 1'b0;
    end else begin
      credit0_valid <= credit_valid[0];
      credit1_valid <= credit_valid[1];
      hold_ingress <= allocation_low || write_ingress_level;
      hold_egress <= read_backlog || write_egress_level || recycle_count >= 7'd36;
      parity_error <= table_parity_error || free_parity_error || walk_parity_error;
      overflow_error <= table_overflow || free_overflow || scheduler_overflow;
    end
  end

  always_ff @(posedge clk) begin
    credit0_queue <= credit_queue[0];
    credit1_queue <= credit_queue[1];
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

`ifndef SYNTHESIS
  logic       reset_seen = 1'b0;
  logic [3:0] reset_low_cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (reset_n !== 1'b0) begin
      reset_low_cycles <= 4'd0;
    end else if (reset_low_cycles != 4'd7) begin
      reset_low_cycles <= reset_low_cycles + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // every queued refill read is counted in flight
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    int'(read_queue_count[0]) + int'(read_queue_count[1]) <= int'(refill_flight))
    else $error("refill read queued but not counted in flight");
`endif

endmodule
