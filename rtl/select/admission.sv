module admission
  import mmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  pushout_enable,
  input  logic [ENTRY_BITS-1:0]                 headroom,

  // requests from the input register
  input  logic                                  req0_valid,
  input  logic [QUEUE_BITS-1:0]                 req0_queue,
  input  logic                                  req0_start,
  input  logic                                  req0_end,
  input  logic                                  req1_valid,
  input  logic [QUEUE_BITS-1:0]                 req1_queue,
  input  logic                                  req1_start,
  input  logic                                  req1_end,

  // per queue state
  input  logic [QUEUES-1:0]                     open,
  input  logic [QUEUES-1:0]                     discard,
  input  logic [QUEUES-1:0]                     link,
  input  logic [QUEUES-1:0][CELL_BITS-1:0]      length,
  input  logic [QUEUES-1:0]                     known,
  input  logic [QUEUES-1:0]                     pushout,
  input  logic [QUEUES-1:0][2:0]                shortfall,
  input  logic [QUEUES-1:0][1:0]                pointer,
  input  logic [BANKS-1:0][ENTRY_BITS:0]        free_count,
  input  logic [CLASSES-1:0]                    victim_valid,

  // claim decided this cycle, and the answer to the one outstanding
  input  logic                                  claim_fire,
  input  logic [QUEUE_BITS-1:0]                 claim_target,
  input  logic                                  ack_valid,
  input  logic                                  ack_accept,

  // write-back register to the packet state
  output logic                                  back0_valid,
  output logic [QUEUE_BITS-1:0]                 back0_queue,
  output logic                                  back0_open,
  output logic                                  back0_discard,
  output logic                                  back0_link,
  output logic                                  back0_tail,
  output logic [CELL_BITS-1:0]                  back0_length,
  output logic                                  back0_known,
  output logic                                  back1_valid,
  output logic [QUEUE_BITS-1:0]                 back1_queue,
  output logic                                  back1_open,
  output logic                                  back1_discard,
  output logic                                  back1_link,
  output logic                                  back1_tail,
  output logic [CELL_BITS-1:0]                  back1_length,
  output logic                                  back1_known,

  output logic                                  pressure,
  output logic                                  request_valid,
  output logic [2:0]                            request_class,

  // queue of each decision, one-hot, for the count rows
  output logic [QUEUES-1:0]                     dec0_select,
  output logic [QUEUES-1:0]                     dec1_select,

  output logic                                  dec0_valid,
  output logic [1:0]                            dec0_op,
  output logic [1:0]                            dec0_bank,
  output logic [QUEUE_BITS-1:0]                 dec0_queue,
  output logic                                  dec0_start,
  output logic                                  dec0_end,
  output logic                                  dec0_admit,
  output logic                                  dec0_drop,
  output logic [1:0]                            dec0_count_inc,
  output logic                                  dec1_valid,
  output logic [1:0]                            dec1_op,
  output logic [1:0]                            dec1_bank,
  output logic [QUEUE_BITS-1:0]                 dec1_queue,
  output logic                                  dec1_start,
  output logic                                  dec1_end,
  output logic                                  dec1_admit,
  output logic                                  dec1_drop,
  output logic [1:0]                            dec1_count_inc
);

  localparam int FREE_BITS = ENTRY_BITS + 1;

  // the count rows take a link one cycle after its decision, so the links
  // still in the decision register are added here
  logic             pending0_link;
  logic             pending1_link;
  logic [1:0]       pending0;
  logic [1:0]       pending1;

  assign pending0_link = dec0_valid && dec0_op == ENQ_OP_LINK;
  assign pending1_link = dec1_valid && dec1_op == ENQ_OP_LINK;

  assign pending0 = 2'(pending0_link && dec0_queue == req0_queue) + 2'(pending1_link && dec1_queue == req0_queue);
  assign pending1 = 2'(pending0_link && dec0_queue == req1_queue) + 2'(pending1_link && dec1_queue == req1_queue);

  // bank flags
  logic [BANKS-1:0]                 empty;
  logic [BANKS-1:0]                 single;
  logic [BANKS-1:0]                 low;
  logic [BANKS-1:0]                 low_after_link;
  logic [FREE_BITS-1:0]             headroom_plus;

  assign headroom_plus = FREE_BITS'(headroom) + FREE_BITS'(1);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]           taken;
    logic [FREE_BITS-1:0] available;

    assign taken = 2'(pending0_link && dec0_bank == 2'(b)) + 2'(pending1_link && dec1_bank == 2'(b));
    assign available = free_count[b] - FREE_BITS'(taken);
    assign empty[b] = available == '0;
    assign single[b] = available == FREE_BITS'(1);
    assign low[b] = available <= FREE_BITS'(headroom);
    assign low_after_link[b] = available <= headroom_plus;
  end

  assign pressure = |low;

  // over the threshold once the pending links are counted
  logic [2:0] class0;
  logic [2:0] class1;
  logic [2:0] short0;
  logic [2:0] short1;

  assign class0 = req0_queue[2:0];
  assign class1 = req1_queue[2:0];
  assign short0 = shortfall[req0_queue];
  assign short1 = shortfall[req1_queue];

  // the packet rows also take a decision one cycle late, so the views forward
  // the write-back register, in which lane 1 is the newer
  logic                 row0_open;
  logic                 row0_discard;
  logic                 row0_link;
  logic [CELL_BITS-1:0] row0_length;
  logic                 row0_known;
  logic                 row1_open;
  logic                 row1_discard;
  logic                 row1_link;
  logic [CELL_BITS-1:0] row1_length;
  logic                 row1_known;

  packet_view u_view0 (
    .queue         (req0_queue),
    .open          (open),
    .discard       (discard),
    .link          (link),
    .length        (length),
    .known         (known),
    .back0_valid   (back0_valid),
    .back0_queue   (back0_queue),
    .back0_open    (back0_open),
    .back0_discard (back0_discard),
    .back0_link    (back0_link),
    .back0_tail    (back0_tail),
    .back0_length  (back0_length),
    .back0_known   (back0_known),
    .back1_valid   (back1_valid),
    .back1_queue   (back1_queue),
    .back1_open    (back1_open),
    .back1_discard (back1_discard),
    .back1_link    (back1_link),
    .back1_tail    (back1_tail),
    .back1_length  (back1_length),
    .back1_known   (back1_known),
    .view_open     (row0_open),
    .view_discard  (row0_discard),
    .view_link     (row0_link),
    .view_length   (row0_length),
    .view_known    (row0_known)
  );

  packet_view u_view1 (
    .queue         (req1_queue),
    .open          (open),
    .discard       (discard),
    .link          (link),
    .length        (length),
    .known         (known),
    .back0_valid   (back0_valid),
    .back0_queue   (back0_queue),
    .back0_open    (back0_open),
    .back0_discard (back0_discard),
    .back0_link    (back0_link),
    .back0_tail    (back0_tail),
    .back0_length  (back0_length),
    .back0_known   (back0_known),
    .back1_valid   (back1_valid),
    .back1_queue   (back1_queue),
    .back1_open    (back1_open),
    .back1_discard (back1_discard),
    .back1_link    (back1_link),
    .back1_tail    (back1_tail),
    .back1_length  (back1_length),
    .back1_known   (back1_known),
    .view_open     (row1_open),
    .view_discard  (row1_discard),
    .view_link     (row1_link),
    .view_length   (row1_length),
    .view_known    (row1_known)
  );

  // with pushout off no victim counts, and a start cell on the queue being
  // claimed is ordered after the claim
  logic [CLASSES-1:0] victim_usable;
  logic               claimed0;
  logic               claimed1;

  assign victim_usable = pushout_enable ? victim_valid : '0;
  assign claimed0 = claim_fire && req0_queue == claim_target;
  assign claimed1 = claim_fire && req1_queue == claim_target;

  // lane 0
  logic [1:0]   bank0;
  logic         over0;
  logic                 linked0;
  logic                 marked0;
  logic                 lane0_open;
  logic                 lane0_discard;
  logic                 lane0_link;
  logic [CELL_BITS-1:0] lane0_length;
  logic                 lane0_known;
  logic [1:0]   op0;
  logic [1:0]   target0;
  logic [1:0]   inc0;

  assign bank0 = pointer[req0_queue] + pending0;
  assign over0 = short0 <= 3'(pending0);

  admission_lane #(
    .LANE (1'b0)
  ) u_lane0 (
    .valid          (req0_valid),
    .start          (req0_start),
    .last           (req0_end),
    .open           (row0_open),
    .discard        (row0_discard),
    .link           (row0_link),
    .length         (row0_length),
    .grown          (row0_length + CELL_BITS'(1)),
    .known          (row0_known),
    .pushout        (pushout[req0_queue] || claimed0),
    .over_threshold (over0),
    .bank           (bank0),
    .bank_empty     (empty[bank0]),
    .pressure       (pressure),
    .victim_below   (victim_usable[class0]),
    .linked         (linked0),
    .marked         (marked0),
    .op             (op0),
    .target_bank    (target0),
    .count_inc      (inc0),
    .next_open      (lane0_open),
    .next_discard   (lane0_discard),
    .next_link      (lane0_link),
    .next_length    (lane0_length),
    .next_known     (lane0_known)
  );

  // lane 1 sees the queue and the banks after lane 0. it is decided for each
  // outcome of lane 0 (linked, marked, neither) while lane 0 decides, and the
  // outcome picks one, so the two lanes are not in series
  localparam int OUTCOMES = 3;

  logic             same;
  logic [1:0]       base1;
  logic [BANKS-1:0] low_linked;
  logic             pressure_linked;

  assign same = req0_valid && req0_queue == req1_queue;
  assign base1 = pointer[req1_queue] + pending1;

  for (genvar b = 0; b < BANKS; b++) begin : g_low_linked
    assign low_linked[b] = (bank0 == 2'(b)) ? low_after_link[b] : low[b];
  end

  assign pressure_linked = |low_linked;

  logic [OUTCOMES-1:0]                 guess_linked;
  logic [OUTCOMES-1:0][1:0]            guess_op;
  logic [OUTCOMES-1:0][1:0]            guess_target;
  logic [OUTCOMES-1:0][1:0]            guess_inc;
  logic [OUTCOMES-1:0]                 guess_pressure;
  logic [OUTCOMES-1:0]                 guess_open;
  logic [OUTCOMES-1:0]                 guess_discard;
  logic [OUTCOMES-1:0]                 guess_link;
  logic [OUTCOMES-1:0][CELL_BITS-1:0]  guess_length;
  logic [OUTCOMES-1:0]                 guess_known;

  for (genvar h = 0; h < OUTCOMES; h++) begin : g_outcome
    logic                 first_open;
    logic                 first_discard;
    logic                 first_link;
    logic [CELL_BITS-1:0] first_length;
    logic                 first_known;
    logic                 view_open;
    logic                 view_discard;
    logic                 view_link;
    logic [CELL_BITS-1:0] view_length;
    logic [CELL_BITS-1:0] view_grown;
    logic                 view_known;
    logic [1:0]           bank;
    logic                 over;
    logic                 bank_empty;

    // lane 0 state under this outcome
    packet_update #(
      .LANE (1'b0)
    ) u_first (
      .valid        (req0_valid),
      .start        (req0_start),
      .last         (req0_end),
      .open         (row0_open),
      .discard      (row0_discard),
      .link         (row0_link),
      .length       (row0_length),
      .grown        (row0_length + CELL_BITS'(1)),
      .known        (row0_known),
      .linked       (h == 0),
      .marked       (h == 1),
      .next_open    (first_open),
      .next_discard (first_discard),
      .next_link    (first_link),
      .next_length  (first_length),
      .next_known   (first_known)
    );

    assign view_open = same ? first_open : row1_open;
    assign view_discard = same ? first_discard : row1_discard;
    assign view_link = same ? first_link : row1_link;
    assign view_length = same ? first_length : row1_length;
    assign view_known = same ? first_known : row1_known;

    // lane 1 only grows its own packet, which lane 0 cannot change in the same
    // cycle, so the row length serves every outcome
    assign view_grown = row1_length + CELL_BITS'(1);

    if (h == 0) begin : g_linked
      assign bank = same ? bank0 + 2'd1 : base1;
      assign over = short1 <= 3'(pending1) + 3'(same);
      assign bank_empty = (bank == bank0) ? single[bank] : empty[bank];
      assign guess_pressure[h] = pressure_linked;
    end else begin : g_unlinked
      assign bank = same ? bank0 : base1;
      assign over = short1 <= 3'(pending1);
      assign bank_empty = empty[bank];
      assign guess_pressure[h] = pressure;
    end

    admission_lane #(
      .LANE (1'b1)
    ) u_lane1 (
      .valid          (req1_valid),
      .start          (req1_start),
      .last           (req1_end),
      .open           (view_open),
      .discard        (view_discard),
      .link           (view_link),
      .length         (view_length),
      .grown          (view_grown),
      .known          (view_known),
      .pushout        (pushout[req1_queue] || claimed1),
      .over_threshold (over),
      .bank           (bank),
      .bank_empty     (bank_empty),
      .pressure       (guess_pressure[h]),
      .victim_below   (victim_usable[class1]),
      .linked         (guess_linked[h]),
      .marked         (),
      .op             (guess_op[h]),
      .target_bank    (guess_target[h]),
      .count_inc      (guess_inc[h]),
      .next_open      (guess_open[h]),
      .next_discard   (guess_discard[h]),
      .next_link      (guess_link[h]),
      .next_length    (guess_length[h]),
      .next_known     (guess_known[h])
    );
  end

  // lane 0 picks the outcome
  logic                 linked1;
  logic                 pressure1;
  logic [1:0]           op1;
  logic [1:0]           target1;
  logic [1:0]           inc1;
  logic                 lane1_open;
  logic                 lane1_discard;
  logic                 lane1_link;
  logic [CELL_BITS-1:0] lane1_length;
  logic                 lane1_known;
  int                   outcome;

  always_comb begin
    if (linked0) begin
      outcome = 0;
    end else if (marked0) begin
      outcome = 1;
    end else begin
      outcome = 2;
    end
    linked1 = 1'b0;
    pressure1 = 1'b0;
    op1 = 2'd0;
    target1 = 2'd0;
    inc1 = 2'd0;
    lane1_open = 1'b0;
    lane1_discard = 1'b0;
    lane1_link = 1'b0;
    lane1_length = '0;
    lane1_known = 1'b0;
    for (int h = 0; h < OUTCOMES; h++) begin
      if (h == outcome) begin
        linked1 = guess_linked[h];
        pressure1 = guess_pressure[h];
        op1 = guess_op[h];
        target1 = guess_target[h];
        inc1 = guess_inc[h];
        lane1_open = guess_open[h];
        lane1_discard = guess_discard[h];
        lane1_link = guess_link[h];
        lane1_length = guess_length[h];
        lane1_known = guess_known[h];
      end
    end
  end

  // write-back register, which shares valid and queue with the decision. the
  // tail goes to the row only when the cell changed it, so a walk result that
  // lands meanwhile is kept
  assign back0_valid = dec0_valid;
  assign back0_queue = dec0_queue;
  assign back1_valid = dec1_valid;
  assign back1_queue = dec1_queue;

  always_ff @(posedge clk) begin
    dec0_select <= QUEUES'(1) << req0_queue;
    dec1_select <= QUEUES'(1) << req1_queue;
    back0_open <= lane0_open;
    back0_discard <= lane0_discard;
    back0_link <= lane0_link;
    back0_tail <= op0 != 2'd0;
    back0_length <= lane0_length;
    back0_known <= lane0_known;
    back1_open <= lane1_open;
    back1_discard <= lane1_discard;
    back1_link <= lane1_link;
    back1_tail <= op1 != 2'd0;
    back1_length <= lane1_length;
    back1_known <= lane1_known;
  end

  // decision register
  logic dec0_pressure;
  logic dec1_pressure;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec0_pressure <= 1'b0;
      dec1_pressure <= 1'b0;
      dec0_valid <= 1'b0;
      dec0_op <= 2'd0;
      dec0_bank <= 2'd0;
      dec0_queue <= '0;
      dec0_start <= 1'b0;
      dec0_end <= 1'b0;
      dec0_admit <= 1'b0;
      dec0_drop <= 1'b0;
      dec0_count_inc <= 2'd0;
      dec1_valid <= 1'b0;
      dec1_op <= 2'd0;
      dec1_bank <= 2'd0;
      dec1_queue <= '0;
      dec1_start <= 1'b0;
      dec1_end <= 1'b0;
      dec1_admit <= 1'b0;
      dec1_drop <= 1'b0;
      dec1_count_inc <= 2'd0;
    end else begin
      dec0_pressure <= pressure;
      dec1_pressure <= pressure1;
      dec0_valid <= req0_valid;
      dec0_op <= op0;
      dec0_bank <= target0;
      dec0_queue <= req0_queue;
      dec0_start <= req0_start;
      dec0_end <= req0_end;
      dec0_admit <= linked0;
      dec0_drop <= req0_valid && !linked0;
      dec0_count_inc <= inc0;
      dec1_valid <= req1_valid;
      dec1_op <= op1;
      dec1_bank <= target1;
      dec1_queue <= req1_queue;
      dec1_start <= req1_start;
      dec1_end <= req1_end;
      dec1_admit <= linked1;
      dec1_drop <= req1_valid && !linked1;
      dec1_count_inc <= inc1;
    end
  end

  // pushout requests, counted per class from the decision register. an
  // accepted claim removes the request it serves. the next claim may be
  // decided in the cycle of the answer, so the request of the claim still
  // outstanding is not offered to it
  localparam int REQUEST_BITS = 4;
  localparam int REQUEST_LIMIT = 2 ** REQUEST_BITS - 1;

  logic                                 held;
  logic [2:0]                           held_class;
  logic [CLASSES-1:0][REQUEST_BITS-1:0] requests;
  logic [CLASSES-1:0]                   offered;

  assign requests[0] = '0;
  assign offered[0] = 1'b0;

  for (genvar c = 1; c < CLASSES; c++) begin : g_request
    logic                    mine;
    logic [1:0]              added;
    logic                    served;
    logic [REQUEST_BITS+1:0] sum;

    assign mine = held && held_class == 3'(c);
    assign added = 2'(dec0_valid && dec0_admit && dec0_start && dec0_pressure && dec0_queue[2:0] == 3'(c))
                 + 2'(dec1_valid && dec1_admit && dec1_start && dec1_pressure && dec1_queue[2:0] == 3'(c));
    assign served = mine && ack_valid && ack_accept;
    assign sum = (REQUEST_BITS + 2)'(requests[c]) + (REQUEST_BITS + 2)'(added) - (REQUEST_BITS + 2)'(served);

    always_ff @(posedge clk) begin
      if (!rst_n || !pressure) begin
        requests[c] <= '0;
      end else if (sum > (REQUEST_BITS + 2)'(REQUEST_LIMIT)) begin
        requests[c] <= REQUEST_BITS'(REQUEST_LIMIT);
      end else begin
        requests[c] <= sum[REQUEST_BITS-1:0];
      end
    end

    assign offered[c] = mine ? requests[c] > REQUEST_BITS'(1) : requests[c] != '0;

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

    held_request_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) mine |-> requests[c] != '0);
`endif
  end

  // the highest class with a request is served first
  always_comb begin
    request_class = 3'd0;
    for (int c = 1; c < CLASSES; c++) begin
      if (offered[c]) begin
        request_class = 3'(c);
      end
    end
  end

  assign request_valid = |offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_class <= 3'd0;
    end else if (claim_fire) begin
      held <= 1'b1;
      held_class <= request_class;
    end else if (ack_valid || !pressure) begin
      held <= 1'b0;
    end
  end

endmodule
