`timescale 1ns/1ps

module bank_port_tb;
  import mmu_pkg::*;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [BANK_CHAINS-1:0] scan_in;
  logic [BANK_CHAINS-1:0] scan_out;
  logic                   inject_parity;

  logic                  enq0_valid;
  logic [1:0]            enq0_op;
  logic [QUEUE_BITS-1:0] enq0_queue;
  logic                  enq0_start;
  logic                  enq0_end;
  logic                  enq0_rsp_valid;
  logic [ENTRY_BITS-1:0] enq0_rsp_entry;
  logic                  enq0_rsp_ready;
  logic [QUEUE_BITS-1:0] enq0_rsp_queue;
  logic                  enq1_valid;
  logic [1:0]            enq1_op;
  logic [QUEUE_BITS-1:0] enq1_queue;
  logic                  enq1_start;
  logic                  enq1_end;
  logic                  enq1_rsp_valid;
  logic [ENTRY_BITS-1:0] enq1_rsp_entry;
  logic                  enq1_rsp_ready;
  logic [QUEUE_BITS-1:0] enq1_rsp_queue;

  logic                  deq0_valid;
  logic [QUEUE_BITS-1:0] deq0_queue;
  logic                  deq0_rsp_valid;
  logic [ENTRY_BITS-1:0] deq0_rsp_entry;
  logic                  deq0_rsp_start;
  logic                  deq0_rsp_end;
  logic                  deq0_rsp_trunc;
  logic                  deq0_rsp_error;
  logic                  deq1_valid;
  logic [QUEUE_BITS-1:0] deq1_queue;
  logic                  deq1_rsp_valid;
  logic [ENTRY_BITS-1:0] deq1_rsp_entry;
  logic                  deq1_rsp_start;
  logic                  deq1_rsp_end;
  logic                  deq1_rsp_trunc;
  logic                  deq1_rsp_error;

  logic                  push_valid;
  logic [1:0]            push_op;
  logic [QUEUE_BITS-1:0] push_queue;
  logic                  walk_done;
  logic                  walk_found;
  logic [ENTRY_BITS-1:0] walk_depth;

  logic                  credit0_valid;
  logic [QUEUE_BITS-1:0] credit0_queue;
  logic                  credit1_valid;
  logic [QUEUE_BITS-1:0] credit1_queue;

  logic [1:0]            freed_count;
  logic                  hold_ingress;
  logic                  hold_egress;
  logic                  parity_error;
  logic                  overflow_error;

  link_bank dut (.*);

  // clock
  real period_ns;
  real high_ns;

  initial begin
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // reference lists: the entries each queue holds, in link order
  int entries [QUEUES][$];
  int credits [QUEUES];
  int expected [$];
  int responses = 0;
  int errors = 0;
  int now = 0;
  bit checking = 0;
  string test_name;

  task automatic fail(string text);
    $display("BENCH FAIL cycle %0d: %s", now, text);
    errors++;
  endtask

  always @(posedge clk) begin
    now++;
    if (checking) begin
      if (enq0_rsp_valid) begin
        entries[enq0_rsp_queue].push_back(int'(enq0_rsp_entry));
        if (enq0_rsp_ready) credits[enq0_rsp_queue]++;
        responses++;
      end
      if (enq1_rsp_valid) begin
        entries[enq1_rsp_queue].push_back(int'(enq1_rsp_entry));
        if (enq1_rsp_ready) credits[enq1_rsp_queue]++;
        responses++;
      end
      if (credit0_valid) credits[credit0_queue]++;
      if (credit1_valid) credits[credit1_queue]++;
      if (deq0_rsp_valid) begin
        if (expected.size() == 0) fail("dequeue response with none expected");
        else if (int'(deq0_rsp_entry) != expected[0]) fail($sformatf("dequeue returned entry 0x%0h, expected 0x%0h", deq0_rsp_entry, expected[0]));
        if (expected.size() != 0) void'(expected.pop_front());
        if (deq0_rsp_error) fail("dequeue returned a parity error");
      end
      if (deq1_rsp_valid) fail("dequeue response on slot 1, which the bench does not use");
      if (parity_error) fail("parity error");
      if (overflow_error) fail("overflow error");
    end
  end

  // drive between edges
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic idle_ops();
    enq0_valid = 0;
    enq1_valid = 0;
    deq0_valid = 0;
    deq1_valid = 0;
    push_valid = 0;
  endtask

  task automatic reset_bank();
    checking = 0;
    idle_ops();
    rst_n = 0;
    repeat (10) step();
    rst_n = 1;
    repeat (4) step();
    foreach (entries[q]) begin
      entries[q].delete();
      credits[q] = 0;
    end
    expected.delete();
    checking = 1;
    repeat (16) step();
  endtask

  task automatic wait_responses(int count);
    int limit = now + 200;
    while (responses < count && now < limit) step();
    if (responses < count) fail("link response missing");
  endtask

  task automatic link(int slot, int queue, bit start);
    if (slot == 0) begin
      enq0_valid = 1;
      enq0_op = ENQ_OP_LINK;
      enq0_queue = QUEUE_BITS'(queue);
      enq0_start = start;
      enq0_end = 0;
    end else begin
      enq1_valid = 1;
      enq1_op = ENQ_OP_LINK;
      enq1_queue = QUEUE_BITS'(queue);
      enq1_start = start;
      enq1_end = 0;
    end
  endtask

  // one link at a time until the queue holds at least the count given and its tail lies in the macro
  task automatic tail_in_macro(int queue, int macro, int count);
    do begin
      int answered = responses;
      link(0, queue, entries[queue].size() == 0);
      step();
      idle_ops();
      wait_responses(answered + 1);
    end while (entries[queue].size() < count || entries[queue][$] % MACROS != macro);
  endtask

  task automatic unlink(int queue);
    push_valid = 1;
    push_op = PUSH_OP_UNLINK;
    push_queue = QUEUE_BITS'(queue);
  endtask

  // dequeue one queue through slot 0 until it is empty, one at a time
  task automatic drain_queue(int queue);
    int limit;
    expected = entries[queue];
    entries[queue].delete();
    while (expected.size() != 0) begin
      int waiting = expected.size();
      limit = now + 200;
      while ((credits[queue] == 0 || hold_egress) && now < limit) step();
      if (credits[queue] == 0) begin
        fail($sformatf("queue %0d: no credit with %0d entries left", queue, expected.size()));
        return;
      end
      credits[queue]--;
      deq0_valid = 1;
      deq0_queue = QUEUE_BITS'(queue);
      step();
      idle_ops();
      limit = now + 50;
      while (expected.size() == waiting && now < limit) step();
      if (expected.size() == waiting) begin
        fail($sformatf("queue %0d: dequeue not answered", queue));
        return;
      end
    end
  endtask

  // A tail read after an unlink takes the new tail's prev and start from its write still waiting in the
  // macro's write queue. Queue V's tail and the tails of the burst queues lie in one macro, so each link
  // of the burst queues two writes a cycle there and the queue grows by one a cycle. V's next link comes
  // in burst cycle position, as the newer write of its cycle, and V's tail is unlinked gap cycles later
  // and again after the burst. The burst stops six cycles after the ingress hold, within the ten batches
  // the bank leaves room for. V must then hold its first entries in link order.
  task automatic forwarded_tail(int macro, int position, int gap);
    localparam int V = 1;
    localparam int FIRST = 8;
    localparam int BURST = 24;
    int held;
    int kept [$];

    reset_bank();
    tail_in_macro(V, macro, 4);
    for (int q = FIRST; q < FIRST + BURST; q++) tail_in_macro(q, macro, 1);
    kept = entries[V];

    held = 0;
    for (int c = 0; 2 * c + 1 < BURST && held < 6; c++) begin
      link(0, FIRST + 2 * c, 0);
      link(1, c == position ? V : FIRST + 2 * c + 1, 0);
      if (c == position + gap) unlink(V);
      step();
      idle_ops();
      if (hold_ingress || held > 0) held++;
    end
    repeat (gap + 6) step();
    unlink(V);
    step();
    idle_ops();
    repeat (40) step();

    if (entries[V].size() != kept.size() + 1) begin
      fail($sformatf("queue %0d: %0d entries, expected %0d", V, entries[V].size(), kept.size() + 1));
    end
    void'(entries[V].pop_back());
    void'(entries[V].pop_back());
    drain_queue(V);
    repeat (20) step();
  endtask

  initial begin
    scan_en = 0;
    scan_in = '0;
    inject_parity = 0;
    enq0_op = ENQ_OP_LINK;
    enq0_queue = '0;
    enq0_start = 0;
    enq0_end = 0;
    enq1_op = ENQ_OP_LINK;
    enq1_queue = '0;
    enq1_start = 0;
    enq1_end = 0;
    deq0_queue = '0;
    deq1_queue = '0;
    push_op = PUSH_OP_UNLINK;
    push_queue = '0;
    idle_ops();
    if (!$value$plusargs("test=%s", test_name)) test_name = "forwarded_tail";

    case (test_name)
      "forwarded_tail": begin
        for (int gap = 1; gap <= 3; gap++) begin
          for (int position = 3 + gap; position <= 5 + gap; position++) forwarded_tail(2, position, gap);
        end
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(100000.0 * 0.851);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
