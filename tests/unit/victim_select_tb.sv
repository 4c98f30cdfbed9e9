module victim_select_tb;
  import mmu_pkg::*;

  localparam int LENGTH_LIMIT = 2 ** CELL_BITS;
  localparam int THRESHOLD_LIMIT = 2 ** COUNT_BITS - 1;
  localparam int REQUEST_LIMIT = 15;
  localparam int WALK_STEPS = 16;
  localparam int WALK_NONE = 127;

  typedef struct {
    int bank;
    bit start;
  } cell_t;

  typedef struct {
    bit open;
    bit discard;
    bit link;
    int length;
    bit known;
  } packet_t;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // pins
  logic                     rst_n;
  logic                     scan_en;
  logic [SELECT_CHAINS-1:0] scan_in;
  logic [SELECT_CHAINS-1:0] scan_out;
  logic                     pushout_enable;
  logic [ENTRY_BITS-1:0]    headroom;
  logic [4*CLASSES-1:0]     alpha;
  logic [1:0]               req_valid;
  logic [1:0][QUEUE_BITS-1:0] req_queue;
  logic [1:0]               req_start;
  logic [1:0]               req_end;
  logic [1:0]               dec_valid;
  logic [1:0][1:0]          dec_op;
  logic [1:0][1:0]          dec_bank;
  logic [1:0][QUEUE_BITS-1:0] dec_queue;
  logic [1:0]               dec_start;
  logic [1:0]               dec_end;
  logic [1:0]               dec_admit;
  logic [1:0]               dec_drop;
  logic [1:0][1:0]          dec_count_inc;
  logic [1:0]               deq_valid;
  logic [1:0][QUEUE_BITS-1:0] deq_queue;
  logic                     claim_valid;
  logic [QUEUE_BITS-1:0]    claim_queue;
  logic [CELL_BITS-1:0]     claim_length;
  logic                     claim_ack_valid;
  logic                     claim_ack_accept;
  logic [3:0]               push_valid;
  logic [3:0][1:0]          push_op;
  logic [3:0][QUEUE_BITS-1:0] push_queue;
  logic [3:0]               walk_done;
  logic [3:0]               walk_found;
  logic [3:0][ENTRY_BITS-1:0] walk_depth;
  logic [3:0][1:0]          freed_count;
  logic                     pushout_event_valid;
  logic [QUEUE_BITS-1:0]    pushout_event_queue;
  logic [CELL_BITS:0]       free_cells;

  victim_select dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .pushout_enable      (pushout_enable),
    .headroom            (headroom),
    .alpha               (alpha),
    .req0_valid          (req_valid[0]),
    .req0_queue          (req_queue[0]),
    .req0_start          (req_start[0]),
    .req0_end            (req_end[0]),
    .req1_valid          (req_valid[1]),
    .req1_queue          (req_queue[1]),
    .req1_start          (req_start[1]),
    .req1_end            (req_end[1]),
    .dec0_valid          (dec_valid[0]),
    .dec0_op             (dec_op[0]),
    .dec0_bank           (dec_bank[0]),
    .dec0_queue          (dec_queue[0]),
    .dec0_start          (dec_start[0]),
    .dec0_end            (dec_end[0]),
    .dec0_admit          (dec_admit[0]),
    .dec0_drop           (dec_drop[0]),
    .dec0_count_inc      (dec_count_inc[0]),
    .dec1_valid          (dec_valid[1]),
    .dec1_op             (dec_op[1]),
    .dec1_bank           (dec_bank[1]),
    .dec1_queue          (dec_queue[1]),
    .dec1_start          (dec_start[1]),
    .dec1_end            (dec_end[1]),
    .dec1_admit          (dec_admit[1]),
    .dec1_drop           (dec_drop[1]),
    .dec1_count_inc      (dec_count_inc[1]),
    .deq0_event_valid    (deq_valid[0]),
    .deq0_event_queue    (deq_queue[0]),
    .deq1_event_valid    (deq_valid[1]),
    .deq1_event_queue    (deq_queue[1]),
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

  // reference model, holding the registers of the selector after each edge
  bit      in_req_valid[2];
  int      in_req_queue[2];
  bit      in_req_start[2];
  bit      in_req_end[2];
  bit      in_deq_valid[2];
  int      in_deq_queue[2];
  bit      in_ack_valid;
  bit      in_ack_accept;
  bit      in_walk_done[4];
  bit      in_walk_found[4];
  int      in_walk_depth[4];
  int      in_freed[4];
  bit      in_enable;
  int      in_headroom;
  int      in_alpha[CLASSES];

  int      row_occupancy[QUEUES];
  int      row_pointer[QUEUES];
  packet_t row_packet[QUEUES];
  packet_t packet_now[QUEUES];
  bit      back_valid[2];
  int      back_queue[2];
  packet_t back_packet[2];
  bit      back_tail[2];
  bit      row_pushout[QUEUES];
  bit      row_walking[QUEUES];
  int      bank_free[4];

  bit      exp_dec_valid[2];
  int      exp_dec_op[2];
  int      exp_dec_bank[2];
  int      exp_dec_queue[2];
  bit      exp_dec_start[2];
  bit      exp_dec_end[2];
  bit      exp_dec_admit[2];
  int      exp_dec_inc[2];

  int      threshold[CLASSES];
  int      threshold_applied[CLASSES];
  int      exp_free_cells;
  int      stage_excess[2][CLASSES];
  int      stage_queue[2][CLASSES];
  bit      victim_valid[CLASSES];
  int      victim_queue[CLASSES];
  int      requests[CLASSES];
  bit      held;
  int      held_class;
  bit      exp_dec_pressure[2];

  bit      outstanding;
  bit      exp_claim_valid;
  int      exp_claim_queue;
  int      exp_claim_length;
  bit      active_valid;
  int      active_queue;
  int      active_remaining;
  int      active_pointer;
  bit      pending_valid;
  int      pending_queue;
  int      pending_length;
  int      pending_pointer;
  bit      reset_held;
  bit      chosen_valid;
  int      chosen_queue;
  bit      found_valid;
  int      found_queue;
  bit      walk_busy;
  int      walk_queue;
  int      walk_turn;
  int      walk_pointer;
  bit      walk_cancel;
  bit      walk_issue[4];
  bit      walk_seen[4];
  bit      walk_any;
  int      walk_best;
  int      limit_sent[4];
  bit      exp_push_valid[4];
  int      exp_push_op[4];
  int      exp_push_queue[4];
  bit      exp_event_valid;
  int      exp_event_queue;

  // event counts
  int      count_link;
  int      count_mark;
  int      count_violation;
  int      count_drop_start;
  int      count_same_queue;
  int      count_claim;
  int      count_refuse;
  int      count_unlink;
  int      count_walk_write;
  int      count_walk_cancel;
  int      count_limit;
  int      count_limit_early;
  int      count_empty_drop;
  int      count_claim_drop;
  int      count_errors;
  int      cycle;
  int      claims_before_sustained;

  function automatic bit is_candidate(int q);
    return in_enable && row_packet[q].known && !(row_packet[q].open && !row_packet[q].discard)
        && !row_pushout[q] && !row_walking[q];
  endfunction

  function automatic int class_threshold_of(int total, int k);
    int value;
    if (k > 9) begin
      k = 9;
    end
    if (k >= 6) begin
      value = total << (k - 6);
    end else begin
      value = total >> (6 - k);
    end
    if (value > THRESHOLD_LIMIT) begin
      value = THRESHOLD_LIMIT;
    end
    return value;
  endfunction

  task automatic model_reset();
    for (int q = 0; q < QUEUES; q++) begin
      row_occupancy[q] = 0;
      row_pointer[q] = q % 4;
      row_packet[q] = '{open: 0, discard: 0, link: 0, length: 0, known: 0};
      packet_now[q] = row_packet[q];
      row_pushout[q] = 0;
      row_walking[q] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      bank_free[b] = ENTRIES;
      in_walk_done[b] = 0;
      in_walk_found[b] = 0;
      in_walk_depth[b] = 0;
      in_freed[b] = 0;
      walk_issue[b] = 0;
      walk_seen[b] = 0;
      limit_sent[b] = 0;
      exp_push_valid[b] = 0;
      exp_push_op[b] = 0;
      exp_push_queue[b] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      in_req_valid[l] = 0;
      in_req_queue[l] = 0;
      in_req_start[l] = 0;
      in_req_end[l] = 0;
      in_deq_valid[l] = 0;
      in_deq_queue[l] = 0;
      exp_dec_valid[l] = 0;
      exp_dec_op[l] = 0;
      exp_dec_bank[l] = 0;
      exp_dec_queue[l] = 0;
      exp_dec_start[l] = 0;
      exp_dec_end[l] = 0;
      exp_dec_admit[l] = 0;
      exp_dec_inc[l] = 0;
      back_valid[l] = 0;
      back_queue[l] = 0;
      back_tail[l] = 0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      in_alpha[c] = 0;
      threshold[c] = THRESHOLD_LIMIT;
      threshold_applied[c] = THRESHOLD_LIMIT;
      stage_excess[0][c] = 0;
      stage_excess[1][c] = 0;
      stage_queue[0][c] = 0;
      stage_queue[1][c] = 0;
      victim_valid[c] = 0;
      victim_queue[c] = 0;
    end
    in_ack_valid = 0;
    in_ack_accept = 0;
    in_enable = 0;
    in_headroom = 0;
    exp_free_cells = CELLS;
    for (int c = 0; c < CLASSES; c++) begin
      requests[c] = 0;
    end
    held = 0;
    held_class = 0;
    exp_dec_pressure[0] = 0;
    exp_dec_pressure[1] = 0;
    outstanding = 0;
    exp_claim_valid = 0;
    exp_claim_queue = 0;
    exp_claim_length = 0;
    active_valid = 0;
    active_queue = 0;
    active_remaining = 0;
    active_pointer = 0;
    pending_valid = 0;
    pending_queue = 0;
    pending_length = 0;
    pending_pointer = 0;
    chosen_valid = 0;
    chosen_queue = 0;
    found_valid = 0;
    found_queue = 0;
    walk_busy = 0;
    walk_queue = 0;
    walk_turn = 0;
    walk_pointer = 0;
    walk_cancel = 0;
    walk_any = 0;
    walk_best = WALK_NONE;
    exp_event_valid = 0;
    exp_event_queue = 0;
  endtask


  // best victim per class from the rows as they stand, ties to the lower port
  task automatic class_best(output int excess_of[CLASSES], output int queue_of[CLASSES]);
    for (int c = 0; c < CLASSES; c++) begin
      excess_of[c] = 0;
      queue_of[c] = c;
      for (int port = 0; port < QUEUES / CLASSES; port++) begin
        int q;
        int excess;
        q = port * CLASSES + c;
        excess = row_occupancy[q] - threshold_applied[c];
        if (is_candidate(q) && excess > excess_of[c]) begin
          excess_of[c] = excess;
          queue_of[c] = q;
        end
      end
    end
  endtask

  // one clock edge of the selector, with the pins as the input register takes them
  task automatic model_step();
    bit      pending_link[2];
    int      old_dec_queue[2];
    int      old_dec_bank[2];
    int      available[4];
    bit      pressure;
    bit      lane_write[2];
    int      lane_queue[2];
    packet_t lane_packet[2];
    bit      lane_start[2];
    int      after_occupancy;
    int      after_pointer;
    int      next_op[2];
    bit      next_pressure[2];
    int      next_bank[2];
    bit      next_admit[2];
    int      next_inc[2];
    int      request_class;
    bit      request_valid;
    int      added[CLASSES];
    bit      ready;
    bit      pending_next;
    bit      room;
    int      victim;
    bit      claim;
    bit      accepted;
    bit      refused;
    int      claimed_queue;
    int      claimed_length;
    int      claimed_pointer;
    bit      unlink;
    int      unlink_queue;
    int      unlink_bank;
    bit      finish;
    bit      walk_write;
    int      walk_write_queue;
    int      walk_length;
    bit      walk_known;
    bit      walk_sent[4];
    bit      limit_due[4];
    int      limit_depth[4];
    bit      pick_valid;
    int      pick_queue;
    bit      was_busy;
    int      snapshot_excess[CLASSES];
    int      snapshot_queue[CLASSES];
    int      total;

    // the selector registers its reset before use
    if (reset_held) begin
      reset_held = !rst_n;
      model_reset();
      return;
    end
    reset_held = !rst_n;

    // links still in the decision register reach the rows at this edge
    for (int l = 0; l < 2; l++) begin
      pending_link[l] = exp_dec_valid[l] && exp_dec_op[l] == ENQ_OP_LINK;
      old_dec_queue[l] = exp_dec_queue[l];
      old_dec_bank[l] = exp_dec_bank[l];
    end
    for (int b = 0; b < 4; b++) begin
      available[b] = bank_free[b];
      for (int l = 0; l < 2; l++) begin
        if (pending_link[l] && old_dec_bank[l] == b) begin
          available[b]--;
        end
      end
      if (available[b] < 0) begin
        $error("cycle %0d: bank %0d free count below zero", cycle, b);
        count_errors++;
      end
    end
    pressure = 0;
    for (int b = 0; b < 4; b++) begin
      pressure |= available[b] <= in_headroom;
    end

    // requests from the decision register, the highest class served first
    request_valid = 0;
    request_class = 0;
    for (int c = 1; c < CLASSES; c++) begin
      added[c] = 0;
      for (int l = 0; l < 2; l++) begin
        if (exp_dec_valid[l] && exp_dec_admit[l] && exp_dec_start[l] && exp_dec_pressure[l]
            && exp_dec_queue[l] % CLASSES == c) begin
          added[c]++;
        end
      end
      if (held && held_class == c ? requests[c] > 1 : requests[c] != 0) begin
        request_valid = 1;
        request_class = c;
      end
    end

    // claim against the tree output, checked against the row now, and only
    // when the pending slot will be free
    accepted = in_ack_valid && outstanding && in_ack_accept;
    refused = in_ack_valid && outstanding && !in_ack_accept;
    finish = active_valid && active_remaining == 1;
    ready = !active_valid || finish;
    pending_next = ready ? pending_valid && accepted : pending_valid || accepted;
    room = (!outstanding || in_ack_valid) && !pending_next;
    victim = victim_queue[request_class];
    claim = pressure && request_valid && victim_valid[request_class] && is_candidate(victim) && room;
    for (int l = 0; l < 2; l++) begin
      if (back_valid[l] && back_tail[l] && back_queue[l] == victim) begin
        claim = 0;
      end
    end

    // admission, lane 0 before lane 1
    after_occupancy = 0;
    after_pointer = 0;
    for (int l = 0; l < 2; l++) begin
      int      q;
      int      c;
      int      occupancy;
      int      pointer;
      packet_t p;
      bit      lane_pressure;
      bit      linked;
      bit      marked;

      lane_write[l] = in_req_valid[l];
      lane_start[l] = in_req_start[l];
      lane_queue[l] = in_req_queue[l];
      next_op[l] = 0;
      next_pressure[l] = 0;
      next_bank[l] = 0;
      next_admit[l] = 0;
      next_inc[l] = 0;
      if (!in_req_valid[l]) begin
        continue;
      end
      q = in_req_queue[l];
      c = q % CLASSES;
      if (l == 1 && in_req_valid[0] && in_req_queue[0] == q) begin
        p = lane_packet[0];
        occupancy = after_occupancy;
        pointer = after_pointer;
        count_same_queue++;
      end else begin
        int waiting;
        waiting = 0;
        for (int k = 0; k < 2; k++) begin
          if (pending_link[k] && old_dec_queue[k] == q) begin
            waiting++;
          end
        end
        p = packet_now[q];
        occupancy = row_occupancy[q] + waiting;
        pointer = (row_pointer[q] + waiting) % 4;
      end
      lane_pressure = 0;
      for (int b = 0; b < 4; b++) begin
        lane_pressure |= available[b] <= in_headroom;
      end
      linked = 0;
      marked = 0;
      next_bank[l] = pointer;
      if (in_req_start[l]) begin
        if (p.open) begin
          count_violation++;
        end else if (row_pushout[q] || (claim && q == victim) || occupancy >= threshold_applied[c]
                     || available[pointer] == 0 || (lane_pressure && !(in_enable && victim_valid[c]))) begin
          if (claim && q == victim) begin
            count_claim_drop++;
          end
          if (available[pointer] == 0) begin
            count_empty_drop++;
          end
          count_drop_start++;
          p.open = !in_req_end[l];
          p.discard = 1;
          p.link = l[0];
        end else begin
          linked = 1;
          p.open = !in_req_end[l];
          p.discard = 0;
          p.link = l[0];
          p.length = 1;
          p.known = in_req_end[l];
          next_inc[l] = in_req_end[l] ? 1 : 0;
        end
      end else begin
        if (!p.open || p.link != l[0]) begin
          count_violation++;
        end else if (p.discard) begin
          p.open = !in_req_end[l];
        end else if (available[pointer] == 0) begin
          marked = 1;
          p.discard = 1;
          p.known = 1;
          p.open = !in_req_end[l];
          next_bank[l] = (pointer + 3) % 4;
          next_inc[l] = 1;
          count_mark++;
        end else begin
          linked = 1;
          p.length = (p.length + 1) % LENGTH_LIMIT;
          if (in_req_end[l]) begin
            p.open = 0;
            p.known = p.length != 0;
          end
          next_inc[l] = in_req_end[l] ? 2 : 1;
        end
      end
      if (linked) begin
        next_op[l] = ENQ_OP_LINK;
        available[pointer]--;
        occupancy++;
        pointer = (pointer + 1) % 4;
        count_link++;
      end else if (marked) begin
        next_op[l] = ENQ_OP_MARK;
      end
      next_admit[l] = linked;
      next_pressure[l] = lane_pressure;
      lane_packet[l] = p;
      after_occupancy = occupancy;
      after_pointer = pointer;
    end

    claimed_queue = exp_claim_queue;
    claimed_length = exp_claim_length;
    claimed_pointer = row_pointer[exp_claim_queue];

    // unlink
    unlink = active_valid;
    unlink_queue = active_queue;
    unlink_bank = (active_pointer + 3) % 4;

    // walk
    pick_valid = 0;
    pick_queue = 0;
    for (int k = 0; k < QUEUES; k++) begin
      int q;
      q = (walk_turn + k) % QUEUES;
      if (!pick_valid && row_walking[q]) begin
        pick_valid = 1;
        pick_queue = q;
      end
    end
    // a bank still walking is told the depth from which it can no longer beat the best length
    for (int b = 0; b < 4; b++) begin
      walk_sent[b] = walk_busy && walk_issue[b] && !(unlink && unlink_bank == b);
      limit_depth[b] = (walk_best + 2 - (walk_pointer + 7 - b) % 4) / 4;
      if (limit_depth[b] > WALK_STEPS) begin
        limit_depth[b] = WALK_STEPS;
      end
      limit_due[b] = walk_busy && !walk_issue[b] && !walk_seen[b] && !in_walk_done[b] && limit_depth[b] < limit_sent[b]
                     && !(unlink && unlink_bank == b);
    end
    walk_write = 0;
    walk_write_queue = walk_queue;
    walk_length = walk_best;
    walk_known = walk_any;

    class_best(snapshot_excess, snapshot_queue);
    total = bank_free[0] + bank_free[1] + bank_free[2] + bank_free[3];

    // outputs
    for (int l = 0; l < 2; l++) begin
      exp_dec_valid[l] = in_req_valid[l];
      exp_dec_op[l] = next_op[l];
      exp_dec_bank[l] = next_bank[l];
      exp_dec_queue[l] = in_req_queue[l];
      exp_dec_start[l] = in_req_start[l];
      exp_dec_end[l] = in_req_end[l];
      exp_dec_admit[l] = next_admit[l];
      exp_dec_inc[l] = next_inc[l];
      exp_dec_pressure[l] = next_pressure[l];
    end
    for (int b = 0; b < 4; b++) begin
      exp_push_valid[b] = (unlink && unlink_bank == b) || walk_sent[b] || limit_due[b];
      exp_push_op[b] = (unlink && unlink_bank == b) ? PUSH_OP_UNLINK
                       : (walk_sent[b] ? PUSH_OP_WALK : (limit_due[b] ? PUSH_OP_LIMIT : 0));
      exp_push_queue[b] = (unlink && unlink_bank == b) ? unlink_queue : (limit_due[b] ? limit_depth[b] : walk_queue);
    end
    exp_event_valid = unlink;
    exp_event_queue = unlink_queue;
    if (unlink) begin
      count_unlink++;
    end
    exp_claim_valid = claim;
    if (claim) begin
      exp_claim_queue = victim;
      exp_claim_length = row_packet[victim].length;
      outstanding = 1;
      count_claim++;
    end else if (in_ack_valid) begin
      outstanding = 0;
    end

    // request counts, less the one an accepted claim served
    for (int c = 1; c < CLASSES; c++) begin
      int sum;
      sum = requests[c] + added[c];
      if (accepted && held && held_class == c) begin
        sum--;
      end
      requests[c] = !pressure ? 0 : (sum > REQUEST_LIMIT ? REQUEST_LIMIT : sum);
    end
    if (claim) begin
      held = 1;
      held_class = request_class;
    end else if (in_ack_valid || !pressure) begin
      held = 0;
    end

    // walk state, with the pick registered and checked again at the start
    was_busy = walk_busy;
    if (!walk_busy) begin
      if (chosen_valid && row_walking[chosen_queue]) begin
        walk_busy = 1;
        walk_queue = chosen_queue;
        walk_turn = (chosen_queue + 1) % QUEUES;
        walk_pointer = row_pointer[chosen_queue];
        walk_cancel = 0;
        for (int l = 0; l < 2; l++) begin
          walk_cancel |= in_req_valid[l] && in_req_start[l] && in_req_queue[l] == chosen_queue;
        end
        for (int b = 0; b < 4; b++) begin
          walk_issue[b] = 1;
          walk_seen[b] = 0;
          limit_sent[b] = WALK_STEPS;
        end
        walk_any = 0;
        walk_best = WALK_NONE;
      end
    end else if (walk_seen[0] && walk_seen[1] && walk_seen[2] && walk_seen[3]) begin
      bit start_cell;
      start_cell = 0;
      for (int l = 0; l < 2; l++) begin
        start_cell |= in_req_valid[l] && in_req_start[l] && in_req_queue[l] == walk_queue;
      end
      walk_write = !walk_cancel && !start_cell;
      if (walk_write) begin
        count_walk_write++;
      end else begin
        count_walk_cancel++;
      end
      walk_busy = 0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        walk_cancel |= in_req_valid[l] && in_req_start[l] && in_req_queue[l] == walk_queue;
      end
      for (int b = 0; b < 4; b++) begin
        if (walk_sent[b]) begin
          walk_issue[b] = 0;
        end
        if (limit_due[b]) begin
          limit_sent[b] = limit_depth[b];
        end
        if (in_walk_done[b]) begin
          walk_seen[b] = 1;
          if (in_walk_found[b] && in_walk_depth[b] < WALK_STEPS) begin
            int reach;
            reach = 4 * in_walk_depth[b] + ((walk_pointer + 7 - b) % 4) + 1;
            walk_any = 1;
            if (reach < walk_best) begin
              walk_best = reach;
            end
          end
        end
      end
    end

    chosen_valid = found_valid && !was_busy;
    chosen_queue = found_queue;
    found_valid = pick_valid && !was_busy;
    found_queue = pick_queue;

    // sequencer state
    if (!active_valid || finish) begin
      if (pending_valid) begin
        active_valid = 1;
        active_queue = pending_queue;
        active_remaining = pending_length;
        active_pointer = pending_pointer;
        pending_valid = accepted;
        pending_queue = claimed_queue;
        pending_length = claimed_length;
        pending_pointer = claimed_pointer;
      end else begin
        active_valid = accepted;
        active_queue = claimed_queue;
        active_remaining = claimed_length;
        active_pointer = claimed_pointer;
      end
    end else begin
      active_remaining--;
      active_pointer = unlink_bank;
      if (accepted) begin
        pending_valid = 1;
        pending_queue = claimed_queue;
        pending_length = claimed_length;
        pending_pointer = claimed_pointer;
      end
    end

    // packet rows
    if (refused) begin
      row_pushout[claimed_queue] = 0;
      count_refuse++;
    end
    if (claim) begin
      row_pushout[victim] = 1;
      row_packet[victim].known = 0;
      packet_now[victim].known = 0;
    end
    if (walk_write) begin
      row_packet[walk_write_queue].length = walk_length;
      row_packet[walk_write_queue].known = walk_known;
      packet_now[walk_write_queue].length = walk_length;
      packet_now[walk_write_queue].known = walk_known;
      row_walking[walk_write_queue] = 0;
    end

    // the packet rows take the decisions of the last cycle
    for (int l = 0; l < 2; l++) begin
      if (back_valid[l]) begin
        row_packet[back_queue[l]].open = back_packet[l].open;
        row_packet[back_queue[l]].discard = back_packet[l].discard;
        row_packet[back_queue[l]].link = back_packet[l].link;
        if (back_tail[l]) begin
          row_packet[back_queue[l]].length = back_packet[l].length;
          row_packet[back_queue[l]].known = back_packet[l].known;
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      back_valid[l] = lane_write[l];
      back_queue[l] = lane_queue[l];
      back_packet[l] = lane_packet[l];
      back_tail[l] = next_op[l] != 0;
      if (lane_write[l]) begin
        packet_now[lane_queue[l]] = lane_packet[l];
        if (lane_start[l]) begin
          row_walking[lane_queue[l]] = 0;
        end
      end
    end
    if (finish) begin
      row_pushout[unlink_queue] = 0;
      row_walking[unlink_queue] = 1;
    end

    // counts take the decision register's links one edge late
    for (int l = 0; l < 2; l++) begin
      if (pending_link[l]) begin
        row_occupancy[old_dec_queue[l]]++;
        row_pointer[old_dec_queue[l]] = (row_pointer[old_dec_queue[l]] + 1) % 4;
        bank_free[old_dec_bank[l]]--;
      end
      if (in_deq_valid[l]) begin
        row_occupancy[in_deq_queue[l]]--;
      end
    end
    if (unlink) begin
      row_occupancy[unlink_queue]--;
      row_pointer[unlink_queue] = (row_pointer[unlink_queue] + 3) % 4;
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (row_occupancy[q] < 0) begin
        $error("cycle %0d: occupancy of queue %0d below zero", cycle, q);
        count_errors++;
        row_occupancy[q] = 0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_free[b] += in_freed[b];
    end

    // thresholds from the registered total, then the total
    for (int c = 0; c < CLASSES; c++) begin
      threshold_applied[c] = threshold[c];
      threshold[c] = class_threshold_of(exp_free_cells, in_alpha[c]);
    end
    exp_free_cells = total;
    victim_valid[0] = 0;
    victim_queue[0] = 0;
    best_so_far(stage_excess[1], stage_queue[1]);
    stage_excess[1] = stage_excess[0];
    stage_queue[1] = stage_queue[0];
    stage_excess[0] = snapshot_excess;
    stage_queue[0] = snapshot_queue;

    // input register
    for (int l = 0; l < 2; l++) begin
      in_req_valid[l] = req_valid[l];
      in_req_queue[l] = req_queue[l];
      in_req_start[l] = req_start[l];
      in_req_end[l] = req_end[l];
      in_deq_valid[l] = deq_valid[l];
      in_deq_queue[l] = deq_queue[l];
    end
    in_ack_valid = claim_ack_valid;
    in_ack_accept = claim_ack_accept;
    for (int b = 0; b < 4; b++) begin
      in_walk_done[b] = walk_done[b];
      in_walk_found[b] = walk_found[b];
      in_walk_depth[b] = walk_depth[b];
      in_freed[b] = freed_count[b];
    end
    in_enable = pushout_enable;
    in_headroom = headroom;
    for (int c = 0; c < CLASSES; c++) begin
      in_alpha[c] = alpha[4 * c +: 4];
    end
  endtask

  // the victim of class c is the best over the classes below it, ties to the lower class
  task automatic best_so_far(input int excess_of[CLASSES], input int queue_of[CLASSES]);
    int best_excess;
    int best_queue;
    best_excess = 0;
    best_queue = 0;
    for (int c = 1; c < CLASSES; c++) begin
      if (excess_of[c - 1] > best_excess) begin
        best_excess = excess_of[c - 1];
        best_queue = queue_of[c - 1];
      end
      victim_valid[c] = best_excess > 0;
      victim_queue[c] = best_queue;
    end
  endtask

  // stimulus
  int  rate_ingress;
  int  rate_egress;
  int  rate_violation;
  int  rate_accept;
  int  queue_low;
  int  queue_high;
  int  packet_min;
  int  packet_max;
  int  queue_step;
  bit  round_robin;
  int  round_robin_next;
  int  walk_delay_max;
  int  skip_class;
  bit                    config_enable;
  logic [ENTRY_BITS-1:0] config_headroom;
  logic [4*CLASSES-1:0]  config_alpha;
  int  ack_delay_max;
  bit  gen_open[2];
  int  gen_queue[2];
  int  gen_left[2];
  int  dequeueable[QUEUES];
  int  dequeued[QUEUES];
  cell_t cells[QUEUES][$];
  bit  walk_answer_found[4];
  int  walk_answer_depth[4];
  int  to_free[4];
  int  ack_timer;
  int  ack_queue;
  int  ack_length;
  int  walk_timer[4];
  int  walk_owner[4];
  int  walk_slow_bank;
  int  walk_slow_delay;
  int  forced_deq_queue;
  int  walk_steps;
  bit  claimed_busy[QUEUES];
  int  claims_of[QUEUES];
  int  count_same_cycle;
  int  count_claim_64;
  int  ack_delay_min;
  bit  ack_refuse;
  int  walk_reach[4];
  int  window_unlinks;
  bit  forced_valid[2];
  int  forced_queue[2];
  bit  forced_start[2];
  bit  forced_end[2];
  int  window_cycles;

  task automatic check_outputs();
    bit bad;
    bad = 0;
    if ($isunknown({dec_valid, claim_valid, push_valid, pushout_event_valid, free_cells, scan_out})) begin
      $error("cycle %0d: unknown control output", cycle);
      bad = 1;
    end
    for (int l = 0; l < 2; l++) begin
      if (dec_valid[l] !== exp_dec_valid[l]) begin
        $error("cycle %0d: dec%0d_valid %0d, expected %0d", cycle, l, dec_valid[l], exp_dec_valid[l]);
        bad = 1;
      end else if (exp_dec_valid[l]) begin
        if (dec_queue[l] != exp_dec_queue[l] || dec_start[l] != exp_dec_start[l] || dec_end[l] != exp_dec_end[l]) begin
          $error("cycle %0d: dec%0d cell fields differ", cycle, l);
          bad = 1;
        end
        if (dec_op[l] != exp_dec_op[l] || dec_admit[l] != exp_dec_admit[l] || dec_drop[l] != !exp_dec_admit[l]
            || dec_count_inc[l] != exp_dec_inc[l]) begin
          $error("cycle %0d: dec%0d queue %0d op %0d admit %0d drop %0d inc %0d, expected op %0d admit %0d inc %0d",
                 cycle, l, dec_queue[l], dec_op[l], dec_admit[l], dec_drop[l], dec_count_inc[l],
                 exp_dec_op[l], exp_dec_admit[l], exp_dec_inc[l]);
          bad = 1;
        end
        if (exp_dec_op[l] != 0 && dec_bank[l] != exp_dec_bank[l]) begin
          $error("cycle %0d: dec%0d_bank %0d, expected %0d", cycle, l, dec_bank[l], exp_dec_bank[l]);
          bad = 1;
        end
      end
    end
    if (claim_valid !== exp_claim_valid) begin
      $error("cycle %0d: claim_valid %0d, expected %0d (queue %0d)", cycle, claim_valid, exp_claim_valid, exp_claim_queue);
      bad = 1;
    end else if (exp_claim_valid && (claim_queue != exp_claim_queue || claim_length != exp_claim_length)) begin
      $error("cycle %0d: claim of queue %0d length %0d, expected queue %0d length %0d",
             cycle, claim_queue, claim_length, exp_claim_queue, exp_claim_length);
      bad = 1;
    end
    for (int b = 0; b < 4; b++) begin
      if (push_valid[b] !== exp_push_valid[b] || push_op[b] != exp_push_op[b]
          || (exp_push_valid[b] && push_queue[b] != exp_push_queue[b])) begin
        $error("cycle %0d: push%0d valid %0d op %0d queue %0d, expected valid %0d op %0d queue %0d", cycle, b,
               push_valid[b], push_op[b], push_queue[b], exp_push_valid[b], exp_push_op[b], exp_push_queue[b]);
        bad = 1;
      end
    end
    if (pushout_event_valid !== exp_event_valid || (exp_event_valid && pushout_event_queue != exp_event_queue)) begin
      $error("cycle %0d: pushout event differs", cycle);
      bad = 1;
    end
    if (free_cells != exp_free_cells) begin
      $error("cycle %0d: free_cells %0d, expected %0d", cycle, free_cells, exp_free_cells);
      bad = 1;
    end
    if (scan_out != '0) begin
      $error("cycle %0d: scan_out not zero", cycle);
      bad = 1;
    end
    if (bad) begin
      count_errors++;
      if (count_errors >= 10) begin
        $fatal(1, "too many mismatches");
      end
    end
  endtask

  // cells of the tail packet, counted back from the tail to its start cell
  function automatic int tail_length(int q);
    int length;
    length = 0;
    for (int i = cells[q].size() - 1; i >= 0; i--) begin
      length++;
      if (cells[q][i].start) begin
        return length;
      end
    end
    return 0;
  endfunction

  // what the top and the banks learn from the outputs. the cell lists of the
  // banks give the walk answers and check claims and unlinks
  task automatic observe();
    for (int l = 0; l < 2; l++) begin
      if (dec_valid[l] === 1'b1) begin
        dequeueable[dec_queue[l]] += dec_count_inc[l];
        if (dec_op[l] == ENQ_OP_LINK) begin
          cells[dec_queue[l]].push_back('{bank: dec_bank[l], start: dec_start[l]});
        end
        if (dec_op[l] != 0 && dec_end[l]) begin
          claimed_busy[dec_queue[l]] = 1'b0;
        end
        if (claim_valid === 1'b1 && dec_start[l] && dec_queue[l] == claim_queue) begin
          count_same_cycle++;
          if (dec_admit[l]) begin
            $error("cycle %0d: start cell of queue %0d admitted in the cycle it was claimed", cycle, claim_queue);
            count_errors++;
          end
        end
      end
    end
    if (claim_ack_valid === 1'b1 && !claim_ack_accept) begin
      claimed_busy[ack_queue] = 1'b0;
    end
    if (claim_valid === 1'b1) begin
      claims_of[claim_queue]++;
      if (claim_length == 64) begin
        count_claim_64++;
      end
      if (claimed_busy[claim_queue]) begin
        $error("cycle %0d: queue %0d claimed again before its last claim was refused or walked", cycle, claim_queue);
        count_errors++;
      end
      claimed_busy[claim_queue] = 1'b1;
      ack_timer = $urandom_range(ack_delay_min, ack_delay_max);
      ack_queue = claim_queue;
      ack_length = claim_length;
      if (claim_length != tail_length(claim_queue)) begin
        $error("cycle %0d: claim of queue %0d with length %0d, its tail packet has %0d cells",
               cycle, claim_queue, claim_length, tail_length(claim_queue));
        count_errors++;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (push_valid[b] === 1'b1 && push_op[b] == PUSH_OP_UNLINK) begin
        cell_t tail;
        to_free[b]++;
        if (cells[push_queue[b]].size() <= dequeued[push_queue[b]]) begin
          $error("cycle %0d: unlink of queue %0d, which holds no cell", cycle, push_queue[b]);
          count_errors++;
        end else begin
          tail = cells[push_queue[b]].pop_back();
          if (tail.bank != b) begin
            $error("cycle %0d: unlink of queue %0d on bank %0d, its tail is in bank %0d",
                   cycle, push_queue[b], b, tail.bank);
            count_errors++;
          end
        end
      end
      // A limited walk stops early, and a start cell at or past the limit may go unreported. The slow
      // bank stays slow, so that other walks still wait for it.
      if (push_valid[b] === 1'b1 && push_op[b] == PUSH_OP_LIMIT) begin
        count_limit++;
        if (walk_timer[b] > 0) begin
          if (walk_answer_found[b] && walk_answer_depth[b] >= int'(push_queue[b])) begin
            walk_answer_found[b] = 1'b0;
          end
          if (!walk_answer_found[b] && b != walk_slow_bank && walk_timer[b] > 4) begin
            walk_timer[b] = $urandom_range(1, 4);
            count_limit_early++;
          end
        end
      end
      if (push_valid[b] === 1'b1 && push_op[b] == PUSH_OP_WALK) begin
        int depth;
        if (walk_timer[b] > 0) begin
          $error("cycle %0d: walk of queue %0d sent to bank %0d before the last walk was answered",
                 cycle, push_queue[b], b);
          count_errors++;
        end
        for (int k = 0; k < 4; k++) begin
          if (walk_timer[k] > 0 && walk_owner[k] != push_queue[b]) begin
            $error("cycle %0d: walk of queue %0d started while bank %0d still walks queue %0d",
                   cycle, push_queue[b], k, walk_owner[k]);
            count_errors++;
          end
        end
        walk_owner[b] = push_queue[b];
        claimed_busy[push_queue[b]] = 1'b0;
        walk_timer[b] = (b == walk_slow_bank) ? walk_slow_delay : $urandom_range(1, walk_delay_max);
        walk_answer_found[b] = 1'b0;
        walk_answer_depth[b] = 0;
        depth = 0;
        for (int i = cells[push_queue[b]].size() - 1; i >= dequeued[push_queue[b]]; i--) begin
          if (cells[push_queue[b]][i].bank == b) begin
            if (depth >= walk_steps) begin
              break;
            end
            if (cells[push_queue[b]][i].start) begin
              walk_answer_found[b] = 1'b1;
              walk_answer_depth[b] = depth;
              break;
            end
            depth++;
          end
        end
      end
    end
    if (pushout_event_valid === 1'b1) begin
      window_unlinks++;
    end
  endtask

  task automatic next_cell(int l);
    req_valid[l] = 1'b0;
    req_start[l] = 1'b0;
    req_end[l] = 1'b0;
    req_queue[l] = '0;
    if (forced_valid[l]) begin
      req_valid[l] = 1'b1;
      req_queue[l] = QUEUE_BITS'(forced_queue[l]);
      req_start[l] = forced_start[l];
      req_end[l] = forced_end[l];
      forced_valid[l] = 1'b0;
      return;
    end
    if ($urandom_range(0, 99) >= rate_ingress) begin
      return;
    end
    if ($urandom_range(0, 999) < rate_violation) begin
      req_valid[l] = 1'b1;
      req_queue[l] = QUEUE_BITS'($urandom_range(queue_low, queue_high));
      req_start[l] = $urandom_range(0, 1);
      req_end[l] = $urandom_range(0, 1);
      return;
    end
    if (!gen_open[l]) begin
      int q;
      int choices;
      choices = (queue_high - queue_low) / queue_step + 1;
      if (round_robin) begin
        q = queue_low + queue_step * (round_robin_next % choices);
      end else begin
        q = queue_low + queue_step * $urandom_range(0, choices - 1);
      end
      if ((gen_open[1 - l] && gen_queue[1 - l] == q) || q % CLASSES == skip_class) begin
        return;
      end
      round_robin_next++;
      gen_open[l] = 1'b1;
      gen_queue[l] = q;
      gen_left[l] = $urandom_range(packet_min, packet_max);
      req_start[l] = 1'b1;
    end
    req_valid[l] = 1'b1;
    req_queue[l] = QUEUE_BITS'(gen_queue[l]);
    gen_left[l]--;
    if (gen_left[l] == 0) begin
      req_end[l] = 1'b1;
      gen_open[l] = 1'b0;
    end
  endtask

  // configuration changes reach the pins with the next cell, so that the
  // model takes them at the same edge
  task automatic drive();
    pushout_enable = config_enable;
    headroom = config_headroom;
    alpha = config_alpha;
    for (int l = 0; l < 2; l++) begin
      next_cell(l);
    end

    // dequeues of cells the top may issue
    for (int l = 0; l < 2; l++) begin
      deq_valid[l] = 1'b0;
      deq_queue[l] = '0;
      if (l == 0 && forced_deq_queue >= 0) begin
        int q;
        q = forced_deq_queue;
        forced_deq_queue = -1;
        if (dequeueable[q] > 0) begin
          dequeueable[q]--;
          deq_valid[l] = 1'b1;
          deq_queue[l] = QUEUE_BITS'(q);
          to_free[cells[q][dequeued[q]].bank]++;
          dequeued[q]++;
        end
      end else if ($urandom_range(0, 99) < rate_egress) begin
        for (int tries = 0; tries < 8; tries++) begin
          int q;
          q = $urandom_range(queue_low, queue_high);
          if (!deq_valid[l] && dequeueable[q] > 0) begin
            dequeueable[q]--;
            deq_valid[l] = 1'b1;
            deq_queue[l] = QUEUE_BITS'(q);
            to_free[cells[q][dequeued[q]].bank]++;
            dequeued[q]++;
          end
        end
      end
    end

    // claim acknowledge
    claim_ack_valid = 1'b0;
    claim_ack_accept = 1'b0;
    if (ack_timer > 0) begin
      ack_timer--;
      if (ack_timer == 0) begin
        claim_ack_valid = 1'b1;
        claim_ack_accept = dequeueable[ack_queue] >= ack_length && $urandom_range(0, 99) < rate_accept && !ack_refuse;
        if (claim_ack_accept) begin
          dequeueable[ack_queue] -= ack_length;
        end
      end
    end

    // walk answers and freed entries
    for (int b = 0; b < 4; b++) begin
      walk_done[b] = 1'b0;
      walk_found[b] = 1'b0;
      walk_depth[b] = '0;
      if (walk_timer[b] > 0) begin
        walk_timer[b]--;
        if (walk_timer[b] == 0) begin
          walk_done[b] = 1'b1;
          walk_found[b] = walk_answer_found[b];
          walk_depth[b] = ENTRY_BITS'(walk_answer_depth[b]);
        end
      end
      freed_count[b] = 2'd0;
      if ($urandom_range(0, 9) < 7) begin
        freed_count[b] = 2'(to_free[b] > 3 ? 3 : to_free[b]);
        to_free[b] -= freed_count[b];
      end
    end
  endtask

  task automatic clear_stimulus();
    for (int l = 0; l < 2; l++) begin
      gen_open[l] = 1'b0;
      forced_valid[l] = 1'b0;
      req_valid[l] = 1'b0;
      req_queue[l] = '0;
      req_start[l] = 1'b0;
      req_end[l] = 1'b0;
      deq_valid[l] = 1'b0;
      deq_queue[l] = '0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      dequeueable[q] = 0;
      dequeued[q] = 0;
      cells[q].delete();
      claimed_busy[q] = 1'b0;
      claims_of[q] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      to_free[b] = 0;
      walk_timer[b] = 0;
      walk_done[b] = 1'b0;
      walk_found[b] = 1'b0;
      walk_depth[b] = '0;
      freed_count[b] = 2'd0;
    end
    ack_timer = 0;
    claim_ack_valid = 1'b0;
    claim_ack_accept = 1'b0;
  endtask

  task automatic step();
    @(negedge clk);
    check_outputs();
    observe();
    drive();
    model_step();
    cycle++;
  endtask

  task automatic run(int cycles);
    for (int i = 0; i < cycles; i++) begin
      step();
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    clear_stimulus();
    model_step();
    // eight cycles low, which the design's checks wait for before they arm
    repeat (8) begin
      @(negedge clk);
      model_step();
    end
    @(negedge clk);
    rst_n = 1'b1;
    model_step();
  endtask

  // a directed cell, sent at the next step
  task automatic send_cell(int l, int q, bit start, bit last);
    forced_valid[l] = 1'b1;
    forced_queue[l] = q;
    forced_start[l] = start;
    forced_end[l] = last;
  endtask

  task automatic expect_decision(int l, int op, int bank, int inc);
    if (dec_valid[l] !== 1'b1 || dec_op[l] != op || (op != 0 && dec_bank[l] != bank) || dec_count_inc[l] != inc) begin
      $error("cycle %0d: directed dec%0d op %0d bank %0d inc %0d, expected op %0d bank %0d inc %0d",
             cycle, l, dec_op[l], dec_bank[l], dec_count_inc[l], op, bank, inc);
      count_errors++;
    end
  endtask

  // A start cell is linked on the victim that the tree still names, near the
  // cycle in which the claim could be made. Queue 1 (class 1, filled under a
  // doubled threshold) and queue 0 (class 0) fill in turn and class 7 lowers
  // their thresholds. Then the class 1 threshold rises and the headroom opens.
  // As soon as admission sees queue 1 below its threshold, a start cell for
  // the empty queue 6 adds a class 6 request, and a start cell for queue 1
  // follows 0 to 3 cycles later.
  task automatic claim_race(int offset);
    apply_reset();
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9910;
    queue_step = 1;
    packet_min = 16;
    packet_max = 16;
    queue_low = 1;
    queue_high = 1;
    run(300);
    config_alpha = 32'h9999_9900;
    queue_low = 0;
    queue_high = 0;
    run(200);
    queue_low = 7;
    queue_high = QUEUES - 1;
    queue_step = 8;
    packet_min = 1;
    packet_max = 4;
    run(1200);
    rate_ingress = 0;
    run(20);
    config_alpha = 32'h9999_9990;
    config_headroom = 11'd2047;
    for (int i = 0; i < 20 && row_occupancy[1] >= threshold_applied[1]; i++) begin
      step();
    end
    send_cell(1, 6, 1'b1, 1'b1);
    for (int i = 0; i < offset; i++) begin
      step();
    end
    send_cell(0, 1, 1'b1, 1'b1);
    run(100);
    rate_ingress = 100;
  endtask

  // packets on link 0 alone, one cell a cycle, after a configuration change
  // has reached the thresholds
  task automatic fill_queue(int q, int packets, int length);
    run(6);
    for (int p = 0; p < packets; p++) begin
      for (int i = 0; i < length; i++) begin
        send_cell(0, q, i == 0, i == length - 1);
        step();
      end
    end
    run(4);
  endtask

  task automatic quiet();
    rate_ingress = 0;
    rate_egress = 0;
    rate_violation = 0;
    rate_accept = 100;
    ack_delay_min = 1;
    ack_delay_max = 4;
    ack_refuse = 1'b0;
    walk_steps = WALK_STEPS;
    walk_slow_bank = -1;
    walk_delay_max = 8;
    config_enable = 1'b1;
  endtask

  function automatic int claims_total();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      total += claims_of[q];
    end
    return total;
  endfunction

  task automatic expect_claims(string name, int q, int expected);
    if (claims_of[q] != expected) begin
      $error("cycle %0d: %s: %0d claims of queue %0d, expected %0d", cycle, name, claims_of[q], q, expected);
      count_errors++;
    end
  endtask

  task automatic expect_claim_total(string name, int expected);
    if (claims_total() != expected) begin
      $error("cycle %0d: %s: %0d claims in all, expected %0d", cycle, name, claims_total(), expected);
      count_errors++;
    end
  endtask

  // a class 6 queue with the larger excess and a class 0 queue as victims.
  // one request is one claim, a class 1 request never takes the class 6
  // queue, a refused claim leaves its request, and requests end with the
  // pressure
  task automatic test_requests();
    int base;
    apply_reset();
    quiet();
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9999;
    fill_queue(6, 25, 16);
    fill_queue(0, 12, 16);
    config_alpha = 32'h9099_9990;
    run(10);
    config_headroom = 11'd2047;
    run(40);
    expect_claim_total("no request", 0);

    send_cell(0, 7, 1'b1, 1'b1);
    step();
    run(120);
    expect_claims("one class 7 request", 6, 1);
    expect_claim_total("one class 7 request", 1);

    for (int i = 0; i < 3; i++) begin
      send_cell(0, 1, 1'b1, 1'b1);
      step();
    end
    run(200);
    expect_claims("three class 1 requests", 0, 3);
    expect_claim_total("three class 1 requests", 4);

    // the refused claim of queue 6 leaves the request to queue 0
    ack_refuse = 1'b1;
    send_cell(0, 7, 1'b1, 1'b1);
    step();
    for (int i = 0; i < 40 && claims_total() == 4; i++) begin
      step();
    end
    for (int i = 0; i < 10 && ack_timer > 0; i++) begin
      step();
    end
    ack_refuse = 1'b0;
    run(120);
    expect_claims("refused request", 6, 2);
    expect_claims("refused request", 0, 4);
    expect_claim_total("refused request", 6);

    // two requests outlive every victim, then the pressure ends
    ack_refuse = 1'b1;
    send_cell(0, 7, 1'b1, 1'b1);
    step();
    send_cell(0, 7, 1'b1, 1'b1);
    step();
    run(120);
    base = claims_total();
    if (requests[7] == 0) begin
      $error("cycle %0d: no class 7 request left before the pressure ends", cycle);
      count_errors++;
    end
    ack_refuse = 1'b0;
    config_headroom = 11'd0;
    run(10);
    config_alpha = 32'h9999_9999;
    fill_queue(0, 1, 16);
    fill_queue(6, 1, 16);
    config_alpha = 32'h9099_9990;
    run(10);
    if (!is_candidate(0) || !is_candidate(6)) begin
      $error("cycle %0d: requests cleared case has no victim", cycle);
      count_errors++;
    end
    config_headroom = 11'd2047;
    run(120);
    expect_claim_total("requests cleared", base);

    // class 1 and class 7 requests together, the class 7 one served first
    send_cell(0, 1, 1'b1, 1'b1);
    send_cell(1, 7, 1'b1, 1'b1);
    step();
    for (int i = 0; i < 20 && claims_total() == base; i++) begin
      step();
    end
    if (claims_total() != base + 1 || claim_queue != 6) begin
      $error("cycle %0d: class 7 first: the first claim took queue %0d", cycle, claim_queue);
      count_errors++;
    end
    run(150);
    expect_claim_total("class 7 first", base + 2);
  endtask

  // with pushout off, a stale tree admits nothing
  task automatic test_enable();
    apply_reset();
    quiet();
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9999;
    fill_queue(0, 12, 16);
    config_alpha = 32'h9999_9990;
    config_headroom = 11'd2047;
    run(20);
    if (!victim_valid[7]) begin
      $error("cycle %0d: pushout enable case has no victim", cycle);
      count_errors++;
    end
    config_enable = 1'b0;
    send_cell(0, 7, 1'b1, 1'b1);
    step();
    step();
    step();
    expect_decision(0, 0, 0, 0);
    send_cell(0, 15, 1'b1, 1'b1);
    step();
    step();
    step();
    expect_decision(0, 0, 0, 0);
    run(60);
    expect_claim_total("pushout disabled", 0);
    config_enable = 1'b1;
    run(10);
  endtask

  // quick answers let the next claim be decided while the tree still names
  // the queue just claimed
  task automatic test_stale_tree();
    apply_reset();
    quiet();
    ack_delay_min = 1;
    ack_delay_max = 1;
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9999;
    fill_queue(6, 25, 16);
    fill_queue(0, 12, 16);
    config_alpha = 32'h9099_9990;
    run(10);
    config_headroom = 11'd2047;
    run(10);
    send_cell(0, 7, 1'b1, 1'b1);
    send_cell(1, 15, 1'b1, 1'b1);
    step();
    send_cell(0, 23, 1'b1, 1'b1);
    step();
    run(30);
    expect_claims("stale tree", 6, 1);
    expect_claims("stale tree", 0, 1);
    run(150);
    expect_claim_total("stale tree", 3);
  endtask

  // a start cell of the queue being claimed, decided in the cycle of the
  // claim. a class 1 request sends the first claim to queue 0 and holds its
  // answer, then a class 6 request and the tree name queue 1, whose threshold
  // is raised. the answer and the start cell for queue 1 reach the selector
  // together
  task automatic test_claim_order();
    int same_before;
    apply_reset();
    quiet();
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9999;
    fill_queue(0, 20, 16);
    fill_queue(1, 25, 16);
    fill_queue(8, 10, 16);
    config_alpha = 32'h9999_9900;
    run(10);
    config_headroom = 11'd2047;
    ack_delay_min = 500;
    ack_delay_max = 500;
    run(10);
    send_cell(0, 9, 1'b1, 1'b1);
    step();
    run(10);
    expect_claims("claim order", 0, 1);
    send_cell(0, 6, 1'b1, 1'b1);
    step();
    run(20);
    if (victim_queue[6] != 1 || !victim_valid[6]) begin
      $error("cycle %0d: claim order case: the tree names queue %0d for class 6", cycle, victim_queue[6]);
      count_errors++;
    end
    config_alpha = 32'h9999_9990;
    for (int i = 0; i < 20 && row_occupancy[1] >= threshold_applied[1]; i++) begin
      step();
    end
    same_before = count_same_cycle;
    ack_timer = 1;
    send_cell(0, 1, 1'b1, 1'b1);
    step();
    step();
    step();
    expect_decision(0, 0, 0, 0);
    expect_claims("claim order", 1, 1);
    if (count_same_cycle == same_before) begin
      $error("cycle %0d: claim order case: no claim met the start cell of its queue", cycle);
      count_errors++;
    end
    ack_delay_min = 1;
    ack_delay_max = 4;
    run(100);
  endtask

  // a queue whose pointer names the bank, with no packet open and room under
  // its threshold
  function automatic int queue_on_bank(int bank, int skip);
    for (int q = 0; q < QUEUES; q++) begin
      if (q % CLASSES != 0 && q != skip && row_pointer[q] == bank && !packet_now[q].open && !row_pushout[q]
          && row_occupancy[q] + 2 < threshold_applied[q % CLASSES]) begin
        return q;
      end
    end
    return -1;
  endfunction

  task automatic free_entries(int bank, int entries);
    for (int i = 0; i < entries; i++) begin
      int found;
      found = -1;
      for (int q = 0; q < QUEUES && found < 0; q++) begin
        if (dequeueable[q] > 0 && cells[q][dequeued[q]].bank == bank) begin
          found = q;
        end
      end
      if (found < 0) begin
        $error("cycle %0d: no cell of bank %0d to dequeue", cycle, bank);
        count_errors++;
        return;
      end
      forced_deq_queue = found;
      step();
    end
    for (int i = 0; i < 20 && to_free[bank] > 0; i++) begin
      step();
    end
    run(4);
  endtask

  // a start cell for a bank with no free entry is dropped with its packet
  // even though a victim exists, and link 1 sees the entry that link 0 took
  task automatic test_empty_bank();
    int empty_bank;
    int q;
    int other;
    int last_links;
    apply_reset();
    quiet();
    config_enable = 1'b0;
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9999;
    rate_ingress = 100;
    queue_low = 0;
    queue_high = QUEUES - 1;
    queue_step = 1;
    packet_min = 1;
    packet_max = 4;
    skip_class = -1;
    last_links = -1;
    for (int i = 0; i < 40 && count_link != last_links; i++) begin
      last_links = count_link;
      run(500);
    end
    rate_ingress = 0;
    for (int l = 0; l < 2; l++) begin
      if (gen_open[l]) begin
        send_cell(l, gen_queue[l], 1'b0, 1'b1);
        gen_open[l] = 1'b0;
      end
    end
    run(10);
    empty_bank = -1;
    for (int b = 0; b < 4; b++) begin
      if (bank_free[b] == 0 && empty_bank < 0) begin
        empty_bank = b;
      end
    end
    if (empty_bank < 0) begin
      $error("cycle %0d: no bank ran out of entries", cycle);
      count_errors++;
      return;
    end

    // pushout on, class 0 queues are victims, the rest stay far below their thresholds
    for (int q = 0; q < QUEUES; q++) begin
      while (dequeueable[q] > 0 && cells[q][dequeued[q]].bank != empty_bank) begin
        forced_deq_queue = q;
        step();
      end
    end
    for (int i = 0; i < 20 && to_free[0] + to_free[1] + to_free[2] + to_free[3] > 0; i++) begin
      step();
    end
    config_enable = 1'b1;
    config_headroom = 11'd32;
    config_alpha = 32'h9999_9990;
    run(20);
    q = queue_on_bank(empty_bank, -1);
    if (q < 0 || !victim_valid[q % CLASSES]) begin
      $error("cycle %0d: empty bank case found no queue on bank %0d with a victim", cycle, empty_bank);
      count_errors++;
      return;
    end
    send_cell(0, q, 1'b1, 1'b0);
    step();
    send_cell(0, q, 1'b0, 1'b0);
    step();
    send_cell(0, q, 1'b0, 1'b1);
    step();
    expect_decision(0, 0, 0, 0);
    step();
    expect_decision(0, 0, 0, 0);
    step();
    expect_decision(0, 0, 0, 0);
    run(4);

    // one free entry, two queues on that bank in one cycle
    free_entries(empty_bank, 1);
    if (bank_free[empty_bank] != 1) begin
      $error("cycle %0d: bank %0d has %0d free entries, expected 1", cycle, empty_bank, bank_free[empty_bank]);
      count_errors++;
    end
    q = queue_on_bank(empty_bank, -1);
    other = queue_on_bank(empty_bank, q);
    if (q < 0 || other < 0) begin
      $error("cycle %0d: empty bank case found no two queues on bank %0d", cycle, empty_bank);
      count_errors++;
      return;
    end
    send_cell(0, q, 1'b1, 1'b1);
    send_cell(1, other, 1'b1, 1'b1);
    step();
    step();
    step();
    expect_decision(0, ENQ_OP_LINK, empty_bank, 1);
    expect_decision(1, 0, 0, 0);
    run(10);
  endtask

  // banks walk 16 steps. a walk that meets no start cell leaves the length
  // unknown, one that reports a start deeper than that is not believed, and
  // a 64-cell packet is the longest found
  task automatic test_walk_bound();
    int long_claims;
    apply_reset();
    quiet();
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9999;
    fill_queue(0, 4, 70);
    config_alpha = 32'h9999_9990;
    run(10);
    config_headroom = 11'd2047;
    run(10);
    send_cell(0, 7, 1'b1, 1'b1);
    step();
    run(200);
    send_cell(0, 7, 1'b1, 1'b1);
    step();
    run(100);
    expect_claims("walk without a start cell", 0, 1);

    // banks that walk on without a bound
    config_headroom = 11'd0;
    run(10);
    config_alpha = 32'h9999_9999;
    fill_queue(0, 1, 70);
    config_alpha = 32'h9999_9990;
    run(10);
    walk_steps = 1000;
    config_headroom = 11'd2047;
    run(10);
    send_cell(0, 7, 1'b1, 1'b1);
    step();
    run(200);
    send_cell(0, 7, 1'b1, 1'b1);
    step();
    run(100);
    expect_claims("start cell reported too deep", 0, 2);
    walk_steps = WALK_STEPS;

    // 64-cell packets, with one bank slow to answer while other walks wait
    config_headroom = 11'd0;
    run(10);
    config_alpha = 32'h9999_9999;
    fill_queue(8, 4, 64);
    fill_queue(16, 30, 5);
    config_alpha = 32'h9999_9990;
    run(10);
    config_headroom = 11'd2047;
    walk_slow_bank = 3;
    walk_slow_delay = 40;
    run(10);
    long_claims = count_claim_64;
    for (int i = 0; i < 4; i++) begin
      send_cell(0, 7, 1'b1, 1'b1);
      step();
    end
    run(400);
    if (count_claim_64 == long_claims || claims_of[16] == 0) begin
      $error("cycle %0d: 64-cell packets: %0d claims of 64 cells, %0d of queue 16", cycle, count_claim_64 - long_claims,
             claims_of[16]);
      count_errors++;
    end
    walk_slow_bank = -1;
  endtask

  // back-to-back claims with the answer five cycles after the claim is
  // decided, as the queue table gives it. victims of seven classes with known
  // tail lengths keep the walks out of the measure
  task automatic test_rate(int length, int expected);
    int claims_before;
    apply_reset();
    quiet();
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9999;
    rate_ingress = 100;
    queue_low = 0;
    queue_high = QUEUES - 1;
    queue_step = 1;
    skip_class = 7;
    packet_min = length;
    packet_max = length;
    run(2500);
    rate_ingress = 0;
    run(10);
    config_alpha = 32'h9000_0000;
    run(10);
    config_headroom = 11'd2047;
    ack_delay_min = 4;
    ack_delay_max = 4;
    rate_ingress = 100;
    skip_class = -1;
    queue_low = 7;
    queue_step = 8;
    packet_min = 1;
    packet_max = 4;
    claims_before = claims_total();
    for (int i = 0; i < 400 && claims_total() == claims_before; i++) begin
      step();
    end
    run(20);
    window_unlinks = 0;
    run(200);
    $display("pushout with %0d-cell packets: %0d cells in 200 cycles", length, window_unlinks);
    if (window_unlinks < expected) begin
      $error("pushout with %0d-cell packets: %0d cells in 200 cycles, expected %0d", length, window_unlinks, expected);
      count_errors++;
    end
    rate_ingress = 0;
    queue_low = 0;
    queue_step = 1;
    run(100);
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    config_enable = 1'b1;
    config_headroom = 11'd32;
    config_alpha = 32'h6666_6666;
    pushout_enable = config_enable;
    headroom = config_headroom;
    alpha = config_alpha;
    cycle = 0;
    count_errors = 0;
    reset_held = 1;
    rate_ingress = 0;
    rate_egress = 0;
    rate_violation = 0;
    rate_accept = 90;
    queue_low = 0;
    queue_high = QUEUES - 1;
    packet_min = 1;
    packet_max = 4;
    queue_step = 1;
    round_robin = 1'b0;
    round_robin_next = 0;
    skip_class = -1;
    walk_delay_max = 8;
    ack_delay_min = 1;
    ack_delay_max = 4;
    ack_refuse = 1'b0;
    walk_steps = WALK_STEPS;
    walk_slow_bank = -1;
    walk_slow_delay = 0;
    forced_deq_queue = -1;
    clear_stimulus();
    model_reset();
    apply_reset();
    run(4);

    // directed cells on queue 5, which starts at bank 1, with both links on it at once
    send_cell(0, 5, 1'b1, 1'b0);
    step();
    send_cell(0, 5, 1'b0, 1'b0);
    step();
    send_cell(0, 5, 1'b0, 1'b1);
    send_cell(1, 5, 1'b1, 1'b1);
    step();
    expect_decision(0, ENQ_OP_LINK, 1, 0);
    send_cell(1, 5, 1'b0, 1'b1);
    step();
    expect_decision(0, ENQ_OP_LINK, 2, 1);
    step();
    expect_decision(0, ENQ_OP_LINK, 3, 2);
    expect_decision(1, ENQ_OP_LINK, 0, 1);
    step();
    expect_decision(1, 0, 0, 0);
    run(4);

    // directed cases of the pushout rules
    test_requests();
    test_enable();
    test_stale_tree();
    test_claim_order();
    test_empty_bank();
    test_walk_bound();
    test_rate(5, 200);
    test_rate(4, 0);
    apply_reset();
    quiet();
    queue_low = 0;
    queue_high = QUEUES - 1;
    queue_step = 1;
    packet_min = 1;
    packet_max = 4;
    config_headroom = 11'd32;
    config_alpha = 32'h6666_6666;
    run(4);

    // one-cell packets on both links into one queue until its threshold stops
    // them, so that lane 0 takes the last cell below the threshold
    config_alpha = 32'h6666_6066;
    for (int i = 0; i < 200; i++) begin
      send_cell(0, 2 + 8 * (i / 100), 1'b1, 1'b1);
      send_cell(1, 2 + 8 * (i / 100), 1'b1, 1'b1);
      if (i % 100 == 50) begin
        send_cell(1, 2 + 8 * (i / 100), 1'b0, 1'b0);
      end
      step();
    end
    run(4);

    // random traffic at light load
    rate_ingress = 70;
    rate_egress = 80;
    rate_violation = 20;
    queue_low = 0;
    queue_high = QUEUES / 2 - 1;
    packet_max = 6;
    config_alpha = 32'hF0A9_6543;
    run(3000);

    // fill the buffer with pushout off, for empty banks and truncation
    config_enable = 1'b0;
    config_headroom = 11'd0;
    rate_ingress = 100;
    rate_egress = 0;
    queue_high = QUEUES - 1;
    config_alpha = 32'h9999_9999;
    run(6000);
    rate_egress = 30;
    run(2000);

    // pushout while low classes fill and high classes arrive under pressure
    apply_reset();
    config_enable = 1'b1;
    config_headroom = 11'd1000;
    config_alpha = 32'hFA99_0000;
    rate_accept = 70;
    rate_ingress = 100;
    rate_egress = 10;
    rate_violation = 5;
    queue_low = 0;
    queue_high = (QUEUES > 64 ? 64 : QUEUES) - 1;
    packet_max = 8;
    walk_delay_max = 30;
    run(6000);

    // equal occupancy on every class 0 queue for ties, then class 7 packets
    apply_reset();
    config_headroom = 11'd1000;
    config_alpha = 32'h9999_9990;
    rate_egress = 0;
    rate_violation = 0;
    queue_low = 0;
    queue_high = QUEUES - 8;
    queue_step = 8;
    packet_min = 1;
    packet_max = 1;
    round_robin = 1'b1;
    walk_delay_max = 8;
    run(2400);
    round_robin = 1'b0;
    rate_ingress = 50;
    queue_low = 7;
    queue_high = QUEUES - 1;
    run(600);

    // sustained pushout, with long class 0 packets and class 7 keeping the
    // pressure. the low headroom leaves the class 0 queues far over threshold
    apply_reset();
    claims_before_sustained = count_claim;
    config_headroom = 11'd500;
    config_alpha = 32'h9999_9990;
    rate_ingress = 100;
    rate_accept = 100;
    ack_delay_max = 4;
    queue_low = 0;
    queue_high = QUEUES - 8;
    packet_min = 16;
    packet_max = 16;
    run(1700);
    queue_low = 7;
    queue_high = QUEUES - 1;
    packet_min = 1;
    packet_max = 4;
    for (int i = 0; i < 8000 && count_claim == claims_before_sustained; i++) begin
      step();
    end
    run(20);
    window_unlinks = 0;
    run(500);
    $display("sustained pushout: %0d cells in 500 cycles", window_unlinks);
    if (window_unlinks < 475) begin
      $error("sustained pushout below one cell a cycle");
      count_errors++;
    end

    for (int offset = 0; offset < 4; offset++) begin
      claim_race(offset);
    end

    // no headroom, so banks run empty while victims exist
    apply_reset();
    config_headroom = 11'd0;
    config_alpha = 32'h9999_9990;
    rate_egress = 0;
    rate_accept = 100;
    queue_low = 0;
    queue_high = QUEUES - 8;
    queue_step = 8;
    packet_min = 16;
    packet_max = 16;
    run(1700);
    queue_low = 0;
    queue_high = QUEUES - 1;
    queue_step = 1;
    packet_min = 1;
    packet_max = 4;
    skip_class = 7;
    run(5000);
    queue_low = 7;
    queue_step = 8;
    skip_class = -1;
    run(1000);

    // threshold and headroom changes and a reset in mid traffic
    config_alpha = 32'h0123_4567;
    config_headroom = 11'd1990;
    rate_accept = 50;
    rate_violation = 20;
    packet_min = 1;
    packet_max = 6;
    queue_low = 0;
    queue_step = 1;
    ack_delay_max = 6;
    walk_delay_max = 30;
    run(1500);
    config_enable = 1'b0;
    run(200);
    config_enable = 1'b1;
    config_headroom = 11'd2047;
    run(300);
    apply_reset();
    run(1000);

    $display("links %0d marks %0d violations %0d start drops %0d empty-bank drops %0d same-queue pairs %0d",
             count_link, count_mark, count_violation, count_drop_start, count_empty_drop, count_same_queue);
    $display("claims %0d refused %0d unlinks %0d walks written %0d walks cancelled %0d",
             count_claim, count_refuse, count_unlink, count_walk_write, count_walk_cancel);
    $display("start cells dropped by a claim in their cycle %0d, claims of 64 cells %0d", count_claim_drop, count_claim_64);
    $display("walk limits %0d, walks ended early by one %0d", count_limit, count_limit_early);
    if (count_mark == 0 || count_claim == 0 || count_refuse == 0 || count_unlink == 0 || count_walk_write == 0
        || count_same_queue == 0 || count_empty_drop == 0 || count_walk_cancel == 0 || count_claim_drop == 0
        || count_claim_64 == 0 || count_limit_early == 0) begin
      $error("a case was never reached");
      count_errors++;
    end
    if (count_errors != 0) begin
      $fatal(1, "FAIL: %0d errors", count_errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
