module free_list
  import mmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // entries freed this cycle
  input  logic [4:0]                           free_valid,
  input  logic [4:0][ENTRY_BITS-1:0]           free_entry,

  // allocation
  input  logic [1:0]                           link_count,
  output logic [1:0]                           alloc_valid,
  output logic [1:0][ENTRY_BITS-1:0]           alloc_entry,

  // write queue levels steer appends and prefetch picks
  input  logic [MACROS-1:0][4:0]               write_queue_count,

  // chain appends write the chain tail's next field
  output logic                                 append_valid,
  output logic [ENTRY_BITS-1:0]                append_entry,
  output logic [ENTRY_BITS-1:0]                append_pointer,

  // chain pops read the chain head's next field
  output logic [MACROS-1:0]                    pop_request,
  output logic [MACROS-1:0][ENTRY_BITS-1:0]    pop_entry,
  input  logic [MACROS-1:0]                    pop_grant,
  input  logic [MACROS-1:0]                    pop_land_valid,
  input  logic [MACROS-1:0][ENTRY_BITS-1:0]    pop_land_next,
  input  logic [MACROS-1:0]                    pop_land_error,

  output logic [1:0]                           freed_count,
  output logic                                 allocation_low,
  output logic [6:0]                           recycle_count,
  output logic                                 parity_error,
  output logic                                 overflow
);

  localparam int RECYCLE_DEPTH = 64;
  localparam int PREFETCH_DEPTH = 4;
  localparam int WORD_BITS = ENTRY_BITS - 3;
  localparam int CHAIN_BITS = 9;

  // recycle fifo stays above this level before entries go to the chains
  localparam int APPEND_LEVEL = 16;

  // ready entries below which ingress is held while the chains still hold entries
  localparam int READY_LEVEL = 24;

  // recycle fifo
  logic [ENTRY_BITS-1:0] recycle [RECYCLE_DEPTH];
  logic [5:0]            recycle_head;
  logic [6:0]            recycle_fill;

  // chains and their prefetch
  logic [MACROS-1:0][WORD_BITS-1:0]  chain_head;
  logic [MACROS-1:0][WORD_BITS-1:0]  chain_tail;
  logic [MACROS-1:0][CHAIN_BITS-1:0] chain_count;
  logic [MACROS-1:0]                 chain_popping;
  logic [MACROS-1:0][WORD_BITS-1:0]  chain_popped;
  logic [WORD_BITS-1:0]              prefetch [MACROS][PREFETCH_DEPTH];
  logic [MACROS-1:0][1:0]            prefetch_head;
  logic [MACROS-1:0][2:0]            prefetch_fill;

  logic [ENTRY_BITS:0]               watermark;
  logic [5:0]                        freed_backlog;

  // ready entries, a cycle old
  logic [7:0]                        ready_total;
  logic                              chains_behind;

  // spill of a stocked chain into the recycle fifo while ingress is held
  logic                              spill_busy;
  logic [2:0]                        spill_macro;
  logic                              spill_pick_valid;
  logic [2:0]                        spill_pick;
  logic [MACROS-1:0]                 spill_land;
  logic [MACROS-1:0]                 spill_move;
  logic                              spill_valid;
  logic [ENTRY_BITS-1:0]             spill_entry;


  // write queue levels of the last cycle, good enough to steer by
  logic [MACROS-1:0][4:0] write_level;

  always_ff @(posedge clk) begin
    write_level <= write_queue_count;
  end

  // prefetch picks, preferring macros with short write queues
  logic [MACROS-1:0] prefetch_ready;
  logic [MACROS-1:0] write_short;
  logic [1:0]        pick_valid;
  logic [1:0][2:0]   pick_macro;
  logic              pick_second;

  always_comb begin
    logic [MACROS-1:0] taken;
    taken = '0;
    pick_valid = '0;
    pick_macro = '0;
    for (int m = 0; m < MACROS; m++) begin
      prefetch_ready[m] = prefetch_fill[m] != '0;
      write_short[m] = write_level[m] < 5'd2;
    end
    for (int p = 0; p < 2; p++) begin
      for (int m = MACROS - 1; m >= 0; m--) begin
        if (prefetch_ready[m] && !taken[m]) begin
          pick_valid[p] = 1'b1;
          pick_macro[p] = 3'(m);
        end
      end
      for (int m = MACROS - 1; m >= 0; m--) begin
        if (prefetch_ready[m] && write_short[m] && !taken[m]) begin
          pick_macro[p] = 3'(m);
        end
      end
      if (pick_valid[p]) begin
        taken[pick_macro[p]] = 1'b1;
      end
    end

    // Both picks come from one prefetch when no other macro has an entry ready. Otherwise the
    // last entries of a bank, all in one prefetch, go out one a cycle against two links.
    pick_second = 1'b0;
    if (pick_valid[0] && !pick_valid[1] && prefetch_fill[pick_macro[0]] >= 3'd2) begin
      pick_valid[1] = 1'b1;
      pick_macro[1] = pick_macro[0];
      pick_second = 1'b1;
    end
  end

  // Candidates in order: recycle fifo, prefetch, watermark, then the recycle fifo again. An
  // entry whose macro has a long write queue is passed over at first, because the link that
  // follows it in its queue writes that macro.
  localparam int CANDIDATES = 8;
  localparam int BUSY_LEVEL = 2;
  logic [CANDIDATES-1:0]                 candidate_valid;
  logic [CANDIDATES-1:0][ENTRY_BITS-1:0] candidate_entry;
  logic [CANDIDATES-1:0]                 candidate_used;
  logic [1:0]                            recycle_busy;
  logic [1:0]                            offer_valid;
  logic [1:0][ENTRY_BITS-1:0]            offer_entry;
  logic [1:0]                            ready_need;

  // the busy flags are a cycle old, which is safe because they only choose an order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recycle_busy <= '0;
    end else begin
      recycle_busy[0] <= recycle_fill >= 7'd1
                         && write_queue_count[recycle[recycle_head][2:0]] >= 5'(BUSY_LEVEL);
      recycle_busy[1] <= recycle_fill >= 7'd2
                         && write_queue_count[recycle[recycle_head + 6'd1][2:0]] >= 5'(BUSY_LEVEL);
    end
  end

  always_comb begin
    int taken;
    candidate_valid[0] = recycle_fill >= 7'd1 && !recycle_busy[0];
    candidate_valid[1] = recycle_fill >= 7'd2 && !recycle_busy[0] && !recycle_busy[1];
    candidate_entry[0] = recycle[recycle_head];
    candidate_entry[1] = recycle[recycle_head + 6'd1];
    candidate_valid[2] = pick_valid[0];
    candidate_entry[2] = {prefetch[pick_macro[0]][prefetch_head[pick_macro[0]]], pick_macro[0]};
    candidate_valid[3] = pick_valid[1];
    candidate_entry[3] = {prefetch[pick_macro[1]][prefetch_head[pick_macro[1]] + 2'(pick_second)], pick_macro[1]};
    candidate_valid[4] = watermark < (ENTRY_BITS + 1)'(ENTRIES);
    candidate_valid[5] = watermark < (ENTRY_BITS + 1)'(ENTRIES - 1);
    candidate_entry[4] = watermark[ENTRY_BITS-1:0];
    candidate_entry[5] = watermark[ENTRY_BITS-1:0] + 1'b1;
    candidate_valid[6] = recycle_fill >= 7'd1 && recycle_busy[0];
    candidate_valid[7] = recycle_fill >= 7'd2 && (recycle_busy[0] || recycle_busy[1]);
    candidate_entry[6] = recycle[recycle_head];
    candidate_entry[7] = recycle[recycle_head + 6'd1];
    // the second fifo entry goes out only behind the first
    if (recycle_fill >= 7'd2 && !recycle_busy[0] && recycle_busy[1]) begin
      candidate_valid[6] = 1'b0;
      candidate_entry[7] = recycle[recycle_head + 6'd1];
    end

    taken = 0;
    offer_valid = '0;
    offer_entry = '0;
    candidate_used = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (candidate_valid[c] && taken < 2) begin
        offer_valid[taken] = 1'b1;
        offer_entry[taken] = candidate_entry[c];
        candidate_used[c] = taken < int'(ready_need);
        taken = taken + 1;
      end
    end
  end

  // The two entries for the next links are chosen a cycle ahead and held in registers, so
  // that allocation is off the update path. Links take them in order and the chosen
  // candidates fill the places left.
  logic [1:0]                 ready_valid;
  logic [1:0][ENTRY_BITS-1:0] ready_entry;
  logic [1:0]                 ready_used;
  logic [1:0]                 ready_left;

  assign alloc_valid = ready_valid;
  assign alloc_entry = ready_entry;

  always_comb begin
    ready_used = link_count;
    if (ready_used > 2'(ready_valid[0]) + 2'(ready_valid[1])) begin
      ready_used = 2'(ready_valid[0]) + 2'(ready_valid[1]);
    end
    ready_left = 2'(ready_valid[0]) + 2'(ready_valid[1]) - ready_used;
    ready_need = 2'd2 - ready_left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= '0;
    end else begin
      if (ready_left == 2'd1) begin
        ready_valid <= {offer_valid[0], 1'b1};
      end else if (ready_left == 2'd0) begin
        ready_valid <= offer_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_left == 2'd1) begin
      ready_entry[0] <= ready_valid[1] && ready_used == 2'd1 ? ready_entry[1] : ready_entry[0];
      ready_entry[1] <= offer_entry[0];
    end else if (ready_left == 2'd0) begin
      ready_entry <= offer_entry;
    end
  end

  // Appends take the newest entry at the fifo tail, which the two entries allocated from the
  // head never reach above the append level, so the choice does not wait for allocation. A
  // copy of that entry is kept in a register, to keep the fifo read out of the write decode.
  logic [1:0]            recycle_taken;
  logic [ENTRY_BITS-1:0] recycle_newest;
  logic [ENTRY_BITS-1:0] append_candidate;
  logic [2:0]            append_macro;
  logic                  append_go;
  logic [MACROS-1:0]     write_idle;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      write_idle[m] <= write_queue_count[m] == '0;
    end
  end

  assign recycle_taken = 2'(candidate_used[0]) + 2'(candidate_used[1]) + 2'(candidate_used[6])
                         + 2'(candidate_used[7]);
  assign append_candidate = recycle_newest;
  assign append_macro = append_candidate[2:0];
  // appends wait until two more entries than the hold level are ready, since an append
  // just after a spill lowered the hold would raise it again
  assign append_go = recycle_fill > 7'(APPEND_LEVEL) && write_idle[append_macro]
                     && ready_total >= 8'(READY_LEVEL + 2);
  assign append_valid = append_go && chain_count[append_macro] != '0;
  assign append_entry = {chain_tail[append_macro], append_macro};
  assign append_pointer = append_candidate;

  // freed entries enter the fifo in slot order, a spilled entry last
  logic [5:0]                 in_valid;
  logic [5:0][ENTRY_BITS-1:0] in_entry;
  logic [2:0]                 free_total;
  logic [2:0]                 freed_total;
  logic [5:0][2:0]            free_rank;
  logic [5:0]                 free_kept;
  logic [5:0]                 recycle_tail;
  logic [5:0]                 write_base;
  logic [6:0]                 recycle_space;

  // entries allocated this cycle do not make room for this cycle's frees, to keep allocation
  // off the write path
  assign recycle_space = 7'(RECYCLE_DEPTH) - 7'(recycle_fill) + 7'(append_go);
  assign write_base = recycle_tail - 6'(append_go);

  assign in_valid = {spill_valid, free_valid};
  assign in_entry = {spill_entry, free_entry};

  always_comb begin
    free_total = '0;
    freed_total = '0;
    for (int i = 0; i < 6; i++) begin
      free_rank[i] = free_total;
      free_kept[i] = in_valid[i] && 7'(free_total) < recycle_space;
      free_total = free_total + 3'(in_valid[i]);
    end
    for (int i = 0; i < 5; i++) begin
      freed_total = freed_total + 3'(free_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (free_kept[i]) begin
        recycle[write_base + 6'(free_rank[i])] <= in_entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recycle_head <= '0;
      recycle_tail <= '0;
      recycle_fill <= '0;
    end else begin
      recycle_head <= recycle_head + 6'(recycle_taken);
      if (7'(free_total) > recycle_space) begin
        recycle_tail <= recycle_head;
        recycle_fill <= 7'(RECYCLE_DEPTH) - 7'(recycle_taken);
      end else begin
        recycle_tail <= write_base + 6'(free_total);
        recycle_fill <= recycle_fill - 7'(recycle_taken) - 7'(append_go) + 7'(free_total);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_kept != '0) begin
      for (int i = 0; i < 6; i++) begin
        if (free_kept[i]) begin
          recycle_newest <= in_entry[i];
        end
      end
    end else if (append_go) begin
      recycle_newest <= recycle[recycle_tail - 6'd2];
    end
  end

  // report freed entries, at most three a cycle
  always_ff @(posedge clk) begin
    logic [5:0] backlog;
    if (!rst_n) begin
      freed_backlog <= '0;
      freed_count <= '0;
    end else begin
      backlog = freed_backlog + 6'(freed_total);
      if (backlog > 6'd3) begin
        freed_count <= 2'd3;
        freed_backlog <= backlog - 6'd3;
      end else begin
        freed_count <= backlog[1:0];
        freed_backlog <= '0;
      end
    end
  end

  // watermark of never-used entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark <= '0;
    end else begin
      watermark <= watermark + (ENTRY_BITS + 1)'(candidate_used[4]) + (ENTRY_BITS + 1)'(candidate_used[5]);
    end
  end

  // While ingress is held, one chain at a time whose prefetch is full may still pop, and its
  // entry goes to the recycle fifo instead. Otherwise a chain that holds the bank's free
  // entries behind a full prefetch could keep the hold up with nothing left to lower it.
  always_comb begin
    spill_pick_valid = 1'b0;
    spill_pick = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (chain_count[m] != '0 && prefetch_fill[m] == 3'(PREFETCH_DEPTH) && !chain_popping[m]) begin
        spill_pick_valid = 1'b1;
        spill_pick = 3'(m);
      end
    end
    spill_pick_valid = spill_pick_valid && allocation_low && !spill_busy;
  end

  always_comb begin
    spill_valid = 1'b0;
    spill_entry = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (spill_land[m]) begin
        spill_valid = 1'b1;
        spill_entry = {chain_popped[m], 3'(m)};
      end
      if (spill_move[m]) begin
        spill_valid = 1'b1;
        spill_entry = {chain_head[m], 3'(m)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_busy <= 1'b0;
    end else if (pop_grant[spill_pick] && spill_pick_valid) begin
      spill_busy <= 1'b1;
    end else if (pop_land_valid[spill_macro]) begin
      spill_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_grant[spill_pick] && spill_pick_valid) begin
      spill_macro <= spill_pick;
    end
  end

  // chains and prefetch
  for (genvar m = 0; m < MACROS; m++) begin : g_chain
    logic [1:0] pop_taken;
    logic append_here;
    logic move_last;
    logic spill_here;
    logic push_prefetch;
    logic [WORD_BITS-1:0] push_word;

    assign pop_taken = 2'(candidate_used[2] && pick_macro[0] == 3'(m))
                       + 2'(candidate_used[3] && pick_macro[1] == 3'(m));
    assign append_here = append_go && append_macro == 3'(m);
    assign spill_here = spill_pick_valid && spill_pick == 3'(m);
    assign pop_request[m] = !chain_popping[m] && chain_count[m] >= CHAIN_BITS'(2)
                            && (prefetch_fill[m] < 3'(PREFETCH_DEPTH) || spill_here);
    assign pop_entry[m] = {chain_head[m], 3'(m)};

    // the last entry of a chain needs no read
    assign move_last = !chain_popping[m] && chain_count[m] == CHAIN_BITS'(1) && !append_here
                       && prefetch_fill[m] < 3'(PREFETCH_DEPTH);
    assign spill_move[m] = spill_here && chain_count[m] == CHAIN_BITS'(1) && !append_here;

    // only a spill pop can land on a full prefetch
    assign spill_land[m] = pop_land_valid[m] && prefetch_fill[m] == 3'(PREFETCH_DEPTH);
    assign push_prefetch = (pop_land_valid[m] && !spill_land[m]) || move_last;
    assign push_word = pop_land_valid[m] ? chain_popped[m] : chain_head[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_count[m] <= '0;
        chain_popping[m] <= 1'b0;
        prefetch_head[m] <= '0;
        prefetch_fill[m] <= '0;
      end else begin
        chain_count[m] <= chain_count[m] + CHAIN_BITS'(append_here)
                          - CHAIN_BITS'(pop_grant[m]) - CHAIN_BITS'(move_last) - CHAIN_BITS'(spill_move[m]);
        if (pop_grant[m]) begin
          chain_popping[m] <= 1'b1;
        end else if (pop_land_valid[m]) begin
          chain_popping[m] <= 1'b0;
        end
        prefetch_head[m] <= prefetch_head[m] + pop_taken;
        prefetch_fill[m] <= prefetch_fill[m] + 3'(push_prefetch) - 3'(pop_taken);
      end
    end

    always_ff @(posedge clk) begin
      if (pop_grant[m]) begin
        chain_popped[m] <= chain_head[m];
      end
      if (pop_land_valid[m]) begin
        chain_head[m] <= pop_land_next[m][ENTRY_BITS-1:3];
      end
      if (append_here && chain_count[m] == '0) begin
        chain_head[m] <= append_candidate[ENTRY_BITS-1:3];
      end
      if (append_here) begin
        chain_tail[m] <= append_candidate[ENTRY_BITS-1:3];
      end
      if (push_prefetch) begin
        prefetch[m][prefetch_head[m] + prefetch_fill[m][1:0]] <= push_word;
      end
    end
  end

  // ready entries for the ingress hold, summed into a register first
  always_ff @(posedge clk) begin
    logic [7:0] ready;
    logic       behind;
    ready = 8'(recycle_fill);
    behind = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      ready = ready + 8'(prefetch_fill[m]);
      behind = behind || chain_count[m] != '0 || chain_popping[m];
    end
    if (watermark <= (ENTRY_BITS + 1)'(ENTRIES - READY_LEVEL)) begin
      ready = ready + 8'(READY_LEVEL);
    end else begin
      ready = ready + 8'((ENTRY_BITS + 1)'(ENTRIES) - watermark);
    end
    ready_total <= ready;
    chains_behind <= behind;
  end

  assign allocation_low = rst_n && chains_behind && ready_total < 8'(READY_LEVEL);

  assign recycle_count = recycle_fill;

  always_comb begin
    parity_error = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      parity_error = parity_error || (pop_land_valid[m] && pop_land_error[m]);
    end
  end

  assign overflow = 7'(free_total) > recycle_space;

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) 7'(free_total) <= recycle_space)
    else $error("recycle fifo overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) int'(link_count) <= int'(alloc_valid[0]) + int'(alloc_valid[1]))
    else $error("no entry to allocate");
`endif

endmodule
