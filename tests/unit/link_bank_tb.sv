module link_bank_tb;
  import mmu_pkg::*;

  localparam int LATENCY = 3;
  // operations still arrive for seven cycles after a hold is seen, as from the top
  localparam int HOLD_LAG = 7;
  localparam int WALK_STEPS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic                    scan_en = 1'b0;
  logic [BANK_CHAINS-1:0]  scan_in = '0;
  logic [BANK_CHAINS-1:0]  scan_out;
  logic                    inject_parity = 1'b0;

  logic                    enq0_valid = 1'b0;
  logic [1:0]              enq0_op = '0;
  logic [QUEUE_BITS-1:0]   enq0_queue = '0;
  logic                    enq0_start = 1'b0;
  logic                    enq0_end = 1'b0;
  logic                    enq0_rsp_valid;
  logic [ENTRY_BITS-1:0]   enq0_rsp_entry;
  logic                    enq0_rsp_ready;
  logic [QUEUE_BITS-1:0]   enq0_rsp_queue;
  logic                    enq1_valid = 1'b0;
  logic [1:0]              enq1_op = '0;
  logic [QUEUE_BITS-1:0]   enq1_queue = '0;
  logic                    enq1_start = 1'b0;
  logic                    enq1_end = 1'b0;
  logic                    enq1_rsp_valid;
  logic [ENTRY_BITS-1:0]   enq1_rsp_entry;
  logic                    enq1_rsp_ready;
  logic [QUEUE_BITS-1:0]   enq1_rsp_queue;
  logic                    deq0_valid = 1'b0;
  logic [QUEUE_BITS-1:0]   deq0_queue = '0;
  logic                    deq0_rsp_valid;
  logic [ENTRY_BITS-1:0]   deq0_rsp_entry;
  logic                    deq0_rsp_start;
  logic                    deq0_rsp_end;
  logic                    deq0_rsp_trunc;
  logic                    deq0_rsp_error;
  logic                    deq1_valid = 1'b0;
  logic [QUEUE_BITS-1:0]   deq1_queue = '0;
  logic                    deq1_rsp_valid;
  logic [ENTRY_BITS-1:0]   deq1_rsp_entry;
  logic                    deq1_rsp_start;
  logic                    deq1_rsp_end;
  logic                    deq1_rsp_trunc;
  logic                    deq1_rsp_error;
  logic                    push_valid = 1'b0;
  logic [1:0]              push_op = '0;
  logic [QUEUE_BITS-1:0]   push_queue = '0;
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

  link_bank u_dut (.*);

  // reference model: each sub-list holds item numbers, oldest first
  int          cells [QUEUES][$];
  int          cell_entry [int];
  logic [2:0]  cell_flags [int];
  int          credit [QUEUES];
  int          last_unlink [QUEUES];
  int          last_link [QUEUES];
  int          last_dequeue [QUEUES];
  bit          live [ENTRIES];
  int          freed_cycle [ENTRIES];
  int          gone [int];
  int          next_item;
  int          cycle;
  int          errors;

  // expected responses, by the cycle they are due
  typedef struct {
    int          due;
    int          item;
    logic [2:0]  flags;
    bit          error;
  } deq_expect_t;

  typedef struct {
    int                     due;
    int                     item;
    logic [QUEUE_BITS-1:0]  queue;
  } enq_expect_t;

  deq_expect_t deq_expect [2][$];
  enq_expect_t enq_expect [2][$];

  // walk in progress
  bit          walk_active;
  int          walk_queue;
  bit          walk_expect_found;
  int          walk_expect_depth;
  bit          walk_aborted;
  bit          walk_answer_found;
  int          walk_bound;
  int          walk_cycles;

  // statistics
  int          links;
  int          marks;
  int          dequeues;
  int          unlinks;
  int          walks;
  int          walks_found;
  int          walks_aborted;
  int          walks_limited;
  int          freed_total;
  int          credits_seen;
  int          direct_ready;
  int          parity_seen;
  int          error_cells;
  int          hold_ingress_cycles;
  int          hold_egress_cycles;
  int          max_cells;
  int          injected_item;

  // rare paths reached inside the bank
  int          cover_stale;
  int          cover_held;
  int          cover_patch;
  int          cover_debt;
  int          cover_walk_wait;
  int          cover_forward;
  int          cover_append;
  int          cover_pop;
  int          cover_refill_wait;
  int          cover_same_queue;
  int          cover_held_back;
  int          most_writes;
  int          most_reads;

  // operation mix
  int          queue_span;
  int          link_percent;
  int          mark_percent;
  int          deq_percent;
  int          push_percent;
  bit          drain;

  bit [HOLD_LAG:0] ingress_seen;
  bit [HOLD_LAG:0] egress_seen;

  function automatic int total_cells();
    int sum;
    sum = 0;
    for (int q = 0; q < QUEUES; q++) begin
      sum += cells[q].size();
    end
    return sum;
  endfunction

  function automatic int random_queue();
    return $urandom_range(queue_span - 1);
  endfunction

  // a cell may leave before its enqueue response has named its entry
  function automatic void release_item(input int item);
    if (cell_entry.exists(item)) begin
      live[cell_entry[item]] = 1'b0;
      freed_cycle[cell_entry[item]] = cycle;
    end else begin
      gone[item] = cycle;
    end
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // responses and status, looked at once per cycle between edges
  task automatic check_outputs();
    logic [ENTRY_BITS-1:0] rsp_entry [2];
    logic [2:0]            rsp_flags [2];
    logic                  rsp_error [2];
    logic                  rsp_valid [2];
    logic                  enq_valid [2];
    logic [ENTRY_BITS-1:0] enq_entry [2];
    logic                  enq_ready [2];
    logic [QUEUE_BITS-1:0] enq_queue [2];

    rsp_valid[0] = deq0_rsp_valid;
    rsp_entry[0] = deq0_rsp_entry;
    rsp_flags[0] = {deq0_rsp_trunc, deq0_rsp_end, deq0_rsp_start};
    rsp_error[0] = deq0_rsp_error;
    rsp_valid[1] = deq1_rsp_valid;
    rsp_entry[1] = deq1_rsp_entry;
    rsp_flags[1] = {deq1_rsp_trunc, deq1_rsp_end, deq1_rsp_start};
    rsp_error[1] = deq1_rsp_error;
    enq_valid[0] = enq0_rsp_valid;
    enq_entry[0] = enq0_rsp_entry;
    enq_ready[0] = enq0_rsp_ready;
    enq_queue[0] = enq0_rsp_queue;
    enq_valid[1] = enq1_rsp_valid;
    enq_entry[1] = enq1_rsp_entry;
    enq_ready[1] = enq1_rsp_ready;
    enq_queue[1] = enq1_rsp_queue;

    for (int s = 0; s < 2; s++) begin
      if (deq_expect[s].size() != 0 && deq_expect[s][0].due == cycle) begin
        deq_expect_t e;
        e = deq_expect[s].pop_front();
        if (rsp_valid[s] !== 1'b1) begin
          fail($sformatf("dequeue %0d response missing", s));
        end else begin
          if (rsp_entry[s] !== ENTRY_BITS'(cell_entry[e.item])) begin
            fail($sformatf("dequeue %0d returned entry %0d, expected %0d", s, rsp_entry[s], cell_entry[e.item]));
          end
          if (rsp_flags[s] !== e.flags) begin
            fail($sformatf("dequeue %0d returned flags %b, expected %b", s, rsp_flags[s], e.flags));
          end
          if (rsp_error[s] !== e.error) begin
            fail($sformatf("dequeue %0d returned error %b, expected %b", s, rsp_error[s], e.error));
          end
          error_cells += int'(rsp_error[s] === 1'b1);
        end
      end else if (rsp_valid[s] !== 1'b0) begin
        fail($sformatf("dequeue %0d response not expected", s));
      end

      if (enq_expect[s].size() != 0 && enq_expect[s][0].due == cycle) begin
        enq_expect_t e;
        e = enq_expect[s].pop_front();
        if (enq_valid[s] !== 1'b1) begin
          fail($sformatf("enqueue %0d response missing", s));
        end else begin
          if (enq_queue[s] !== e.queue) begin
            fail($sformatf("enqueue %0d returned queue %0d, expected %0d", s, enq_queue[s], e.queue));
          end
          if ($isunknown(enq_entry[s])) begin
            fail($sformatf("enqueue %0d returned an unknown entry", s));
          end else if (live[enq_entry[s]]) begin
            fail($sformatf("enqueue %0d handed out entry %0d, which is still in a list", s, enq_entry[s]));
          end else if (freed_cycle[enq_entry[s]] == e.due - LATENCY) begin
            fail($sformatf("enqueue %0d handed out entry %0d, freed in the same cycle", s, enq_entry[s]));
          end else begin
            live[enq_entry[s]] = !gone.exists(e.item);
            if (gone.exists(e.item)) begin
              freed_cycle[enq_entry[s]] = gone[e.item];
            end
            cell_entry[e.item] = int'(enq_entry[s]);
          end
          if (enq_ready[s] === 1'b1) begin
            direct_ready++;
            credit[e.queue]++;
            if (credit[e.queue] > 2) begin
              fail($sformatf("queue %0d holds %0d credits", e.queue, credit[e.queue]));
            end
          end
        end
      end else if (enq_valid[s] !== 1'b0) begin
        fail($sformatf("enqueue %0d response not expected", s));
      end
    end

    if (credit0_valid === 1'b1) begin
      credits_seen++;
      credit[credit0_queue]++;
      if (credit[credit0_queue] > 2) begin
        fail($sformatf("queue %0d holds %0d credits", credit0_queue, credit[credit0_queue]));
      end
    end
    if (credit1_valid === 1'b1) begin
      credits_seen++;
      credit[credit1_queue]++;
      if (credit[credit1_queue] > 2) begin
        fail($sformatf("queue %0d holds %0d credits", credit1_queue, credit[credit1_queue]));
      end
    end

    if (walk_done === 1'b1) begin
      if (!walk_active) begin
        fail("walk done without a walk");
      end else if (walk_aborted) begin
        walks_aborted++;
        if (walk_found === 1'b1 && !(walk_expect_found && int'(walk_depth) == walk_expect_depth)) begin
          fail($sformatf("aborted walk found depth %0d", walk_depth));
        end
      end else if (walk_found === 1'b1 && !(walk_expect_found && int'(walk_depth) == walk_expect_depth)
                   || walk_found !== 1'b1 && walk_expect_found && walk_expect_depth < walk_bound) begin
        fail($sformatf("walk of queue %0d gave found %b depth %0d, expected %b %0d below depth %0d",
                       walk_queue, walk_found, walk_depth, walk_expect_found, walk_expect_depth, walk_bound));
      end else if (walk_found !== 1'b1 && walk_expect_found) begin
        walks_limited++;
      end
      walks_found += int'(walk_found === 1'b1);
      walk_answer_found = walk_found === 1'b1;
      walk_active = 1'b0;
    end

    if ($isunknown({freed_count, hold_ingress, hold_egress, parity_error, overflow_error,
                    credit0_valid, credit1_valid, walk_done, deq0_rsp_valid, deq1_rsp_valid,
                    enq0_rsp_valid, enq1_rsp_valid, scan_out})) begin
      fail("control output unknown");
    end
    freed_total += int'(freed_count);
    if (overflow_error === 1'b1) begin
      fail("overflow_error raised");
    end
    parity_seen += int'(parity_error === 1'b1);
    hold_ingress_cycles += int'(hold_ingress === 1'b1);
    hold_egress_cycles += int'(hold_egress === 1'b1);
    ingress_seen = {ingress_seen[HOLD_LAG-1:0], hold_ingress === 1'b1};
    egress_seen = {egress_seen[HOLD_LAG-1:0], hold_egress === 1'b1};
  endtask

  task automatic sample_coverage();
    for (int r = 0; r < 2; r++) begin
      if (u_dut.u_table.op_valid[1 + r]
          && u_dut.u_table.refill_land_epoch[r] != u_dut.u_table.seen[1 + r].control.epoch) begin
        cover_stale++;
      end
      if (u_dut.u_table.op_valid[1 + r] && u_dut.u_table.seen[1 + r].control.patch
          && u_dut.u_table.refill_land_epoch[r] == u_dut.u_table.seen[1 + r].control.epoch) begin
        cover_patch++;
      end
    end
    cover_held += int'(u_dut.u_table.free_valid[3]) + int'(u_dut.u_table.free_valid[4]);
    for (int e = 0; e < 2; e++) begin
      if (u_dut.u_table.op_valid[6 + e] && u_dut.u_table.enq_op[e] == ENQ_OP_LINK
          && u_dut.u_table.seen[6 + e].control.debt != 2'd0
          && u_dut.u_table.written[6 + e][3]) begin
        cover_debt++;
      end
    end
    cover_walk_wait += int'(u_dut.u_walker.state == u_dut.u_walker.WAIT_TAIL);
    cover_forward += int'(u_dut.u_scheduler.g_macro[0].macro_valid && u_dut.u_scheduler.g_macro[0].macro_forward_valid != '0);
    cover_forward += int'(u_dut.u_scheduler.g_macro[5].macro_valid && u_dut.u_scheduler.g_macro[5].macro_forward_valid != '0);
    cover_append += int'(u_dut.write_valid[2]);
    cover_pop += $countones(u_dut.pop_grant);
    cover_held_back += $countones(u_dut.offer_valid & u_dut.offer_blocked);
    for (int m = 0; m < MACROS; m++) begin
      if (int'(u_dut.write_queue_count[m]) > most_writes) begin
        most_writes = int'(u_dut.write_queue_count[m]);
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (int'(u_dut.read_queue_count[t]) > most_reads) begin
        most_reads = int'(u_dut.read_queue_count[t]);
      end
      cover_refill_wait += int'(u_dut.read_queue_count[t] != '0 && !u_dut.u_scheduler.read_grant[t]);
    end
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        if (u_dut.u_table.op_valid[j] && u_dut.u_table.op_valid[k] && u_dut.u_table.same_queue[j][k]) begin
          cover_same_queue++;
        end
      end
    end
  endtask

  // operations on the model, each also driving its slot
  task automatic clear_operations();
    push_valid = 1'b0;
    deq0_valid = 1'b0;
    deq1_valid = 1'b0;
    enq0_valid = 1'b0;
    enq1_valid = 1'b0;
  endtask

  task automatic do_walk(input int q);
    push_valid = 1'b1;
    push_op = PUSH_OP_WALK;
    push_queue = QUEUE_BITS'(q);
    walk_active = 1'b1;
    walk_queue = q;
    walk_aborted = 1'b0;
    walk_bound = WALK_STEPS;
    walk_cycles = cycle;
    walk_expect_found = 1'b0;
    walk_expect_depth = 0;
    for (int i = cells[q].size() - 1; i >= 0 && cells[q].size() - 1 - i < WALK_STEPS; i--) begin
      if (cell_flags[cells[q][i]][FLAG_START]) begin
        walk_expect_found = 1'b1;
        walk_expect_depth = cells[q].size() - 1 - i;
        break;
      end
    end
    walks++;
  endtask

  // only a walk at or past the limit may miss its start cell
  task automatic do_limit(input int depth);
    push_valid = 1'b1;
    push_op = PUSH_OP_LIMIT;
    push_queue = QUEUE_BITS'(depth);
    if (depth < walk_bound) begin
      walk_bound = depth;
    end
  endtask

  task automatic do_unlink(input int q);
    push_valid = 1'b1;
    push_op = PUSH_OP_UNLINK;
    push_queue = QUEUE_BITS'(q);
    release_item(cells[q].pop_back());
    last_unlink[q] = cycle;
    unlinks++;
  endtask

  task automatic do_dequeue(input int s, input int q);
    deq_expect_t e;
    e.item = cells[q].pop_front();
    e.due = cycle + LATENCY;
    e.flags = cell_flags[e.item];
    e.error = e.item == injected_item;
    deq_expect[s].push_back(e);
    release_item(e.item);
    credit[q]--;
    last_dequeue[q] = cycle;
    dequeues++;
    if (s == 0) begin
      deq0_valid = 1'b1;
      deq0_queue = QUEUE_BITS'(q);
    end else begin
      deq1_valid = 1'b1;
      deq1_queue = QUEUE_BITS'(q);
    end
  endtask

  task automatic do_enqueue(input int s, input int q, input logic [1:0] op, input logic start, input logic finish);
    if (op == ENQ_OP_LINK) begin
      enq_expect_t e;
      e.item = next_item++;
      e.due = cycle + LATENCY;
      e.queue = QUEUE_BITS'(q);
      enq_expect[s].push_back(e);
      cell_flags[e.item] = {1'b0, finish, start};
      cells[q].push_back(e.item);
      last_link[q] = cycle;
      links++;
    end else begin
      cell_flags[cells[q][$]] |= 3'b110;
      marks++;
    end
    if (s == 0) begin
      enq0_valid = 1'b1;
      enq0_op = op;
      enq0_queue = QUEUE_BITS'(q);
      enq0_start = start;
      enq0_end = finish;
    end else begin
      enq1_valid = 1'b1;
      enq1_op = op;
      enq1_queue = QUEUE_BITS'(q);
      enq1_start = start;
      enq1_end = finish;
    end
  endtask

  // Choose this cycle's operations in bank order, as the top and the selector would. One
  // queue's cells go to consecutive banks, so a bank sees a queue's links, and its dequeues,
  // at most every other cycle, and a mark never meets a link or mark of its queue.
  task automatic drive_operations();
    int  q;
    int  marked;
    bit  ingress_open;
    bit  egress_open;

    clear_operations();
    ingress_open = !ingress_seen[HOLD_LAG] && !drain;
    egress_open = !egress_seen[HOLD_LAG];

    if ($urandom_range(99) < push_percent) begin
      q = random_queue();
      if (!walk_active && !drain && $urandom_range(99) < 25 && cycle - last_link[q] >= LATENCY) begin
        do_walk(q);
      end else if (walk_active && $urandom_range(99) < 10) begin
        do_limit($urandom_range(WALK_STEPS - 1));
      end else if (cells[q].size() != 0 && cycle - last_unlink[q] >= 4 && !(walk_active && walk_queue == q)) begin
        do_unlink(q);
      end
    end

    for (int s = 0; s < 2; s++) begin
      if (egress_open && $urandom_range(99) < deq_percent) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          q = random_queue();
          if (credit[q] > 0 && cells[q].size() != 0 && !(walk_active && walk_queue == q)
              && cycle - last_dequeue[q] >= 2) begin
            do_dequeue(s, q);
            break;
          end
        end
      end
    end

    marked = -1;
    for (int s = 0; s < 2; s++) begin
      q = random_queue();
      if (q == marked || last_link[q] == cycle) begin
        continue;
      end
      if (ingress_open && $urandom_range(99) < link_percent && total_cells() < 1900) begin
        if (cycle - last_link[q] < 2) begin
          continue;
        end
        if (!(walk_active && walk_queue == q)) begin
          do_enqueue(s, q, ENQ_OP_LINK, 1'($urandom_range(1)), 1'($urandom_range(1)));
        end else if ($urandom_range(99) < 10) begin
          walk_aborted = 1'b1;
          do_enqueue(s, q, ENQ_OP_LINK, 1'($urandom_range(1)), 1'($urandom_range(1)));
        end
      end else if (ingress_open && $urandom_range(99) < mark_percent && cells[q].size() != 0
                   && cycle - last_unlink[q] >= 4
                   && !(walk_active && walk_queue == q)) begin
        do_enqueue(s, q, ENQ_OP_MARK, 1'b0, 1'b0);
        marked = q;
      end
    end
    if (total_cells() > max_cells) begin
      max_cells = total_cells();
    end
  endtask

  bit trace;

  always @(posedge clk) begin
    if (trace && rst_n) begin
      $display("%0d: push %b/%0d q%0d deq %b q%0d q%0d enq %b op%0d/%0d q%0d q%0d | rsp deq %b %0d %0d enq %b %0d %0d r%b%b credit %b%b q%0d q%0d",
               cycle, push_valid, push_op, push_queue, {deq1_valid, deq0_valid}, deq0_queue, deq1_queue,
               {enq1_valid, enq0_valid}, enq0_op, enq1_op, enq0_queue, enq1_queue,
               {deq1_rsp_valid, deq0_rsp_valid}, deq0_rsp_entry, deq1_rsp_entry,
               {enq1_rsp_valid, enq0_rsp_valid}, enq0_rsp_entry, enq1_rsp_entry, enq0_rsp_ready, enq1_rsp_ready,
               credit0_valid, credit1_valid, credit0_queue, credit1_queue);
    end
  end

  int trace_queue;

  always @(negedge clk) begin
    if (trace && rst_n) begin
      $display("   q%0d spare %0d ctrl %b slot0 %0d slot1 %0d tail %0d prev %0d tstate %b | model %p credit %0d",
               trace_queue, u_dut.u_table.spare_row[trace_queue], u_dut.u_table.view_row[trace_queue].control,
               u_dut.u_table.view_row[trace_queue].slot0.pointer, u_dut.u_table.view_row[trace_queue].slot1.pointer,
               u_dut.u_table.view_row[trace_queue].tail, u_dut.u_table.view_row[trace_queue].prev,
               u_dut.u_table.view_row[trace_queue].tstate, cells[trace_queue], credit[trace_queue]);
    end
  end

  task automatic step();
    @(negedge clk);
    cycle++;
    check_outputs();
    sample_coverage();
    clear_operations();
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      sample_coverage();
      drive_operations();
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic set_mix(input int span, input int link, input int mark, input int deq, input int push);
    queue_span = span;
    link_percent = link;
    mark_percent = mark;
    deq_percent = deq;
    push_percent = push;
  endtask

  // one bank sees a queue's links and dequeues at most every other cycle
  task automatic link_cell(input int q, input logic start, input logic finish);
    do begin
      step();
    end while (cycle - last_link[q] < 2);
    do_enqueue(0, q, ENQ_OP_LINK, start, finish);
  endtask

  task automatic dequeue_cell(input int q);
    do begin
      step();
    end while (credit[q] == 0 || cycle - last_dequeue[q] < 2);
    do_dequeue(0, q);
  endtask

  task automatic drain_queue(input int q);
    while (cells[q].size() != 0) begin
      dequeue_cell(q);
    end
    idle_cycles(8);
  endtask

  // An injected parity error corrupts the next field of the second cell, so the third cell
  // comes back with rsp_error.
  task automatic parity_injection(input int q);
    link_cell(q, 1'b1, 1'b1);
    link_cell(q, 1'b1, 1'b1);
    idle_cycles(6);
    inject_parity = 1'b1;
    step();
    inject_parity = 1'b0;
    idle_cycles(6);
    link_cell(q, 1'b1, 1'b1);
    injected_item = next_item - 1;
    link_cell(q, 1'b1, 1'b1);
    idle_cycles(6);
    for (int i = 0; i < 4; i++) begin
      dequeue_cell(q);
    end
    idle_cycles(8);
  endtask

  // a mark while the refill that loads the tail is in flight must reach the loaded slot
  task automatic mark_during_refill(input int q, input int delay);
    link_cell(q, 1'b1, 1'b0);
    link_cell(q, 1'b0, 1'b0);
    link_cell(q, 1'b0, 1'b0);
    idle_cycles(4);
    step();
    do_dequeue(0, q);
    idle_cycles(delay);
    step();
    do_enqueue(0, q, ENQ_OP_MARK, 1'b0, 1'b0);
    idle_cycles(8);
    drain_queue(q);
  endtask

  // after two dequeues empty both slots, the landing refill must chain to the next one
  task automatic refill_chain(input int q);
    int waited;
    link_cell(q, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++) begin
      link_cell(q, 1'b0, 1'b0);
    end
    link_cell(q, 1'b0, 1'b1);
    idle_cycles(4);
    step();
    do_dequeue(0, q);
    idle_cycles(1);
    step();
    do_dequeue(1, q);
    waited = 0;
    while (credit[q] < 2 && waited < 16) begin
      step();
      waited++;
    end
    if (credit[q] < 2) begin
      fail("refills after two dequeues did not refill both slots");
    end
    drain_queue(q);
  endtask

  // unlink the entry that a refill in flight would load, then link again at once
  task automatic unlink_during_refill(input int q);
    link_cell(q, 1'b1, 1'b0);
    link_cell(q, 1'b0, 1'b1);
    link_cell(q, 1'b1, 1'b1);
    idle_cycles(4);
    step();
    do_dequeue(0, q);
    step();
    do_unlink(q);
    step();
    do_enqueue(0, q, ENQ_OP_LINK, 1'b1, 1'b0);
    link_cell(q, 1'b0, 1'b1);
    step();
    do_dequeue(0, q);
    idle_cycles(8);
    drain_queue(q);
  endtask

  task automatic walk_and_wait(input int q);
    step();
    do_walk(q);
    for (int waited = 0; walk_active && waited < 400; waited++) begin
      step();
    end
    if (walk_active) begin
      fail($sformatf("walk of queue %0d never answered", q));
    end
  endtask

  // A walk looks at depths 0 to 15 only, and a link on its queue ends it with no start cell.
  task automatic walk_limit(input int q);
    link_cell(q, 1'b1, 1'b0);
    for (int i = 0; i < WALK_STEPS - 1; i++) begin
      link_cell(q, 1'b0, 1'b0);
    end
    idle_cycles(8);
    walk_and_wait(q);
    if (!walk_answer_found) begin
      fail("walk missed the start cell at depth 15");
    end
    link_cell(q, 1'b0, 1'b0);
    idle_cycles(8);
    walk_and_wait(q);
    if (walk_answer_found) begin
      fail("walk went past depth 15");
    end
    step();
    do_walk(q);
    idle_cycles(6);
    step();
    walk_aborted = 1'b1;
    do_enqueue(0, q, ENQ_OP_LINK, 1'b0, 1'b0);
    for (int waited = 0; walk_active && waited < 400; waited++) begin
      step();
    end
    if (walk_active || walk_answer_found) begin
      fail("a link did not end the walk with no start cell");
    end
    idle_cycles(8);
    drain_queue(q);
  endtask

  // A limit ends a walk at the limit depth, and a start cell above it is still found.
  task automatic walk_bound_case(input int q);
    link_cell(q, 1'b1, 1'b0);
    for (int i = 0; i < 12; i++) begin
      link_cell(q, 1'b0, 1'b0);
    end
    idle_cycles(8);
    step();
    do_walk(q);
    idle_cycles(2);
    step();
    do_limit(13);
    for (int waited = 0; walk_active && waited < 400; waited++) begin
      step();
    end
    if (!walk_answer_found) begin
      fail("a limit past the start cell stopped the walk");
    end
    step();
    do_walk(q);
    idle_cycles(2);
    step();
    do_limit(3);
    for (int waited = 0; walk_active && waited < 400; waited++) begin
      step();
    end
    if (walk_answer_found || cycle - walk_cycles > 30) begin
      fail($sformatf("walk limited to depth 3 answered found %b after %0d cycles", walk_answer_found,
                     cycle - walk_cycles));
    end
    idle_cycles(8);
    drain_queue(q);
  endtask

  // The read after an unlink lands after a link made one cycle later. The link must win, so
  // that a later unlink and link find the entry before the old tail.
  task automatic link_after_unlink(input int q);
    link_cell(q, 1'b1, 1'b0);
    link_cell(q, 1'b0, 1'b0);
    link_cell(q, 1'b0, 1'b1);
    idle_cycles(6);
    step();
    do_unlink(q);
    step();
    do_enqueue(0, q, ENQ_OP_LINK, 1'b1, 1'b0);
    step();
    do_enqueue(0, q, ENQ_OP_MARK, 1'b0, 1'b0);
    idle_cycles(8);
    step();
    do_unlink(q);
    idle_cycles(6);
    link_cell(q, 1'b1, 1'b1);
    idle_cycles(6);
    drain_queue(q);
  endtask

  // An entry dequeued in a cycle is not handed to a link of the same cycle, although recycled
  // entries are handed out first.
  task automatic reuse_after_dequeue(input int q, input int other);
    for (int i = 0; i < 4; i++) begin
      link_cell(q, 1'b1, 1'b1);
    end
    idle_cycles(8);
    for (int i = 0; i < 4; i++) begin
      do begin
        step();
      end while (credit[q] == 0 || cycle - last_dequeue[q] < 2 || cycle - last_link[other] < 2);
      do_dequeue(0, q);
      do_enqueue(0, other, ENQ_OP_LINK, 1'b1, 1'b1);
      step();
      do_enqueue(0, q, ENQ_OP_LINK, 1'b1, 1'b1);
    end
    idle_cycles(8);
    drain_queue(q);
    drain_queue(other);
  endtask

  initial begin
    int seed_cycles;
    errors = 0;
    cycle = 0;
    next_item = 0;
    injected_item = -1;
    walk_active = 1'b0;
    drain = 1'b0;
    ingress_seen = '0;
    egress_seen = '0;
    for (int q = 0; q < QUEUES; q++) begin
      credit[q] = 0;
      last_unlink[q] = -100;
      last_link[q] = -100;
      last_dequeue[q] = -100;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      live[e] = 1'b0;
      freed_cycle[e] = -100;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_queue=%d", trace_queue)) begin
      trace_queue = 0;
    end
    if (!$value$plusargs("cycles=%d", seed_cycles)) begin
      seed_cycles = 6000;
    end

    // ten cycles low, past the eight that the design's checks wait for before they arm
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(2);

    // few queues, so that operations meet on one sub-list
    set_mix(4, 70, 5, 60, 40);
    run_cycles(seed_cycles / 6);

    // many queues, enqueue-heavy until the watermark is passed
    set_mix(QUEUES, 80, 3, 50, 30);
    run_cycles(seed_cycles / 3);

    // dequeue-heavy with pushout
    set_mix(32, 40, 3, 90, 50);
    run_cycles(seed_cycles / 3);

    // one queue from both sides
    set_mix(1, 60, 40, 90, 30);
    run_cycles(seed_cycles / 6);

    // drain every sub-list
    drain = 1'b1;
    set_mix(QUEUES, 0, 0, 100, 20);
    while (total_cells() != 0 && cycle < 20 * seed_cycles) begin
      run_cycles(100);
    end
    idle_cycles(20);

    for (int delay = 0; delay < 3; delay++) begin
      mark_during_refill(3 + delay, delay);
    end
    refill_chain(6);
    unlink_during_refill(4);
    link_after_unlink(7);
    walk_limit(8);
    walk_bound_case(11);
    reuse_after_dequeue(9, 10);
    parity_injection(5);
    idle_cycles(20);

    if (total_cells() != 0) begin
      fail($sformatf("%0d cells left after the drain", total_cells()));
    end
    if (freed_total != dequeues + unlinks) begin
      fail($sformatf("freed_count summed to %0d, expected %0d", freed_total, dequeues + unlinks));
    end
    if (walk_active) begin
      fail("walk never finished");
    end
    if (error_cells != 1 || parity_seen == 0) begin
      fail($sformatf("parity injection gave %0d error cells and %0d parity pulses", error_cells, parity_seen));
    end

    $display("links %0d marks %0d dequeues %0d unlinks %0d walks %0d found %0d aborted %0d limited %0d",
             links, marks, dequeues, unlinks, walks, walks_found, walks_aborted, walks_limited);
    $display("stale %0d held %0d patch %0d debt %0d walk wait %0d forward %0d append %0d pop %0d refill wait %0d same queue %0d held back %0d",
             cover_stale, cover_held, cover_patch, cover_debt, cover_walk_wait, cover_forward,
             cover_append, cover_pop, cover_refill_wait, cover_same_queue, cover_held_back);
    $display("credits %0d direct %0d most cells %0d hold ingress %0d egress %0d cycles %0d",
             credits_seen, direct_ready, max_cells, hold_ingress_cycles, hold_egress_cycles, cycle);
    $display("most writes queued %0d most reads queued %0d", most_writes, most_reads);
    if (errors == 0) begin
      $display("link_bank_tb: 1 passed, 0 failed");
    end else begin
      $display("link_bank_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
