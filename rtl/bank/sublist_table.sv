module sublist_table
  import mmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // queues of the next batch, for the row reads of the lookup stage, in update order, and
  // the same decoded
  input  logic [7:0][QUEUE_BITS-1:0]           look_queue,
  input  logic [7:0][QUEUES-1:0]               look_select,

  // operations in the update stage
  input  logic                                 push_valid,
  input  logic [1:0]                           push_op,
  input  logic [QUEUE_BITS-1:0]                push_queue,
  input  logic [1:0]                           deq_valid,
  input  logic [1:0][QUEUE_BITS-1:0]           deq_queue,
  input  logic [1:0]                           enq_valid,
  input  logic [1:0][1:0]                      enq_op,
  input  logic [1:0][QUEUE_BITS-1:0]           enq_queue,
  input  logic [1:0]                           enq_start,
  input  logic [1:0]                           enq_end,

  // entries handed out by the free list, in order of use
  input  logic [1:0]                           alloc_valid,
  input  logic [1:0][ENTRY_BITS-1:0]           alloc_entry,

  // landing of the read that follows an unlink
  input  logic                                 tail_land_valid,
  input  logic [QUEUE_BITS-1:0]                tail_land_queue,
  input  logic [ENTRY_BITS-1:0]                tail_land_entry,
  input  logic [ENTRY_BITS-1:0]                tail_land_prev,
  input  logic [2:0]                           tail_land_flags,
  input  logic                                 tail_land_error,

  // refill landings
  input  logic [1:0]                           refill_land_valid,
  input  logic [1:0][QUEUE_BITS-1:0]           refill_land_queue,
  input  logic [1:0][ENTRY_BITS-1:0]           refill_land_source,
  input  logic [1:0][1:0]                      refill_land_epoch,
  input  logic [1:0][ENTRY_BITS-1:0]           refill_land_next,
  input  logic [1:0][2:0]                      refill_land_flags,
  input  logic [1:0]                           refill_land_error,

  // responses
  output logic [1:0]                           deq_rsp_valid,
  output logic [1:0][ENTRY_BITS-1:0]           deq_rsp_entry,
  output logic [1:0][2:0]                      deq_rsp_flags,
  output logic [1:0]                           deq_rsp_error,
  output logic [1:0]                           enq_rsp_valid,
  output logic [1:0][ENTRY_BITS-1:0]           enq_rsp_entry,
  output logic [1:0]                           enq_rsp_ready,
  output logic [1:0]                           credit_valid,
  output logic [1:0][QUEUE_BITS-1:0]           credit_queue,

  // reads: dequeue 0, dequeue 1, refill landing 0, refill landing 1
  output logic [3:0]                           refill_issue_valid,
  output logic [3:0][QUEUE_BITS-1:0]           refill_issue_queue,
  output logic [3:0][ENTRY_BITS-1:0]           refill_issue_source,
  output logic [3:0][1:0]                      refill_issue_epoch,
  output logic                                 tail_issue_valid,
  output logic [QUEUE_BITS-1:0]                tail_issue_queue,
  output logic [ENTRY_BITS-1:0]                tail_issue_entry,

  // freed entries: dequeue 0, dequeue 1, unlink, refill landing 0, refill landing 1
  output logic [4:0]                           free_valid,
  output logic [4:0][ENTRY_BITS-1:0]           free_entry,

  // field writes, one per enqueue slot: the next field, with the own fields when they are due
  output logic [1:0]                           write_valid,
  output logic [1:0][ENTRY_BITS-1:0]           write_entry,
  output logic [1:0]                           write_own,
  output logic [1:0][ENTRY_BITS-1:0]           write_pointer,
  output logic [1:0][2:0]                      write_link_flags,
  output logic [1:0][ENTRY_BITS-1:0]           write_prev,
  output logic [1:0]                           write_start,

  // walk start and tail updates seen by the walk
  output logic                                 walk_start_valid,
  output logic [ENTRY_BITS:0]                  walk_start_count,
  output logic [2:0]                           walk_start_flags,
  output logic [ENTRY_BITS-1:0]                walk_start_prev,
  output logic                                 walk_start_pending,
  output logic                                 tail_update_valid,
  output logic [ENTRY_BITS-1:0]                tail_update_prev,
  output logic [2:0]                           tail_update_flags,
  output logic                                 tail_update_error,

  output logic                                 parity_error,
  output logic                                 overflow
);

  localparam int COUNT_WIDTH = ENTRY_BITS + 1;

  // operation order within one cycle
  localparam int OP_TAIL = 0;
  localparam int OP_REFILL0 = 1;
  localparam int OP_REFILL1 = 2;
  localparam int OP_PUSH = 3;
  localparam int OP_DEQ0 = 4;
  localparam int OP_DEQ1 = 5;
  localparam int OP_ENQ0 = 6;
  localparam int OP_ENQ1 = 7;
  localparam int OPS = 8;

  // row groups, each behind its own clock gate
  localparam int G_COUNT = 0;
  localparam int G_SLOT0 = 1;
  localparam int G_SLOT1 = 2;
  localparam int G_CONTROL = 3;
  localparam int G_TAIL = 4;
  localparam int G_PREV = 5;
  localparam int G_TSTATE = 6;
  localparam int GROUPS = 7;

  // A refill landing never meets another slot of its queue in its cycle (it is held back
  // instead), so it takes no part in the chain below. The tail landing writes other groups.
  // Consecutive cells of a queue go to consecutive banks, so the two dequeue slots never
  // carry one queue in one cycle, and neither do the two enqueue slots. Their chain links
  // are left out to shorten the update path.
  function automatic logic may_share(input int first, input int second);
    if (first == OP_REFILL0 || first == OP_REFILL1 || second == OP_REFILL0 || second == OP_REFILL1) begin
      return 1'b0;
    end
    if (first == OP_DEQ0 && second == OP_DEQ1 || first == OP_ENQ0 && second == OP_ENQ1) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // refill source position: none, slot 0, slot 1, or an entry that left and is held
  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_HELD = 2'd3;

  localparam logic [2:0] MARK_FLAGS = 3'b110;

  typedef struct packed {
    logic [ENTRY_BITS-1:0] pointer;
    logic [2:0]            flags;
    logic                  error;
  } slot_t;

  typedef struct packed {
    logic [1:0] ready;
    logic [1:0] debt;
    logic [1:0] source;
    logic [1:0] epoch;
    logic [3:0] stale;
    logic [3:0] stale_free;
    logic       patch;
  } control_t;

  // Only the start flag of the tail is kept, because a mark always sets end and truncated.
  // The own fields of a linked tail (prev and start) stay in the row until the next link
  // writes them together with its next field, so that a link writes one entry.
  typedef struct packed {
    logic pending;
    logic unwritten;
    logic start;
  } tail_state_t;

  // Spare counts the entries that are not in a ready slot. Within one cycle only its change
  // travels from slot to slot, and the tests against 0 and 1 use flags kept with the row.
  typedef struct packed {
    logic signed [2:0]      delta;
    slot_t                  slot0;
    slot_t                  slot1;
    control_t               control;
    logic [ENTRY_BITS-1:0]  tail;
    logic [ENTRY_BITS-1:0]  prev;
    tail_state_t            tstate;
  } view_t;

  // row storage, read through these arrays (small_row flags spare values 0 to 3)
  logic [COUNT_WIDTH-1:0] spare_row [QUEUES];
  logic [3:0]             small_row [QUEUES];
  view_t                  view_row [QUEUES];

  // operation slots in order
  logic [OPS-1:0]                  op_valid;
  logic [OPS-1:0][QUEUE_BITS-1:0]  op_queue;
  logic [OPS-1:0][OPS-1:0]         same_queue;

  assign op_valid[OP_TAIL] = tail_land_valid;
  assign op_valid[OP_REFILL0] = refill_land_valid[0];
  assign op_valid[OP_REFILL1] = refill_land_valid[1];
  assign op_valid[OP_PUSH] = push_valid;
  assign op_valid[OP_DEQ0] = deq_valid[0];
  assign op_valid[OP_DEQ1] = deq_valid[1];
  assign op_valid[OP_ENQ0] = enq_valid[0];
  assign op_valid[OP_ENQ1] = enq_valid[1];

  assign op_queue[OP_TAIL] = tail_land_queue;
  assign op_queue[OP_REFILL0] = refill_land_queue[0];
  assign op_queue[OP_REFILL1] = refill_land_queue[1];
  assign op_queue[OP_PUSH] = push_queue;
  assign op_queue[OP_DEQ0] = deq_queue[0];
  assign op_queue[OP_DEQ1] = deq_queue[1];
  assign op_queue[OP_ENQ0] = enq_queue[0];
  assign op_queue[OP_ENQ1] = enq_queue[1];

  // queue compares are made in the lookup stage, beside the row reads
  always_ff @(posedge clk) begin
    for (int j = 0; j < OPS; j++) begin
      for (int k = 0; k < OPS; k++) begin
        same_queue[j][k] <= look_queue[j] == look_queue[k];
      end
    end
  end

  // which link operation takes which allocated entry
  logic                       enq0_link;
  logic [1:0]                 link_entry_valid;
  logic [1:0][ENTRY_BITS-1:0] link_entry;

  assign enq0_link = enq_valid[0] && enq_op[0] == ENQ_OP_LINK;
  assign link_entry_valid[0] = alloc_valid[0];
  assign link_entry[0] = alloc_entry[0];
  assign link_entry_valid[1] = enq0_link ? alloc_valid[1] : alloc_valid[0];
  assign link_entry[1] = enq0_link ? alloc_entry[1] : alloc_entry[0];

  // The lookup stage reads the rows of the next batch into registers. Rows are written a cycle
  // after their update, from the lane registers, to keep the row writes out of the update
  // chain. The lookup therefore takes groups still in the lane from there, and the update
  // stage takes the groups of the batch just updated from its registered results.
  view_t [OPS-1:0]                  after;
  logic  [OPS-1:0][GROUPS-1:0]      written;
  logic  [OPS-1:0][GROUPS-1:0]      last_write;
  logic  [OPS-1:0][COUNT_WIDTH-1:0] spare_read;
  logic  [OPS-1:0][COUNT_WIDTH-1:0] spare_after;
  logic  [OPS-1:0][3:0]             small_after;

  view_t [OPS-1:0]                  looked;
  logic  [OPS-1:0][COUNT_WIDTH-1:0] looked_spare;
  logic  [OPS-1:0][3:0]             looked_equals;
  logic  [OPS-1:0][3:0]             lane_equals;
  logic  [OPS-1:0][OPS-1:0]         looked_match;
  view_t [OPS-1:0]                  lane;
  logic  [OPS-1:0][COUNT_WIDTH-1:0] lane_spare;
  logic  [OPS-1:0][GROUPS-1:0]      lane_last;
  logic  [OPS-1:0][QUEUE_BITS-1:0]  lane_queue;

  function automatic view_t group_mask(input logic [GROUPS-1:0] groups);
    view_t mask;
    mask = '0;
    mask.slot0 = {$bits(slot_t){groups[G_SLOT0]}};
    mask.slot1 = {$bits(slot_t){groups[G_SLOT1]}};
    mask.control = {$bits(control_t){groups[G_CONTROL]}};
    mask.tail = {ENTRY_BITS{groups[G_TAIL]}};
    mask.prev = {ENTRY_BITS{groups[G_PREV]}};
    mask.tstate = {$bits(tail_state_t){groups[G_TSTATE]}};
    return mask;
  endfunction

  // groups each slot may write; the chain forwards them whether or not they changed, so that
  // its selects come from the queue compares alone
  localparam logic [OPS-1:0][GROUPS-1:0] MAY_WRITE = '{
    7'b1111111,
    7'b1111111,
    7'b0001010,
    7'b0001010,
    7'b1011001,
    7'b0001111,
    7'b0001111,
    7'b1100000
  };

  // Groups each slot reads, which cover the groups it forwards. Refill landings forward
  // none, and the tail landing forwards prev only when it wrote it. The dequeues and the tail
  // landing test the count against 0 and 1 only, and the tail landing reads no control
  // field but the ready count.
  localparam logic [OPS-1:0][GROUPS-1:0] NEEDS = '{
    7'b1111111,
    7'b1111111,
    7'b0001111,
    7'b0001111,
    7'b1111001,
    7'b0001001,
    7'b0001001,
    7'b1011001
  };
  localparam logic [OPS-1:0] NEEDS_SPARE = 8'b11001110;

  function automatic control_t control_mask(input int slot);
    control_t mask;
    mask = '1;
    if (slot == OP_TAIL) begin
      mask = '0;
      mask.ready = '1;
    end
    return mask;
  endfunction

  // row reads as and-or trees on decoded queue numbers
  view_t [OPS-1:0]                  row_read;
  logic  [OPS-1:0][COUNT_WIDTH-1:0] row_spare;
  logic  [OPS-1:0][3:0]             row_equals;

  always_comb begin
    for (int k = 0; k < OPS; k++) begin
      view_t                  lane_pick;
      logic [GROUPS-1:0]      lane_hits;
      logic [GROUPS-1:0]      hits;
      logic [COUNT_WIDTH-1:0] spare_pick;
      logic [3:0]             equals_pick;
      logic                   chosen;

      row_read[k] = '0;
      row_spare[k] = '0;
      row_equals[k] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        chosen = look_select[k][q];
        row_read[k] = row_read[k] | ({$bits(view_t){chosen}} & view_row[q]);
        row_spare[k] = row_spare[k] | ({COUNT_WIDTH{chosen}} & spare_row[q]);
        row_equals[k] = row_equals[k] | ({4{chosen}} & small_row[q]);
      end

      lane_pick = '0;
      lane_hits = '0;
      spare_pick = '0;
      equals_pick = '0;
      for (int j = 0; j < OPS; j++) begin
        hits = look_queue[k] == lane_queue[j] ? lane_last[j] & MAY_WRITE[j] & NEEDS[k] : '0;
        lane_hits = lane_hits | hits;
        lane_pick = lane_pick | (group_mask(hits) & lane[j]);
        spare_pick = spare_pick | ({COUNT_WIDTH{hits[G_COUNT]}} & lane_spare[j]);
        equals_pick = equals_pick | ({4{hits[G_COUNT]}} & lane_equals[j]);
      end
      row_read[k] = (row_read[k] & group_mask(NEEDS[k] & ~lane_hits)) | lane_pick;
      row_read[k].control = row_read[k].control & control_mask(k);
      if (lane_hits[G_COUNT]) begin
        row_spare[k] = spare_pick;
        row_equals[k] = equals_pick;
      end
      row_spare[k] = row_spare[k] & {COUNT_WIDTH{NEEDS_SPARE[k]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OPS; k++) begin
      looked_spare[k] <= row_spare[k];
      looked_equals[k] <= row_equals[k];
      looked[k] <= row_read[k];
      for (int j = 0; j < OPS; j++) begin
        looked_match[k][j] <= look_queue[k] == op_queue[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_queue <= op_queue;
    for (int j = 0; j < OPS; j++) begin
      lane[j] <= after[j] & group_mask(MAY_WRITE[j]);
    end
    lane_spare <= spare_after;
    lane_equals <= small_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_last <= '0;
    end else begin
      for (int j = 0; j < OPS; j++) begin
        lane_last[j] <= last_write[j] & MAY_WRITE[j];
      end
    end
  end

  // rows as seen by the update stage, with the compares the chain needs
  view_t [OPS-1:0]        base;
  logic  [OPS-1:0][3:0]   spare_equals;

  always_comb begin
    for (int k = 0; k < OPS; k++) begin
      base[k] = looked[k];
      spare_read[k] = looked_spare[k];
      spare_equals[k] = looked_equals[k];
      for (int j = 0; j < OPS; j++) begin
        logic [GROUPS-1:0] taken;
        taken = looked_match[k][j] ? lane_last[j] & MAY_WRITE[j] & NEEDS[k] : '0;
        if (taken[G_COUNT] && NEEDS_SPARE[k]) spare_read[k] = lane_spare[j];
        if (taken[G_COUNT]) spare_equals[k] = lane_equals[j];
        if (taken[G_SLOT0]) base[k].slot0 = lane[j].slot0;
        if (taken[G_SLOT1]) base[k].slot1 = lane[j].slot1;
        if (taken[G_CONTROL]) base[k].control = lane[j].control & control_mask(k);
        if (taken[G_TAIL]) base[k].tail = lane[j].tail;
        if (taken[G_PREV]) base[k].prev = lane[j].prev;
        if (taken[G_TSTATE]) base[k].tstate = lane[j].tstate;
      end
    end
  end

  // chained update: each slot sees the groups written by earlier slots of its queue
  view_t [OPS-1:0]              seen;

  always_comb begin
    view_t      state;
    control_t   control;
    slot_t      loaded;
    logic [2:0] mark_flags;
    logic       held;
    logic       spare_zero;
    logic       spare_one;
    logic       count_zero;
    logic       count_many;
    int         index;

    state = '0;
    control = '0;
    loaded = '0;
    mark_flags = '0;
    held = 1'b0;
    index = 0;
    seen = '0;
    after = '0;
    written = '0;
    deq_rsp_valid = '0;
    deq_rsp_entry = '0;
    deq_rsp_flags = '0;
    deq_rsp_error = '0;
    enq_rsp_valid = '0;
    enq_rsp_entry = '0;
    enq_rsp_ready = '0;
    credit_valid = '0;
    credit_queue = '0;
    refill_issue_valid = '0;
    refill_issue_queue = '0;
    refill_issue_source = '0;
    refill_issue_epoch = '0;
    tail_issue_valid = 1'b0;
    tail_issue_queue = '0;
    tail_issue_entry = '0;
    free_valid = '0;
    free_entry = '0;
    write_valid = '0;
    write_entry = '0;
    write_own = '0;
    write_pointer = '0;
    write_link_flags = '0;
    write_prev = '0;
    write_start = '0;
    walk_start_valid = 1'b0;
    walk_start_count = '0;
    walk_start_flags = '0;
    walk_start_prev = '0;
    walk_start_pending = 1'b0;
    tail_update_valid = 1'b0;
    tail_update_prev = '0;
    tail_update_flags = '0;
    tail_update_error = 1'b0;
    parity_error = 1'b0;
    overflow = 1'b0;

    for (int k = 0; k < OPS; k++) begin
      // row read and forwarding from earlier slots
      state = base[k];
      for (int j = 0; j < k; j++) begin
        if (op_valid[j] && same_queue[j][k] && may_share(j, k)) begin
          if (MAY_WRITE[j][G_COUNT]) state.delta = after[j].delta;
          if (MAY_WRITE[j][G_SLOT0]) state.slot0 = after[j].slot0;
          if (MAY_WRITE[j][G_SLOT1]) state.slot1 = after[j].slot1;
          if (MAY_WRITE[j][G_CONTROL]) state.control = after[j].control;
          if (MAY_WRITE[j][G_TAIL]) state.tail = after[j].tail;
          if (MAY_WRITE[j][G_PREV] && (j != OP_TAIL || written[j][G_PREV])) state.prev = after[j].prev;
          if (MAY_WRITE[j][G_TSTATE]) state.tstate = after[j].tstate;
        end
      end
      seen[k] = state;
      after[k] = state;
      written[k] = '0;
      control = state.control;

      // spare is the row value plus delta, which stays within -2 to +2
      spare_zero = 1'b0;
      spare_one = 1'b0;
      for (int v = 0; v < 4; v++) begin
        if (v == -int'(state.delta)) begin
          spare_zero = spare_equals[k][v];
        end
        if (v == 1 - int'(state.delta)) begin
          spare_one = spare_equals[k][v];
        end
      end
      count_zero = spare_zero && state.control.ready == 2'd0;
      count_many = !spare_zero && !spare_one || spare_one && state.control.ready != 2'd0
                   || state.control.ready == 2'd2;

      // A link clears pending, so the tail read lands only on the tail it was issued for. With
      // fewer than two entries left its prev is dead, and only the start flag is taken.
      if (k == OP_TAIL) begin
        if (op_valid[k]) begin
          parity_error = parity_error | tail_land_error;
          if (state.tstate.pending && state.tail == tail_land_entry) begin
            if (count_many) begin
              after[k].prev = tail_land_prev;
              written[k][G_PREV] = 1'b1;
            end
            after[k].tstate.pending = 1'b0;
            after[k].tstate.start = tail_land_flags[FLAG_START];
            written[k][G_TSTATE] = 1'b1;
            tail_update_valid = 1'b1;
            tail_update_prev = tail_land_prev;
            tail_update_flags = tail_land_flags;
            tail_update_error = tail_land_error;
          end
        end
      end

      // refill landing, dropped when its epoch is old because an unlink took its target
      if (k == OP_REFILL0 || k == OP_REFILL1) begin
        index = k - OP_REFILL0;
        if (op_valid[k]) begin
          parity_error = parity_error | refill_land_error[index];
          free_entry[3 + index] = refill_land_source[index];
          if (refill_land_epoch[index] != state.control.epoch) begin
            free_valid[3 + index] = state.control.stale_free[refill_land_epoch[index]];
            control.stale[refill_land_epoch[index]] = 1'b0;
            control.stale_free[refill_land_epoch[index]] = 1'b0;
          end else begin
            free_valid[3 + index] = state.control.source == SOURCE_HELD;
            control.source = SOURCE_NONE;
            control.patch = 1'b0;
            if (state.control.ready < 2'd2 && !spare_zero) begin
              loaded.pointer = refill_land_next[index];
              loaded.flags = refill_land_flags[index] | (state.control.patch ? MARK_FLAGS : 3'b000);
              loaded.error = refill_land_error[index];
              if (state.control.ready == 2'd0) begin
                after[k].slot0 = loaded;
                written[k][G_SLOT0] = 1'b1;
              end else begin
                after[k].slot1 = loaded;
                written[k][G_SLOT1] = 1'b1;
              end
              after[k].delta = state.delta - 3'sd1;
              written[k][G_COUNT] = 1'b1;
              control.ready = state.control.ready + 2'd1;
              credit_valid[index] = state.control.debt == 2'd0;
              credit_queue[index] = op_queue[k];
              control.debt = state.control.debt - 2'(state.control.debt != 2'd0);
              if (state.control.ready == 2'd0 && !spare_one) begin
                refill_issue_valid[2 + index] = 1'b1;
                refill_issue_queue[2 + index] = op_queue[k];
                refill_issue_source[2 + index] = refill_land_next[index];
                refill_issue_epoch[2 + index] = state.control.epoch;
                control.source = 2'd1;
              end
            end
          end
          after[k].control = control;
          written[k][G_CONTROL] = 1'b1;
        end
      end

      // pushout slot
      if (k == OP_PUSH) begin
        if (op_valid[k] && push_op == PUSH_OP_UNLINK && !count_zero) begin
          free_valid[2] = 1'b1;
          free_entry[2] = state.tail;
          if (spare_zero) begin
            // The tail is the last ready slot. The top keeps its credit, which the next direct
            // link pays back.
            control.ready = state.control.ready - 2'd1;
            control.debt = state.control.debt + 2'd1;
            if (state.control.source == state.control.ready) begin
              control.source = SOURCE_HELD;
              free_valid[2] = 1'b0;
            end
          end else begin
            after[k].delta = state.delta - 3'sd1;
            written[k][G_COUNT] = 1'b1;
            if (state.control.source != SOURCE_NONE && spare_one) begin
              // The refill in flight would load the tail, so it is forgotten, and its held
              // source is freed when it lands.
              control.epoch = state.control.epoch + 2'd1;
              control.stale[state.control.epoch] = 1'b1;
              control.stale_free[state.control.epoch] = state.control.source == SOURCE_HELD;
              control.source = SOURCE_NONE;
              control.patch = 1'b0;
            end
          end
          after[k].control = control;
          after[k].tail = state.prev;
          after[k].tstate.pending = count_many;
          after[k].tstate.unwritten = 1'b0;
          after[k].tstate.start = 1'b0;
          written[k][G_CONTROL] = 1'b1;
          written[k][G_TAIL] = 1'b1;
          written[k][G_TSTATE] = 1'b1;
          tail_issue_valid = count_many;
          tail_issue_queue = op_queue[k];
          tail_issue_entry = state.prev;
        end
        if (op_valid[k] && push_op == PUSH_OP_WALK) begin
          walk_start_valid = 1'b1;
          walk_start_count = COUNT_WIDTH'(signed'(spare_read[k]) + state.delta) + COUNT_WIDTH'(state.control.ready);
          walk_start_flags = {2'b00, state.tstate.start};
          walk_start_prev = state.prev;
          walk_start_pending = state.tstate.pending;
        end
      end

      // dequeue slots
      if (k == OP_DEQ0 || k == OP_DEQ1) begin
        index = k - OP_DEQ0;
        if (op_valid[k]) begin
          deq_rsp_valid[index] = 1'b1;
          deq_rsp_entry[index] = state.slot0.pointer;
          deq_rsp_flags[index] = state.slot0.flags;
          deq_rsp_error[index] = state.slot0.error;
        end
        if (op_valid[k] && state.control.ready != 2'd0) begin
          held = 1'b0;
          control.ready = state.control.ready - 2'd1;
          if (state.control.source == 2'd1) begin
            control.source = SOURCE_HELD;
            held = 1'b1;
          end else if (state.control.source == 2'd2) begin
            control.source = 2'd1;
          end
          if (control.source == SOURCE_NONE && !spare_zero) begin
            refill_issue_valid[index] = 1'b1;
            refill_issue_queue[index] = op_queue[k];
            refill_issue_epoch[index] = state.control.epoch;
            if (control.ready == 2'd1) begin
              refill_issue_source[index] = state.slot1.pointer;
              control.source = 2'd1;
            end else begin
              refill_issue_source[index] = state.slot0.pointer;
              control.source = SOURCE_HELD;
              held = 1'b1;
            end
          end
          free_valid[index] = !held;
          free_entry[index] = state.slot0.pointer;
          after[k].slot0 = state.slot1;
          after[k].control = control;
          written[k][G_SLOT0] = 1'b1;
          written[k][G_CONTROL] = 1'b1;
        end
      end

      // enqueue slots
      if (k == OP_ENQ0 || k == OP_ENQ1) begin
        index = k - OP_ENQ0;
        if (op_valid[k] && enq_op[index] == ENQ_OP_LINK) begin
          enq_rsp_valid[index] = 1'b1;
          overflow = overflow | !link_entry_valid[index];
        end
        if (op_valid[k] && enq_op[index] == ENQ_OP_LINK && link_entry_valid[index]) begin
          loaded.pointer = link_entry[index];
          loaded.flags = {1'b0, enq_end[index], enq_start[index]};
          loaded.error = 1'b0;
          enq_rsp_entry[index] = link_entry[index];

          // the old tail's next field, and its own fields if still in the row
          write_valid[index] = !count_zero;
          write_entry[index] = state.tail;
          write_own[index] = state.tstate.unwritten;
          write_pointer[index] = link_entry[index];
          write_link_flags[index] = loaded.flags;
          write_prev[index] = state.prev;
          write_start[index] = state.tstate.start;

          if (spare_zero && state.control.ready < 2'd2) begin
            enq_rsp_ready[index] = state.control.debt == 2'd0;
            control.debt = state.control.debt - 2'(state.control.debt != 2'd0);
            control.ready = state.control.ready + 2'd1;
            if (state.control.ready == 2'd0) begin
              after[k].slot0 = loaded;
              written[k][G_SLOT0] = 1'b1;
            end else begin
              after[k].slot1 = loaded;
              written[k][G_SLOT1] = 1'b1;
            end
            after[k].control = control;
            written[k][G_CONTROL] = 1'b1;
          end else begin
            after[k].delta = state.delta + 3'sd1;
            written[k][G_COUNT] = 1'b1;
          end
          after[k].prev = count_zero ? '0 : state.tail;
          after[k].tail = link_entry[index];
          after[k].tstate.pending = 1'b0;
          after[k].tstate.unwritten = 1'b1;
          after[k].tstate.start = enq_start[index];
          written[k][G_PREV] = 1'b1;
          written[k][G_TAIL] = 1'b1;
          written[k][G_TSTATE] = 1'b1;
        end
        if (op_valid[k] && enq_op[index] == ENQ_OP_MARK && !count_zero) begin
          // Only the link flags in the prev's next field change. The tail's own end and
          // truncated flags are never read back, since tail and walk reads take only start.
          mark_flags = {MARK_FLAGS[2:1], state.tstate.start};
          write_valid[index] = count_many;
          write_entry[index] = state.prev;
          write_pointer[index] = state.tail;
          write_link_flags[index] = mark_flags;
          if (spare_zero) begin
            if (state.control.ready == 2'd1) begin
              after[k].slot0.flags = state.slot0.flags | MARK_FLAGS;
              written[k][G_SLOT0] = 1'b1;
            end else begin
              after[k].slot1.flags = state.slot1.flags | MARK_FLAGS;
              written[k][G_SLOT1] = 1'b1;
            end
          end
          if (state.control.source != SOURCE_NONE && spare_one) begin
            control.patch = 1'b1;
            after[k].control = control;
            written[k][G_CONTROL] = 1'b1;
          end
        end
      end
    end
  end

  // last writer of each group per queue
  always_comb begin
    for (int j = 0; j < OPS; j++) begin
      spare_after[j] = COUNT_WIDTH'(signed'(spare_read[j]) + after[j].delta);
      for (int v = 0; v < 4; v++) begin
        small_after[j][v] = spare_after[j] == COUNT_WIDTH'(v);
      end
      for (int g = 0; g < GROUPS; g++) begin
        last_write[j][g] = op_valid[j] && written[j][g];
        for (int k = j + 1; k < OPS; k++) begin
          if (op_valid[k] && same_queue[j][k] && written[k][g] && may_share(j, k)) begin
            last_write[j][g] = 1'b0;
          end
        end
      end
    end
  end

  // row writes from the lane, each group clocked only when written
  for (genvar q = 0; q < QUEUES; q++) begin : g_row
    logic [OPS-1:0]         hit;
    logic [GROUPS-1:0]      enable;
    logic [GROUPS-1:0]      gated_clk;
    logic [COUNT_WIDTH-1:0] count_next;
    slot_t                  slot0_next;
    slot_t                  slot1_next;
    control_t               control_next;
    logic [ENTRY_BITS-1:0]  tail_next;
    logic [ENTRY_BITS-1:0]  prev_next;
    tail_state_t            tstate_next;
    logic [COUNT_WIDTH-1:0] count_stored;
    logic [3:0]             small_stored;
    logic [3:0]             small_next;
    slot_t                  slot0_stored;
    slot_t                  slot1_stored;
    control_t               control_stored;
    logic [ENTRY_BITS-1:0]  tail_stored;
    logic [ENTRY_BITS-1:0]  prev_stored;
    tail_state_t            tstate_stored;

    assign spare_row[q] = count_stored;
    assign small_row[q] = small_stored;

    assign view_row[q] = '{
      delta: '0,
      slot0: slot0_stored,
      slot1: slot1_stored,
      control: control_stored,
      tail: tail_stored,
      prev: prev_stored,
      tstate: tstate_stored
    };

    always_comb begin
      for (int j = 0; j < OPS; j++) begin
        hit[j] = lane_queue[j] == QUEUE_BITS'(q);
      end
      enable = '0;
      count_next = '0;
      small_next = '0;
      slot0_next = '0;
      slot1_next = '0;
      control_next = '0;
      tail_next = '0;
      prev_next = '0;
      tstate_next = '0;
      for (int j = 0; j < OPS; j++) begin
        logic [GROUPS-1:0] last;
        last = hit[j] ? lane_last[j] & MAY_WRITE[j] : '0;
        enable = enable | last;
        count_next = count_next | (last[G_COUNT] ? lane_spare[j] : '0);
        small_next = small_next | (last[G_COUNT] ? lane_equals[j] : '0);
        slot0_next = slot0_next | (last[G_SLOT0] ? lane[j].slot0 : '0);
        slot1_next = slot1_next | (last[G_SLOT1] ? lane[j].slot1 : '0);
        control_next = control_next | (last[G_CONTROL] ? lane[j].control : '0);
        tail_next = tail_next | (last[G_TAIL] ? lane[j].tail : '0);
        prev_next = prev_next | (last[G_PREV] ? lane[j].prev : '0);
        tstate_next = tstate_next | (last[G_TSTATE] ? lane[j].tstate : '0);
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_gate
      // groups with a reset value are also clocked during reset
      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable[g] || (!rst_n && (g == G_COUNT || g == G_CONTROL || g == G_TSTATE))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[g])
      );
    end

    always_ff @(posedge gated_clk[G_COUNT]) begin
      count_stored <= rst_n ? count_next : '0;
      small_stored <= rst_n ? small_next : 4'b0001;
    end

    always_ff @(posedge gated_clk[G_SLOT0]) begin
      slot0_stored <= slot0_next;
    end

    always_ff @(posedge gated_clk[G_SLOT1]) begin
      slot1_stored <= slot1_next;
    end

    always_ff @(posedge gated_clk[G_CONTROL]) begin
      control_stored <= rst_n ? control_next : '0;
    end

    always_ff @(posedge gated_clk[G_TAIL]) begin
      tail_stored <= tail_next;
    end

    always_ff @(posedge gated_clk[G_PREV]) begin
      prev_stored <= prev_next;
    end

    always_ff @(posedge gated_clk[G_TSTATE]) begin
      tstate_stored <= rst_n ? tstate_next : '0;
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

  // protocol checks on the operations the bank is given
  for (genvar i = 0; i < 2; i++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      deq_valid[i] |-> seen[OP_DEQ0 + i].control.ready != 2'd0)
      else $error("dequeue without a ready slot");
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (enq_valid[i] && enq_op[i] == ENQ_OP_MARK) |->
        !(spare_read[OP_ENQ0 + i] == '0 && seen[OP_ENQ0 + i].delta == '0 && seen[OP_ENQ0 + i].control.ready == '0)
        && !seen[OP_ENQ0 + i].tstate.pending)
      else $error("mark on an empty sub-list or before the tail read landed");
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      refill_land_valid[i] |->
        refill_land_epoch[i] == seen[OP_REFILL0 + i].control.epoch
          ? seen[OP_REFILL0 + i].control.source != SOURCE_NONE
          : seen[OP_REFILL0 + i].control.stale[refill_land_epoch[i]])
      else $error("refill landed on a sub-list that did not expect it");
  end

  // the top spreads one queue over the banks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    &deq_valid |-> !same_queue[OP_DEQ0][OP_DEQ1])
    else $error("two dequeues of one queue in one cycle");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    &enq_valid |-> !same_queue[OP_ENQ0][OP_ENQ1])
    else $error("two enqueue operations on one queue in one cycle");

  // refill landings are alone on their queue
  for (genvar i = 0; i < 2; i++) begin : g_alone
    for (genvar k = OP_PUSH; k < OPS; k++) begin : g_slot
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        refill_land_valid[i] && op_valid[k] |-> !same_queue[OP_REFILL0 + i][k])
        else $error("refill landing meets an operation on its queue");
    end
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    &refill_land_valid |-> !same_queue[OP_REFILL0][OP_REFILL1])
    else $error("two refill landings on one queue");

  // up to three dropped refills of a sub-list in flight, so that the epoch does not wrap
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (push_valid && push_op == PUSH_OP_UNLINK && seen[OP_PUSH].control.source != SOURCE_NONE
     && !(spare_read[OP_PUSH] == '0 && seen[OP_PUSH].delta == '0)
     && int'(spare_read[OP_PUSH]) + int'(seen[OP_PUSH].delta) == 1)
      |-> !seen[OP_PUSH].control.stale[seen[OP_PUSH].control.epoch + 2'd1])
    else $error("fourth refill dropped before the first landed");

  // the next unlink of a sub-list comes four cycles later, so the tail read must be back
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (push_valid && push_op == PUSH_OP_UNLINK) |->
      int'(spare_read[OP_PUSH]) + int'(seen[OP_PUSH].delta) + int'(seen[OP_PUSH].control.ready) != 0
      && !seen[OP_PUSH].tstate.pending)
    else $error("unlink on an empty sub-list or before its tail read landed");
`endif

endmodule
