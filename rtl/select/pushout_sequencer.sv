module pushout_sequencer
  import mmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  pressure,
  input  logic                                  request_valid,
  input  logic [2:0]                            request_class,
  input  logic [CLASSES-1:0]                    victim_valid,
  input  logic [CLASSES-1:0][QUEUE_BITS-1:0]    victim_queue,
  input  logic [QUEUES-1:0]                     candidate,
  input  logic [QUEUES-1:0][CELL_BITS-1:0]      length,
  input  logic [QUEUES-1:0][1:0]                pointer,
  input  logic [QUEUES-1:0]                     walking,

  // start cells in the input register
  input  logic                                  req0_valid,
  input  logic [QUEUE_BITS-1:0]                 req0_queue,
  input  logic                                  req0_start,
  input  logic                                  req1_valid,
  input  logic [QUEUE_BITS-1:0]                 req1_queue,
  input  logic                                  req1_start,

  // links and marks not yet in the packet rows
  input  logic                                  change0_valid,
  input  logic [QUEUE_BITS-1:0]                 change0_queue,
  input  logic                                  change1_valid,
  input  logic [QUEUE_BITS-1:0]                 change1_queue,

  // claim
  output logic                                  claim_fire,
  output logic [QUEUE_BITS-1:0]                 claim_target,
  output logic                                  claim_valid,
  output logic [QUEUE_BITS-1:0]                 claim_queue,
  output logic [CELL_BITS-1:0]                  claim_length,
  input  logic                                  ack_valid,
  input  logic                                  ack_accept,

  // walk results
  input  logic [BANKS-1:0]                      walk_done,
  input  logic [BANKS-1:0]                      walk_found,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]      walk_depth,

  // pushout slots
  output logic [BANKS-1:0]                      push_valid,
  output logic [BANKS-1:0][1:0]                 push_op,
  output logic [BANKS-1:0][QUEUE_BITS-1:0]      push_queue,
  output logic                                  pushout_event_valid,
  output logic [QUEUE_BITS-1:0]                 pushout_event_queue,

  // row updates
  output logic                                  claim_write,
  output logic                                  refuse_write,
  output logic                                  finish_write,
  output logic [QUEUE_BITS-1:0]                 finish_queue,
  output logic                                  unlink_valid,
  output logic [QUEUES-1:0]                     unlink_select,
  output logic                                  walk_write,
  output logic [QUEUE_BITS-1:0]                 walk_queue,
  output logic [CELL_BITS-1:0]                  walk_length,
  output logic                                  walk_known
);

  // the banks give up a walk after 16 steps, so a walk length is at most 64
  localparam int WALK_STEPS = 16;
  localparam int DEPTH_BITS = $clog2(WALK_STEPS);
  localparam int WALK_BITS = DEPTH_BITS + 3;

  // claim
  logic                  outstanding;
  logic [QUEUE_BITS-1:0] victim;
  logic                  blocked;
  logic                  room;
  logic                  pending_valid;
  logic                  pending_next;
  logic                  accepted;
  logic                  ready;

  assign victim = victim_queue[request_class];
  assign blocked = (change0_valid && change0_queue == victim) || (change1_valid && change1_queue == victim);

  // a claim may be decided in the cycle its predecessor is answered, as long
  // as the pending slot will be free, so that unlinks go on without a gap for
  // packets as long as the round trip
  assign pending_next = ready ? pending_valid && accepted : pending_valid || accepted;
  assign room = (!outstanding || ack_valid) && !pending_next;

  // the tree is a few cycles old, so the victim is checked against its row
  // now. a link or mark that has not reached the row yet defers the claim,
  // and a start cell in this cycle is dropped by admission
  assign claim_fire = pressure && request_valid && victim_valid[request_class] && candidate[victim] && !blocked && room;
  assign claim_target = victim;
  assign claim_write = claim_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      claim_valid <= 1'b0;
      claim_queue <= '0;
      claim_length <= '0;
    end else begin
      claim_valid <= claim_fire;
      if (claim_fire) begin
        outstanding <= 1'b1;
        claim_queue <= victim;
        claim_length <= length[victim];
      end else if (ack_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  assign accepted = ack_valid && outstanding && ack_accept;
  assign refuse_write = ack_valid && outstanding && !ack_accept;

  // unlink one cell a cycle from the tail
  logic                  active_valid;
  logic [QUEUE_BITS-1:0] active_queue;
  logic [QUEUES-1:0]     active_select;
  logic [CELL_BITS-1:0]  active_remaining;
  logic [1:0]            active_pointer;
  logic [QUEUE_BITS-1:0] pending_queue;
  logic [CELL_BITS-1:0]  pending_length;
  logic [1:0]            pending_pointer;
  logic [1:0]            unlink_bank;
  logic                  last;

  assign unlink_valid = active_valid;
  assign unlink_select = active_select;
  assign unlink_bank = active_pointer - 2'd1;
  assign last = active_remaining == CELL_BITS'(1);

  assign finish_write = active_valid && last;
  assign finish_queue = active_queue;

  // ready is kept in a register of its own, which keeps the claim logic off
  // the fan-out of active_valid into the count rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else if (ready) begin
      ready <= pending_valid ? pending_length == CELL_BITS'(1) : !accepted || claim_length == CELL_BITS'(1);
    end else begin
      ready <= active_remaining == CELL_BITS'(2);
    end
  end

`ifndef SYNTHESIS
  // checks start once the reset has been low for eight cycles in a row, since registers
  // may power up in any state: a netlist's reset synchronizer and the registered copies
  // behind it can hold a few random low cycles ahead of the real reset, which would
  // otherwise arm the checks on state that no reset has cleared
  logic       reset_seen = 1'b0;
  logic [3:0] reset_low_cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_low_cycles <= 4'd0;
    end else if (reset_low_cycles != 4'd7) begin
      reset_low_cycles <= reset_low_cycles + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  ready_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ready == (!active_valid || last));
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_queue <= '0;
      active_select <= '0;
      active_remaining <= '0;
      active_pointer <= 2'd0;
      pending_valid <= 1'b0;
      pending_queue <= '0;
      pending_length <= '0;
      pending_pointer <= 2'd0;
    end else if (ready) begin
      if (pending_valid) begin
        active_valid <= 1'b1;
        active_queue <= pending_queue;
        active_select <= QUEUES'(1) << pending_queue;
        active_remaining <= pending_length;
        active_pointer <= pending_pointer;
        pending_valid <= accepted;
      end else begin
        active_valid <= accepted;
        active_queue <= claim_queue;
        active_select <= QUEUES'(1) << claim_queue;
        active_remaining <= claim_length;
        active_pointer <= pointer[claim_queue];
      end
      pending_queue <= claim_queue;
      pending_length <= claim_length;
      pending_pointer <= pointer[claim_queue];
    end else begin
      active_remaining <= active_remaining - CELL_BITS'(1);
      active_pointer <= unlink_bank;
      if (accepted) begin
        pending_valid <= 1'b1;
        pending_queue <= claim_queue;
        pending_length <= claim_length;
        pending_pointer <= pointer[claim_queue];
      end
    end
  end

  // walk, one at a time, queues taken in turn
  logic                  walk_busy;
  logic [QUEUE_BITS-1:0] walk_turn;
  logic [1:0]            walk_pointer;
  logic                  walk_cancel;
  logic [BANKS-1:0]      walk_issue;
  logic [BANKS-1:0]      walk_seen;
  logic                  walk_any;
  logic [WALK_BITS-1:0]  walk_best;
  logic [QUEUES-1:0]     turn_mask;
  logic                  start_on_pick;
  logic                  start_on_walk;
  logic                  walk_complete;
  logic [BANKS-1:0]      push_walk;
  logic [BANKS-1:0]      push_limit;
  logic [BANKS-1:0]      push_unlink;

  assign turn_mask = {QUEUES{1'b1}} << walk_turn;

  // lowest walking queue at or above the turn, else the lowest of all
  logic                  upper_valid;
  logic [QUEUE_BITS-1:0] upper_queue;
  logic                  lower_valid;
  logic [QUEUE_BITS-1:0] lower_queue;

  first_set u_upper (
    .request (walking & turn_mask),
    .found   (upper_valid),
    .index   (upper_queue)
  );

  first_set u_lower (
    .request (walking),
    .found   (lower_valid),
    .index   (lower_queue)
  );

  // the pick takes two registers and is checked against the row again at
  // the start, so a queue that stopped walking meanwhile is passed over
  logic                  found_upper;
  logic [QUEUE_BITS-1:0] found_upper_queue;
  logic                  found_lower;
  logic [QUEUE_BITS-1:0] found_lower_queue;
  logic                  chosen_valid;
  logic [QUEUE_BITS-1:0] chosen_queue;
  logic                  walk_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_upper <= 1'b0;
      found_upper_queue <= '0;
      found_lower <= 1'b0;
      found_lower_queue <= '0;
      chosen_valid <= 1'b0;
      chosen_queue <= '0;
    end else begin
      found_upper <= upper_valid && !walk_busy;
      found_upper_queue <= upper_queue;
      found_lower <= lower_valid && !walk_busy;
      found_lower_queue <= lower_queue;
      chosen_valid <= found_lower && !walk_busy;
      chosen_queue <= found_upper ? found_upper_queue : found_lower_queue;
    end
  end

  assign walk_start = !walk_busy && chosen_valid && walking[chosen_queue];
  assign start_on_pick = (req0_valid && req0_start && req0_queue == chosen_queue)
                      || (req1_valid && req1_start && req1_queue == chosen_queue);
  assign start_on_walk = (req0_valid && req0_start && req0_queue == walk_queue)
                      || (req1_valid && req1_start && req1_queue == walk_queue);

  assign walk_complete = walk_busy && &walk_seen;
  assign walk_write = walk_complete && !walk_cancel && !start_on_walk;
  assign walk_length = CELL_BITS'(walk_best);
  assign walk_known = walk_any;

  // length from each bank: 4 * depth + ((pointer - 1 - bank) mod 4) + 1. a
  // start cell reported deeper than a bank may walk is taken as not found
  logic [BANKS-1:0][WALK_BITS-1:0] reach;
  logic [BANKS-1:0]                near;
  logic [WALK_BITS-1:0]            nearest;

  // Once a start cell gives the length best, a bank still walking can only beat it at depths
  // below (best + 2 - offset) / 4. Each such bank is sent that depth whenever it falls, and
  // stops there.
  logic [BANKS-1:0][DEPTH_BITS:0]  limit_depth;
  logic [BANKS-1:0][DEPTH_BITS:0]  limit_sent;
  logic [BANKS-1:0]                limit_due;

  for (genvar b = 0; b < BANKS; b++) begin : g_reach
    logic [1:0]           offset;
    logic [WALK_BITS-2:0] quarter;

    assign offset = walk_pointer - 2'd1 - 2'(b);
    assign near[b] = walk_done[b] && walk_found[b] && walk_depth[b][ENTRY_BITS-1:DEPTH_BITS] == '0;
    assign reach[b] = {1'b0, walk_depth[b][DEPTH_BITS-1:0], offset} + WALK_BITS'(1);

    assign quarter = (WALK_BITS - 1)'(({1'b0, walk_best} + (WALK_BITS + 1)'(2) - (WALK_BITS + 1)'(offset)) >> 2);
    assign limit_depth[b] = quarter > (WALK_BITS - 1)'(WALK_STEPS) ? (DEPTH_BITS + 1)'(WALK_STEPS)
                                                                  : quarter[DEPTH_BITS:0];
    assign limit_due[b] = walk_busy && !walk_issue[b] && !walk_seen[b] && !walk_done[b]
                          && limit_depth[b] < limit_sent[b];
  end

  always_comb begin
    nearest = walk_best;
    for (int b = 0; b < BANKS; b++) begin
      if (walk_busy && near[b] && reach[b] < nearest) begin
        nearest = reach[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_queue <= '0;
      walk_turn <= '0;
      walk_pointer <= 2'd0;
      walk_cancel <= 1'b0;
      walk_issue <= '0;
      walk_seen <= '0;
      walk_any <= 1'b0;
      walk_best <= '1;
      limit_sent <= '0;
    end else if (!walk_busy) begin
      if (walk_start) begin
        walk_busy <= 1'b1;
        walk_queue <= chosen_queue;
        walk_turn <= chosen_queue + QUEUE_BITS'(1);
        walk_pointer <= pointer[chosen_queue];
        walk_cancel <= start_on_pick;
        walk_issue <= '1;
        walk_seen <= '0;
        walk_any <= 1'b0;
        walk_best <= '1;
        limit_sent <= {BANKS{(DEPTH_BITS + 1)'(WALK_STEPS)}};
      end
    end else if (walk_complete) begin
      walk_busy <= 1'b0;
    end else begin
      walk_cancel <= walk_cancel || start_on_walk;
      walk_issue <= walk_issue & ~(push_walk);
      walk_seen <= walk_seen | walk_done;
      walk_any <= walk_any || |near;
      walk_best <= nearest;
      for (int b = 0; b < BANKS; b++) begin
        if (push_limit[b]) begin
          limit_sent[b] <= limit_depth[b];
        end
      end
    end
  end

  // protocol of the claim and walk answers
`ifndef SYNTHESIS
  claim_not_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) claim_fire |-> length[victim] != '0);
  ack_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ack_valid |-> outstanding);
  walk_answer_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) walk_done != '0 |-> walk_busy && (walk_done & walk_seen) == '0);
  walk_within_steps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) walk_write && walk_known |-> walk_length <= CELL_BITS'(4 * WALK_STEPS));
  active_not_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) active_valid |-> active_remaining != '0);
`endif

  // a slot busy with an unlink sends its walk or limit a cycle later
  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    assign push_unlink[b] = active_valid && unlink_bank == 2'(b);
    assign push_walk[b] = walk_busy && walk_issue[b] && !push_unlink[b];
    assign push_limit[b] = limit_due[b] && !push_unlink[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
      push_op <= '0;
      push_queue <= '0;
      pushout_event_valid <= 1'b0;
      pushout_event_queue <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        push_valid[b] <= push_unlink[b] || push_walk[b] || push_limit[b];
        if (push_unlink[b]) begin
          push_op[b] <= PUSH_OP_UNLINK;
          push_queue[b] <= active_queue;
        end else if (push_walk[b]) begin
          push_op[b] <= PUSH_OP_WALK;
          push_queue[b] <= walk_queue;
        end else if (push_limit[b]) begin
          push_op[b] <= PUSH_OP_LIMIT;
          push_queue[b] <= QUEUE_BITS'(limit_depth[b]);
        end else begin
          push_op[b] <= 2'd0;
          push_queue[b] <= walk_queue;
        end
      end
      pushout_event_valid <= active_valid;
      pushout_event_queue <= active_queue;
    end
  end

endmodule
