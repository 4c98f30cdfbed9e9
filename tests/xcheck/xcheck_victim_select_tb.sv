`timescale 1ps/1ps

module xcheck_victim_select_tb;
  import mmu_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 40;
  localparam int IDLE_CYCLES = 100;
  localparam int DRAIN_CYCLES = 100;
  localparam int ANSWER_LIMIT = 400;
  localparam int REPORTS_PER_SIGNAL = 3;
  localparam int ACK_DELAY = 3;
  localparam int WALK_DELAY = 4;
  localparam int FREE_DELAY = 6;
  localparam int VICTIM_QUEUE = 0;
  localparam int VICTIM_CELLS = 150;
  localparam int ARRIVING_QUEUE = CLASSES - 1;

  logic clk;
  logic rst_n;

  logic [SELECT_CHAINS-1:0] scan_out;
  logic                    pushout_enable;
  logic [ENTRY_BITS-1:0]   headroom;
  logic [4*CLASSES-1:0]    alpha;
  logic                    req0_valid;
  logic [QUEUE_BITS-1:0]   req0_queue;
  logic                    req0_start;
  logic                    req0_end;
  logic                    req1_valid;
  logic [QUEUE_BITS-1:0]   req1_queue;
  logic                    req1_start;
  logic                    req1_end;
  logic                    dec0_valid;
  logic [1:0]              dec0_op;
  logic [1:0]              dec0_bank;
  logic [QUEUE_BITS-1:0]   dec0_queue;
  logic                    dec0_start;
  logic                    dec0_end;
  logic                    dec0_admit;
  logic                    dec0_drop;
  logic [1:0]              dec0_count_inc;
  logic                    dec1_valid;
  logic [1:0]              dec1_op;
  logic [1:0]              dec1_bank;
  logic [QUEUE_BITS-1:0]   dec1_queue;
  logic                    dec1_start;
  logic                    dec1_end;
  logic                    dec1_admit;
  logic                    dec1_drop;
  logic [1:0]              dec1_count_inc;
  logic                    deq0_event_valid;
  logic [QUEUE_BITS-1:0]   deq0_event_queue;
  logic                    deq1_event_valid;
  logic [QUEUE_BITS-1:0]   deq1_event_queue;
  logic                    claim_valid;
  logic [QUEUE_BITS-1:0]   claim_queue;
  logic [CELL_BITS-1:0]    claim_length;
  logic                    claim_ack_valid;
  logic                    claim_ack_accept;
  logic [BANKS-1:0]        push_valid;
  logic [BANKS-1:0][1:0]   push_op;
  logic [BANKS-1:0][QUEUE_BITS-1:0] push_queue;
  logic [BANKS-1:0]        walk_done;
  logic [BANKS-1:0]        walk_found;
  logic [BANKS-1:0][ENTRY_BITS-1:0] walk_depth;
  logic [BANKS-1:0][1:0]   freed_count;
  logic                    pushout_event_valid;
  logic [QUEUE_BITS-1:0]   pushout_event_queue;
  logic [CELL_BITS:0]      free_cells;

  victim_select dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),
    .pushout_enable      (pushout_enable),
    .headroom            (headroom),
    .alpha               (alpha),
    .req0_valid          (req0_valid),
    .req0_queue          (req0_queue),
    .req0_start          (req0_start),
    .req0_end            (req0_end),
    .req1_valid          (req1_valid),
    .req1_queue          (req1_queue),
    .req1_start          (req1_start),
    .req1_end            (req1_end),
    .dec0_valid          (dec0_valid),
    .dec0_op             (dec0_op),
    .dec0_bank           (dec0_bank),
    .dec0_queue          (dec0_queue),
    .dec0_start          (dec0_start),
    .dec0_end            (dec0_end),
    .dec0_admit          (dec0_admit),
    .dec0_drop           (dec0_drop),
    .dec0_count_inc      (dec0_count_inc),
    .dec1_valid          (dec1_valid),
    .dec1_op             (dec1_op),
    .dec1_bank           (dec1_bank),
    .dec1_queue          (dec1_queue),
    .dec1_start          (dec1_start),
    .dec1_end            (dec1_end),
    .dec1_admit          (dec1_admit),
    .dec1_drop           (dec1_drop),
    .dec1_count_inc      (dec1_count_inc),
    .deq0_event_valid    (deq0_event_valid),
    .deq0_event_queue    (deq0_event_queue),
    .deq1_event_valid    (deq1_event_valid),
    .deq1_event_queue    (deq1_event_queue),
    .claim_valid         (claim_valid),
    .claim_queue         (claim_queue),
    .claim_length        (claim_length),
    .claim_ack_valid     (claim_ack_valid),
    .claim_ack_accept    (claim_ack_accept),
    .push0_valid         (push_valid[0]),
    .push0_op            (push_op[0]),
    .push0_queue         (push_queue[0]),
    .push1_valid         (push_valid[1]),
    .push1_op            (push_op[1]),
    .push1_queue         (push_queue[1]),
    .push2_valid         (push_valid[2]),
    .push2_op            (push_op[2]),
    .push2_queue         (push_queue[2]),
    .push3_valid         (push_valid[3]),
    .push3_op            (push_op[3]),
    .push3_queue         (push_queue[3]),
    .walk0_done          (walk_done[0]),
    .walk0_found         (walk_found[0]),
    .walk0_depth         (walk_depth[0]),
    .walk1_done          (walk_done[1]),
    .walk1_found         (walk_found[1]),
    .walk1_depth         (walk_depth[1]),
    .walk2_done          (walk_done[2]),
    .walk2_found         (walk_found[2]),
    .walk2_depth         (walk_depth[2]),
    .walk3_done          (walk_done[3]),
    .walk3_found         (walk_found[3]),
    .walk3_depth         (walk_depth[3]),
    .freed0_count        (freed_count[0]),
    .freed1_count        (freed_count[1]),
    .freed2_count        (freed_count[2]),
    .freed3_count        (freed_count[3]),
    .pushout_event_valid (pushout_event_valid),
    .pushout_event_queue (pushout_event_queue),
    .free_cells          (free_cells)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #425 clk = 1'b1;
      #426 clk = 1'b0;
    end
  end

  // control outputs; data counts only under its valid
  localparam int WATCHED = 11;
  logic unknown [WATCHED];
  string watched_name [WATCHED] = '{
    "dec0_valid", "dec0 fields (valid)", "dec1_valid", "dec1 fields (valid)",
    "claim_valid", "claim_queue and claim_length (valid)",
    "push0 to push3 valid", "push0 to push3 op and queue (valid)",
    "pushout_event_valid", "pushout_event_queue (valid)", "free_cells and scan_out"
  };

  always_comb begin
    logic fields_unknown;
    unknown[0] = $isunknown(dec0_valid);
    unknown[1] = dec0_valid !== 1'b0 && $isunknown({dec0_op, dec0_bank, dec0_queue, dec0_start, dec0_end,
                                                    dec0_admit, dec0_drop, dec0_count_inc});
    unknown[2] = $isunknown(dec1_valid);
    unknown[3] = dec1_valid !== 1'b0 && $isunknown({dec1_op, dec1_bank, dec1_queue, dec1_start, dec1_end,
                                                    dec1_admit, dec1_drop, dec1_count_inc});
    unknown[4] = $isunknown(claim_valid);
    unknown[5] = claim_valid !== 1'b0 && $isunknown({claim_queue, claim_length});
    unknown[6] = $isunknown(push_valid);
    fields_unknown = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      fields_unknown |= push_valid[bank] !== 1'b0 && $isunknown({push_op[bank], push_queue[bank]});
    end
    unknown[7] = fields_unknown;
    unknown[8] = $isunknown(pushout_event_valid);
    unknown[9] = pushout_event_valid !== 1'b0 && $isunknown(pushout_event_queue);
    unknown[10] = $isunknown({free_cells, scan_out});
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

  // the banks and the queue table around the selector: linked cells by queue and bank, claim
  // answers, walk answers and freed entries, all a fixed number of cycles after their cause
  int requests;
  int decisions;
  int admitted;
  int claims;
  int unlinks;
  int walks;
  int walk_answers;
  int pushout_events;
  int linked_bank [QUEUES][$];
  int to_free [BANKS];
  int free_due [BANKS][$];
  int ack_due;
  int walk_due [BANKS];

  always @(negedge clk) begin
    if (checking) begin
      decisions += int'(dec0_valid === 1'b1) + int'(dec1_valid === 1'b1);
      if (dec0_valid === 1'b1 && dec0_op == ENQ_OP_LINK && dec0_admit === 1'b1) begin
        linked_bank[dec0_queue].push_back(int'(dec0_bank));
        admitted++;
      end
      if (dec1_valid === 1'b1 && dec1_op == ENQ_OP_LINK && dec1_admit === 1'b1) begin
        linked_bank[dec1_queue].push_back(int'(dec1_bank));
        admitted++;
      end
      pushout_events += int'(pushout_event_valid === 1'b1);
      if (claim_valid === 1'b1) begin
        claims++;
        ack_due = cycle + ACK_DELAY;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (push_valid[bank] === 1'b1 && push_op[bank] == PUSH_OP_UNLINK) begin
          unlinks++;
          free_due[bank].push_back(cycle + FREE_DELAY);
        end
        if (push_valid[bank] === 1'b1 && push_op[bank] == PUSH_OP_WALK) begin
          walks++;
          walk_due[bank] = cycle + WALK_DELAY;
        end
      end
    end

    claim_ack_valid = ack_due == cycle;
    claim_ack_accept = ack_due == cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      walk_done[bank] = walk_due[bank] == cycle;
      walk_found[bank] = 1'b0;
      walk_depth[bank] = '0;
      walk_answers += int'(walk_done[bank]);
      while (free_due[bank].size() > 0 && free_due[bank][0] <= cycle) begin
        void'(free_due[bank].pop_front());
        to_free[bank]++;
      end
      freed_count[bank] = 2'(to_free[bank] > 3 ? 3 : to_free[bank]);
      to_free[bank] -= int'(freed_count[bank]);
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %s", what);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic request(input int link, input int queue, input logic start, input logic finish);
    @(negedge clk);
    if (link == 0) begin
      {req0_valid, req0_queue, req0_start, req0_end} = {1'b1, QUEUE_BITS'(queue), start, finish};
    end else begin
      {req1_valid, req1_queue, req1_start, req1_end} = {1'b1, QUEUE_BITS'(queue), start, finish};
    end
    requests++;
    @(negedge clk);
    {req0_valid, req0_queue, req0_start, req0_end} = '0;
    {req1_valid, req1_queue, req1_start, req1_end} = '0;
  endtask

  task automatic request_pair(input int queue0, input int queue1);
    @(negedge clk);
    {req0_valid, req0_queue, req0_start, req0_end} = {1'b1, QUEUE_BITS'(queue0), 2'b11};
    {req1_valid, req1_queue, req1_start, req1_end} = {1'b1, QUEUE_BITS'(queue1), 2'b11};
    requests += 2;
    @(negedge clk);
    {req0_valid, req0_queue, req0_start, req0_end} = '0;
    {req1_valid, req1_queue, req1_start, req1_end} = '0;
  endtask

  // every linked cell of a queue dequeued by the queue table, and its entry freed later
  task automatic dequeue_all(input int queue);
    while (linked_bank[queue].size() > 0) begin
      int bank = linked_bank[queue].pop_front();
      @(negedge clk);
      {deq0_event_valid, deq0_event_queue} = {1'b1, QUEUE_BITS'(queue)};
      free_due[bank].push_back(cycle + FREE_DELAY);
      @(negedge clk);
      {deq0_event_valid, deq0_event_queue} = '0;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    pushout_enable = 1'b0;
    headroom = ENTRY_BITS'(32);
    alpha = 32'h6666_6666;
    {req0_valid, req0_queue, req0_start, req0_end} = '0;
    {req1_valid, req1_queue, req1_start, req1_end} = '0;
    {deq0_event_valid, deq0_event_queue, deq1_event_valid, deq1_event_queue} = '0;
    claim_ack_valid = 1'b0;
    claim_ack_accept = 1'b0;
    walk_done = '0;
    walk_found = '0;
    walk_depth = '0;
    freed_count = '0;
    ack_due = -1;
    foreach (walk_due[bank]) walk_due[bank] = -1;
    foreach (to_free[bank]) to_free[bank] = 0;
    checking = 1'b0;
    errors = 0;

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
    if (free_cells !== (CELL_BITS + 1)'(CELLS)) begin
      fail($sformatf("free_cells reads %0d %0d cycles after the reset release", free_cells, SETTLE_CYCLES));
    end

    wait_clk(IDLE_CYCLES);

    // single cells on both links, a packet of three and a cell with no packet open
    for (int round = 0; round < 3; round++) begin
      for (int queue = 0; queue < 16; queue += 2) begin
        request_pair(queue, queue + 1);
      end
    end
    request(0, 20, 1'b1, 1'b0);
    request(0, 20, 1'b0, 1'b0);
    request(0, 20, 1'b0, 1'b1);
    request(1, 21, 1'b0, 1'b1);
    wait_clk(10);
    for (int queue = 0; queue < 22; queue++) begin
      dequeue_all(queue);
    end
    wait_clk(20);

    // a long class-0 packet, then an arriving class-7 packet at headroom pushes it out
    alpha = 32'h9999_9999;
    wait_clk(10);
    for (int position = 0; position < VICTIM_CELLS; position++) begin
      request(1, VICTIM_QUEUE, position == 0, position == VICTIM_CELLS - 1);
    end
    wait_clk(10);
    alpha = 32'h9999_9990;
    headroom = ENTRY_BITS'(ENTRIES - 8);
    pushout_enable = 1'b1;
    wait_clk(10);
    request(0, ARRIVING_QUEUE, 1'b1, 1'b1);
    wait_clk(VICTIM_CELLS + 40);
    pushout_enable = 1'b0;
    headroom = ENTRY_BITS'(32);
    alpha = 32'h6666_6666;

    wait_clk(DRAIN_CYCLES);

    // summary
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] > 0) begin
        fail($sformatf("%s unknown in %0d cycles", watched_name[index], unknown_count[index]));
      end
    end
    if (decisions != requests) begin
      fail($sformatf("%0d decisions for %0d requests", decisions, requests));
    end
    if (claims != 1 || unlinks != VICTIM_CELLS || pushout_events != VICTIM_CELLS || walks != BANKS
        || walk_answers != walks) begin
      fail($sformatf("pushout: %0d claims, %0d unlinks, %0d pushout events, %0d walks, %0d walk answers",
                     claims, unlinks, pushout_events, walks, walk_answers));
    end
    $display("xcheck victim_select: cycles %0d to %0d after the reset release checked, %0d requests, %0d admitted, %0d unlinks, %0d errors",
             check_start, cycle - release_cycle, requests, admitted, unlinks, errors);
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
