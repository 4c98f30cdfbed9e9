`timescale 1ps/1ps

module xcheck_link_bank_tb;
  import mmu_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 40;
  localparam int IDLE_CYCLES = 100;
  localparam int DRAIN_CYCLES = 60;
  localparam int ANSWER_LIMIT = 200;
  localparam int REPORTS_PER_SIGNAL = 3;
  localparam int LINKED_QUEUES = 8;
  localparam int CELLS_PER_QUEUE = 3;
  localparam int PUSHED_QUEUE = 40;
  localparam int PUSHED_CELLS = 6;
  localparam int UNLINKS = 2;

  logic clk;
  logic rst_n;

  logic                    inject_parity;
  logic [BANK_CHAINS-1:0]  scan_out;
  logic                    enq0_valid;
  logic [1:0]              enq0_op;
  logic [QUEUE_BITS-1:0]   enq0_queue;
  logic                    enq0_start;
  logic                    enq0_end;
  logic                    enq0_rsp_valid;
  logic [ENTRY_BITS-1:0]   enq0_rsp_entry;
  logic                    enq0_rsp_ready;
  logic [QUEUE_BITS-1:0]   enq0_rsp_queue;
  logic                    enq1_valid;
  logic [1:0]              enq1_op;
  logic [QUEUE_BITS-1:0]   enq1_queue;
  logic                    enq1_start;
  logic                    enq1_end;
  logic                    enq1_rsp_valid;
  logic [ENTRY_BITS-1:0]   enq1_rsp_entry;
  logic                    enq1_rsp_ready;
  logic [QUEUE_BITS-1:0]   enq1_rsp_queue;
  logic                    deq0_valid;
  logic [QUEUE_BITS-1:0]   deq0_queue;
  logic                    deq0_rsp_valid;
  logic [ENTRY_BITS-1:0]   deq0_rsp_entry;
  logic                    deq0_rsp_start;
  logic                    deq0_rsp_end;
  logic                    deq0_rsp_trunc;
  logic                    deq0_rsp_error;
  logic                    deq1_valid;
  logic [QUEUE_BITS-1:0]   deq1_queue;
  logic                    deq1_rsp_valid;
  logic [ENTRY_BITS-1:0]   deq1_rsp_entry;
  logic                    deq1_rsp_start;
  logic                    deq1_rsp_end;
  logic                    deq1_rsp_trunc;
  logic                    deq1_rsp_error;
  logic                    push_valid;
  logic [1:0]              push_op;
  logic [QUEUE_BITS-1:0]   push_queue;
  logic                    walk_done;
  logic                    walk_found;
  logic [ENTRY_BITS-1:0]   walk_depth;
  logic                    credit0_valid;
  logic [QUEUE_BITS-1:0]   credit0_queue;
  logic                    credit1_valid;
  logic [QUEUE_BITS-1:0]   credit1_queue;
  logic [1:0]              freed_count;
  logic                    hold_ingress;
  logic                    hold_egress;
  logic                    parity_error;
  logic                    overflow_error;

  link_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .inject_parity  (inject_parity),
    .enq0_valid     (enq0_valid),
    .enq0_op        (enq0_op),
    .enq0_queue     (enq0_queue),
    .enq0_start     (enq0_start),
    .enq0_end       (enq0_end),
    .enq0_rsp_valid (enq0_rsp_valid),
    .enq0_rsp_entry (enq0_rsp_entry),
    .enq0_rsp_ready (enq0_rsp_ready),
    .enq0_rsp_queue (enq0_rsp_queue),
    .enq1_valid     (enq1_valid),
    .enq1_op        (enq1_op),
    .enq1_queue     (enq1_queue),
    .enq1_start     (enq1_start),
    .enq1_end       (enq1_end),
    .enq1_rsp_valid (enq1_rsp_valid),
    .enq1_rsp_entry (enq1_rsp_entry),
    .enq1_rsp_ready (enq1_rsp_ready),
    .enq1_rsp_queue (enq1_rsp_queue),
    .deq0_valid     (deq0_valid),
    .deq0_queue     (deq0_queue),
    .deq0_rsp_valid (deq0_rsp_valid),
    .deq0_rsp_entry (deq0_rsp_entry),
    .deq0_rsp_start (deq0_rsp_start),
    .deq0_rsp_end   (deq0_rsp_end),
    .deq0_rsp_trunc (deq0_rsp_trunc),
    .deq0_rsp_error (deq0_rsp_error),
    .deq1_valid     (deq1_valid),
    .deq1_queue     (deq1_queue),
    .deq1_rsp_valid (deq1_rsp_valid),
    .deq1_rsp_entry (deq1_rsp_entry),
    .deq1_rsp_start (deq1_rsp_start),
    .deq1_rsp_end   (deq1_rsp_end),
    .deq1_rsp_trunc (deq1_rsp_trunc),
    .deq1_rsp_error (deq1_rsp_error),
    .push_valid     (push_valid),
    .push_op        (push_op),
    .push_queue     (push_queue),
    .walk_done      (walk_done),
    .walk_found     (walk_found),
    .walk_depth     (walk_depth),
    .credit0_valid  (credit0_valid),
    .credit0_queue  (credit0_queue),
    .credit1_valid  (credit1_valid),
    .credit1_queue  (credit1_queue),
    .freed_count    (freed_count),
    .hold_ingress   (hold_ingress),
    .hold_egress    (hold_egress),
    .parity_error   (parity_error),
    .overflow_error (overflow_error)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #425 clk = 1'b1;
      #426 clk = 1'b0;
    end
  end

  // control outputs; data counts only under its valid
  localparam int WATCHED = 17;
  logic unknown [WATCHED];
  string watched_name [WATCHED] = '{
    "enq0_rsp_valid", "enq0_rsp_ready, entry and queue (valid)",
    "enq1_rsp_valid", "enq1_rsp_ready, entry and queue (valid)",
    "deq0_rsp_valid", "deq0_rsp entry and flags (valid)",
    "deq1_rsp_valid", "deq1_rsp entry and flags (valid)",
    "walk_done", "walk_found and walk_depth (done)",
    "credit0_valid", "credit0_queue (valid)", "credit1_valid", "credit1_queue (valid)",
    "freed_count", "hold_ingress, hold_egress, parity_error and overflow_error", "scan_out"
  };

  always_comb begin
    unknown[0] = $isunknown(enq0_rsp_valid);
    unknown[1] = enq0_rsp_valid !== 1'b0 && $isunknown({enq0_rsp_ready, enq0_rsp_entry, enq0_rsp_queue});
    unknown[2] = $isunknown(enq1_rsp_valid);
    unknown[3] = enq1_rsp_valid !== 1'b0 && $isunknown({enq1_rsp_ready, enq1_rsp_entry, enq1_rsp_queue});
    unknown[4] = $isunknown(deq0_rsp_valid);
    unknown[5] = deq0_rsp_valid !== 1'b0
                 && $isunknown({deq0_rsp_entry, deq0_rsp_start, deq0_rsp_end, deq0_rsp_trunc, deq0_rsp_error});
    unknown[6] = $isunknown(deq1_rsp_valid);
    unknown[7] = deq1_rsp_valid !== 1'b0
                 && $isunknown({deq1_rsp_entry, deq1_rsp_start, deq1_rsp_end, deq1_rsp_trunc, deq1_rsp_error});
    unknown[8] = $isunknown(walk_done);
    unknown[9] = walk_done !== 1'b0 && $isunknown({walk_found, walk_depth});
    unknown[10] = $isunknown(credit0_valid);
    unknown[11] = credit0_valid !== 1'b0 && $isunknown(credit0_queue);
    unknown[12] = $isunknown(credit1_valid);
    unknown[13] = credit1_valid !== 1'b0 && $isunknown(credit1_queue);
    unknown[14] = $isunknown(freed_count);
    unknown[15] = $isunknown({hold_ingress, hold_egress, parity_error, overflow_error});
    unknown[16] = $isunknown(scan_out);
  end

  int cycle;
  int release_cycle;
  int check_start;
  int last_unknown_cycle;
  bit checking;
  int unknown_count [WATCHED];
  int errors;

  always @(negedge clk) begin
    cycle++;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index]) begin
        last_unknown_cycle = cycle;
      end
    end
    if (checking) begin
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] < REPORTS_PER_SIGNAL) begin
            $display("X or Z on %s in cycle %0d", watched_name[index], cycle - release_cycle);
          end
          unknown_count[index]++;
        end
      end
    end
  end

  // answers and credits, counted at the falling edge
  int enqueue_requests;
  int enqueue_answers;
  int dequeue_requests;
  int dequeue_answers;
  int walk_requests;
  int walk_answers;
  int credits [QUEUES];

  always @(negedge clk) begin
    if (checking) begin
      enqueue_answers += int'(enq0_rsp_valid === 1'b1) + int'(enq1_rsp_valid === 1'b1);
      dequeue_answers += int'(deq0_rsp_valid === 1'b1) + int'(deq1_rsp_valid === 1'b1);
      walk_answers += int'(walk_done === 1'b1);
      if (enq0_rsp_valid === 1'b1 && enq0_rsp_ready === 1'b1) credits[enq0_rsp_queue]++;
      if (enq1_rsp_valid === 1'b1 && enq1_rsp_ready === 1'b1) credits[enq1_rsp_queue]++;
      if (credit0_valid === 1'b1) credits[credit0_queue]++;
      if (credit1_valid === 1'b1) credits[credit1_queue]++;
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %s", what);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic idle_inputs();
    {enq0_valid, enq0_op, enq0_queue, enq0_start, enq0_end} = '0;
    {enq1_valid, enq1_op, enq1_queue, enq1_start, enq1_end} = '0;
    {deq0_valid, deq0_queue, deq1_valid, deq1_queue} = '0;
    {push_valid, push_op, push_queue} = '0;
    inject_parity = 1'b0;
  endtask

  // one link in each enqueue slot, on two different queues
  task automatic link_pair(input int queue0, input int queue1, input logic start, input logic finish);
    @(negedge clk);
    {enq0_valid, enq0_op, enq0_queue, enq0_start, enq0_end} = {1'b1, ENQ_OP_LINK, QUEUE_BITS'(queue0), start, finish};
    {enq1_valid, enq1_op, enq1_queue, enq1_start, enq1_end} = {1'b1, ENQ_OP_LINK, QUEUE_BITS'(queue1), start, finish};
    enqueue_requests += 2;
    @(negedge clk);
    {enq0_valid, enq0_op, enq0_queue, enq0_start, enq0_end} = '0;
    {enq1_valid, enq1_op, enq1_queue, enq1_start, enq1_end} = '0;
  endtask

  task automatic link_one(input int queue, input logic start, input logic finish);
    @(negedge clk);
    {enq0_valid, enq0_op, enq0_queue, enq0_start, enq0_end} = {1'b1, ENQ_OP_LINK, QUEUE_BITS'(queue), start, finish};
    enqueue_requests++;
    @(negedge clk);
    {enq0_valid, enq0_op, enq0_queue, enq0_start, enq0_end} = '0;
  endtask

  // dequeue a queue against its credits, one request a cycle on alternate slots
  task automatic dequeue_queue(input int queue, input int cells);
    int waited;
    for (int position = 0; position < cells; position++) begin
      waited = 0;
      while (credits[queue] == 0 && waited < ANSWER_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (credits[queue] == 0) begin
        fail($sformatf("no credit for queue %0d after %0d cycles", queue, ANSWER_LIMIT));
        return;
      end
      credits[queue]--;
      @(negedge clk);
      if (position % 2 == 0) begin
        {deq0_valid, deq0_queue} = {1'b1, QUEUE_BITS'(queue)};
      end else begin
        {deq1_valid, deq1_queue} = {1'b1, QUEUE_BITS'(queue)};
      end
      dequeue_requests++;
      @(negedge clk);
      {deq0_valid, deq0_queue, deq1_valid, deq1_queue} = '0;
    end
  endtask

  task automatic push(input logic [1:0] op, input int queue);
    @(negedge clk);
    {push_valid, push_op, push_queue} = {1'b1, op, QUEUE_BITS'(queue)};
    @(negedge clk);
    {push_valid, push_op, push_queue} = '0;
  endtask

  initial begin
    rst_n = 1'b0;
    idle_inputs();
    checking = 1'b0;
    errors = 0;
    foreach (credits[queue]) credits[queue] = 0;

    // the RTL assertions are held off until the reset is known
    $assertoff;
    wait_clk(RESET_CYCLES);
    $asserton;
    rst_n = 1'b1;
    release_cycle = cycle;

    wait_clk(SETTLE_CYCLES);
    $display("control outputs known from cycle %0d after the reset release", last_unknown_cycle + 1 - release_cycle);
    checking = 1'b1;
    check_start = cycle - release_cycle;
    if ({hold_ingress, hold_egress} !== 2'b00) begin
      fail($sformatf("holds %b %0d cycles after the reset release", {hold_ingress, hold_egress}, SETTLE_CYCLES));
    end

    wait_clk(IDLE_CYCLES);

    // single-cell packets on both slots, then all of them back
    for (int position = 0; position < CELLS_PER_QUEUE; position++) begin
      for (int queue = 0; queue < LINKED_QUEUES; queue++) begin
        link_pair(queue, queue + LINKED_QUEUES, 1'b1, 1'b1);
      end
    end

    // a packet for the pushout slot, its tail unlinked and the sub-list walked
    for (int position = 0; position < PUSHED_CELLS; position++) begin
      link_one(PUSHED_QUEUE, position == 0, position == PUSHED_CELLS - 1);
    end
    wait_clk(20);
    for (int queue = 0; queue < 2 * LINKED_QUEUES; queue++) begin
      dequeue_queue(queue, CELLS_PER_QUEUE);
    end
    for (int unlink = 0; unlink < UNLINKS; unlink++) begin
      push(PUSH_OP_UNLINK, PUSHED_QUEUE);
      wait_clk(4);
    end
    wait_clk(10);
    push(PUSH_OP_WALK, PUSHED_QUEUE);
    walk_requests++;

    wait_clk(DRAIN_CYCLES);

    // summary
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] > 0) begin
        fail($sformatf("%s unknown in %0d cycles", watched_name[index], unknown_count[index]));
      end
    end
    if (enqueue_answers != enqueue_requests || dequeue_answers != dequeue_requests || walk_answers != walk_requests) begin
      fail($sformatf("answers: enqueue %0d of %0d, dequeue %0d of %0d, walk %0d of %0d", enqueue_answers,
                     enqueue_requests, dequeue_answers, dequeue_requests, walk_answers, walk_requests));
    end
    $display("xcheck link_bank: cycles %0d to %0d after the reset release checked, %0d links, %0d dequeues, %0d walks, %0d errors",
             check_start, cycle - release_cycle, enqueue_requests, dequeue_requests, walk_requests, errors);
    if (errors > 0) begin
      $error("xcheck failed");
    end
    $finish;
  end

  initial begin
    #(851 * 3000);
    $error("xcheck: time limit");
    $finish;
  end

endmodule
