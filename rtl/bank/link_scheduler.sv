module link_scheduler
  import mmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 inject_parity,

  // reads
  input  logic [3:0]                           refill_issue_valid,
  input  logic [3:0][QUEUE_BITS-1:0]           refill_issue_queue,
  input  logic [3:0][ENTRY_BITS-1:0]           refill_issue_source,
  input  logic [3:0][1:0]                      refill_issue_epoch,
  input  logic                                 tail_issue_valid,
  input  logic [QUEUE_BITS-1:0]                tail_issue_queue,
  input  logic [ENTRY_BITS-1:0]                tail_issue_entry,
  input  logic                                 walk_issue_valid,
  input  logic [ENTRY_BITS-1:0]                walk_issue_entry,
  input  logic [1:0][2:0]                      refill_held,
  input  logic [MACROS-1:0]                    pop_request,
  input  logic [MACROS-1:0][ENTRY_BITS-1:0]    pop_entry,
  output logic [MACROS-1:0]                    pop_grant,

  // field writes: one from each enqueue slot, then the chain append
  input  logic [2:0]                           write_valid,
  input  logic [2:0][ENTRY_BITS-1:0]           write_entry,
  input  logic [2:0]                           write_own,
  input  logic [2:0][ENTRY_BITS-1:0]           write_pointer,
  input  logic [2:0][2:0]                      write_link_flags,
  input  logic [2:0][ENTRY_BITS-1:0]           write_prev,
  input  logic [2:0]                           write_start,
  input  logic [2:0][1:0]                      write_parity,

  // landings, with their queues two cycles ahead
  output logic [QUEUE_BITS-1:0]                tail_next_queue,
  output logic [1:0]                           refill_next_valid,
  output logic [1:0][QUEUE_BITS-1:0]           refill_next_queue,
  output logic                                 tail_land_valid,
  output logic [QUEUE_BITS-1:0]                tail_land_queue,
  output logic [ENTRY_BITS-1:0]                tail_land_entry,
  output logic [ENTRY_BITS-1:0]                tail_land_prev,
  output logic [2:0]                           tail_land_flags,
  output logic                                 tail_land_error,
  output logic [1:0]                           refill_land_valid,
  output logic [1:0][QUEUE_BITS-1:0]           refill_land_queue,
  output logic [1:0][ENTRY_BITS-1:0]           refill_land_source,
  output logic [1:0][1:0]                      refill_land_epoch,
  output logic [1:0][ENTRY_BITS-1:0]           refill_land_next,
  output logic [1:0][2:0]                      refill_land_flags,
  output logic [1:0]                           refill_land_error,
  output logic                                 walk_land_valid,
  output logic [ENTRY_BITS-1:0]                walk_land_prev,
  output logic [2:0]                           walk_land_flags,
  output logic                                 walk_land_error,
  output logic [MACROS-1:0]                    pop_land_valid,
  output logic [MACROS-1:0][ENTRY_BITS-1:0]    pop_land_next,
  output logic [MACROS-1:0]                    pop_land_error,

  output logic [MACROS-1:0][4:0]               write_queue_count,
  output logic [1:0][5:0]                      read_queue_count,
  output logic                                 overflow
);

  localparam int WRITE_DEPTH = 16;
  localparam int READ_DEPTH = 32;
  localparam int WRITES = 3;
  localparam int ISSUES = 4;
  localparam int WORD_BITS = 7;

  localparam logic [1:0] KIND_TAIL = 2'd0;
  localparam logic [1:0] KIND_REFILL = 2'd1;
  localparam logic [1:0] KIND_WALK = 2'd2;
  localparam logic [1:0] KIND_POP = 2'd3;

  // Field images within one 32-bit half: next 14:0, prev 26:15, flags 30:27. Every write
  // carries the next field, and the own fields when own is set. Own flags hold only start,
  // so that field is rebuilt from it at the port.
  typedef struct packed {
    logic [WORD_BITS-1:0] word;
    logic                 half;
    logic                 own;
    logic                 start;
    logic [11:0]          prev;
    logic [14:0]          next;
  } write_t;

  function automatic logic [2:0] write_fields(input write_t slot);
    return {slot.own, slot.own, 1'b1};
  endfunction

  function automatic logic [30:0] write_image(input write_t slot);
    return {slot.start, 2'b00, slot.start, slot.prev, slot.next};
  endfunction

  typedef struct packed {
    logic [QUEUE_BITS-1:0]   queue;
    logic [ENTRY_BITS-4:0]   source;
    logic [1:0]              epoch;
  } refill_t;

  // parity and error injection on next fields of the enqueue writes
  logic                  inject_armed;
  logic [WRITES-1:0]     inject_here;
  write_t [WRITES-1:0]   incoming;

  always_comb begin
    logic armed;
    armed = inject_armed;
    for (int i = 0; i < WRITES; i++) begin
      inject_here[i] = armed && i < 2 && write_valid[i];
      if (inject_here[i]) begin
        armed = 1'b0;
      end
      incoming[i].word = write_entry[i][ENTRY_BITS-1:4];
      incoming[i].half = write_entry[i][3];
      incoming[i].own = write_own[i];
      incoming[i].start = write_start[i];
      incoming[i].prev = {write_parity[i][1], write_prev[i]};
      incoming[i].next = {write_parity[i][0] ^ inject_here[i], write_link_flags[i], write_pointer[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else begin
      inject_armed <= inject_parity || (inject_armed && inject_here == '0);
    end
  end

  // read request registers
  logic                     tail_request;
  logic [QUEUE_BITS-1:0]    tail_request_queue;
  logic [ENTRY_BITS-1:0]    tail_request_entry;
  logic                     walk_request;
  logic [ENTRY_BITS-1:0]    walk_request_entry;
  logic                     walk_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_request <= 1'b0;
      walk_request <= 1'b0;
    end else begin
      tail_request <= tail_issue_valid;
      walk_request <= walk_issue_valid || (walk_request && !walk_grant);
    end
  end

  always_ff @(posedge clk) begin
    tail_request_queue <= tail_issue_queue;
    tail_request_entry <= tail_issue_entry;
    if (walk_issue_valid) begin
      walk_request_entry <= walk_issue_entry;
    end
  end

  // tag pipelines: address register, macro output, read data register
  logic [2:0]                        tail_stage_valid;
  logic [2:0][QUEUE_BITS-1:0]        tail_stage_queue;
  logic [2:0][ENTRY_BITS-1:0]        tail_stage_entry;
  logic [1:0][2:0]                   refill_stage_valid;
  logic [1:0][2:0][2:0]              refill_stage_macro;
  refill_t [1:0][2:0]                refill_stage_tag;
  logic [2:0]                        walk_stage_valid;
  logic [2:0][2:0]                   walk_stage_macro;

  // arbitration
  logic [MACROS-1:0]                 tail_hit;
  logic [MACROS-1:0]                 refill_grant;
  logic [MACROS-1:0]                 walk_hit;
  logic [MACROS-1:0]                 write_overflow;
  logic [1:0]                        read_overflow;

  // Refill reads wait in one queue per half of the macros, so at most two are served a cycle
  // and no more than two land together. The head of a half goes unless a tail read has its
  // macro, or its landings held back and in flight could fill the landing buffer.
  typedef struct packed {
    refill_t    tag;
    logic [1:0] macro;
  } read_t;

  read_t                       read_slot [2][READ_DEPTH];
  logic [1:0][4:0]             read_head;
  logic [1:0][5:0]             read_fill;
  read_t [1:0]                 read_first;
  logic [1:0][2:0]             read_macro;
  logic [1:0]                  read_grant;
  logic [1:0]                  refill_room;

  function automatic logic [4:0] read_wrap(input logic [6:0] place);
    return place >= 7'(READ_DEPTH) ? 5'(place - 7'(READ_DEPTH)) : 5'(place);
  endfunction

  always_comb begin
    refill_grant = '0;
    for (int m = 0; m < MACROS; m++) begin
      tail_hit[m] = tail_request && tail_request_entry[2:0] == 3'(m);
    end
    for (int t = 0; t < 2; t++) begin
      refill_room[t] = 3'(refill_held[t]) + 3'(refill_stage_valid[t][0]) + 3'(refill_stage_valid[t][1])
                       + 3'(refill_stage_valid[t][2]) <= 3'd3;
      read_first[t] = read_slot[t][read_head[t]];
      read_macro[t] = {1'(t), read_first[t].macro};
      read_grant[t] = read_fill[t] != '0 && refill_room[t] && !tail_hit[read_macro[t]];
      refill_grant[read_macro[t]] = read_grant[t];
    end

    for (int m = 0; m < MACROS; m++) begin
      walk_hit[m] = walk_request && walk_request_entry[2:0] == 3'(m) && !tail_hit[m] && !refill_grant[m];
      pop_grant[m] = pop_request[m] && !tail_hit[m] && !refill_grant[m] && !walk_hit[m];
    end
    walk_grant = walk_hit != '0;
  end

  for (genvar t = 0; t < 2; t++) begin : g_read
    logic [ISSUES-1:0]      read_select;
    logic [ISSUES-1:0][2:0] read_rank;
    logic [2:0]             read_total;

    always_comb begin
      read_total = '0;
      for (int i = 0; i < ISSUES; i++) begin
        read_select[i] = refill_issue_valid[i] && refill_issue_source[i][2] == 1'(t);
        read_rank[i] = read_total;
        read_total = read_total + 3'(read_select[i]);
      end
    end

    assign read_overflow[t] = 7'(read_fill[t]) - 7'(read_grant[t]) + 7'(read_total) > 7'(READ_DEPTH);
    assign read_queue_count[t] = read_fill[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_head[t] <= '0;
        read_fill[t] <= '0;
      end else begin
        read_head[t] <= read_wrap(7'(read_head[t]) + 7'(read_grant[t]));
        if (read_overflow[t]) begin
          read_fill[t] <= 6'(READ_DEPTH);
        end else begin
          read_fill[t] <= read_fill[t] - 6'(read_grant[t]) + 6'(read_total);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < ISSUES; i++) begin
        if (read_select[i] && 7'(read_fill[t]) + 7'(read_rank[i]) < 7'(READ_DEPTH) + 7'(read_grant[t])) begin
          read_slot[t][read_wrap(7'(read_head[t]) + 7'(read_fill[t]) + 7'(read_rank[i]))] <= '{
            tag: '{
              queue: refill_issue_queue[i],
              source: refill_issue_source[i][ENTRY_BITS-1:3],
              epoch: refill_issue_epoch[i]
            },
            macro: refill_issue_source[i][1:0]
          };
        end
      end
    end
  end

  // advance the tag pipelines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_stage_valid <= '0;
      refill_stage_valid <= '0;
      walk_stage_valid <= '0;
    end else begin
      tail_stage_valid <= {tail_stage_valid[1:0], tail_request};
      walk_stage_valid <= {walk_stage_valid[1:0], walk_grant};
      for (int t = 0; t < 2; t++) begin
        refill_stage_valid[t] <= {refill_stage_valid[t][1:0], read_grant[t]};
      end
    end
  end

  always_ff @(posedge clk) begin
    tail_stage_queue <= {tail_stage_queue[1:0], tail_request_queue};
    tail_stage_entry <= {tail_stage_entry[1:0], tail_request_entry};
    walk_stage_macro[2:1] <= walk_stage_macro[1:0];
    walk_stage_macro[0] <= walk_request_entry[2:0];
    for (int t = 0; t < 2; t++) begin
      refill_stage_macro[t][2:1] <= refill_stage_macro[t][1:0];
      refill_stage_tag[t][2:1] <= refill_stage_tag[t][1:0];
      if (read_grant[t]) begin
        refill_stage_macro[t][0] <= read_macro[t];
        refill_stage_tag[t][0] <= read_first[t].tag;
      end
    end
  end

  logic [MACROS-1:0][14:0] data_next;
  logic [MACROS-1:0][11:0] data_prev;
  logic [MACROS-1:0][3:0]  data_flags;
  logic [MACROS-1:0]       data_valid;
  logic [MACROS-1:0][1:0]  data_kind;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    // write queue, oldest in slot 0
    write_t                   write_slot [WRITE_DEPTH];
    logic [4:0]               write_fill;
    logic [WRITES-1:0]        write_select;
    logic [WRITES-1:0][4:0]   write_place;
    logic [4:0]               write_kept;
    logic [2:0]               write_total;
    logic                     write_pop;

    // register in front of the macro write port
    logic                     port_write;
    logic [WORD_BITS-1:0]     port_write_word;
    logic [5:0]               port_write_mask;
    logic [30:0]              port_write_data;

    assign write_pop = write_fill != '0;
    assign write_kept = write_fill - 5'(write_pop);

    always_comb begin
      write_total = '0;
      for (int i = 0; i < WRITES; i++) begin
        write_select[i] = write_valid[i] && write_entry[i][2:0] == 3'(m);
        write_place[i] = write_kept + 5'(write_total);
        write_total = write_total + 3'(write_select[i]);
      end
    end

    assign write_overflow[m] = 6'(write_kept) + 6'(write_total) > 6'(WRITE_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_fill <= '0;
        port_write <= 1'b0;
      end else begin
        if (write_overflow[m]) begin
          write_fill <= 5'(WRITE_DEPTH);
        end else begin
          write_fill <= write_kept + 5'(write_total);
        end
        port_write <= write_pop;
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        if (write_pop && e < WRITE_DEPTH - 1) begin
          write_slot[e] <= write_slot[e + 1];
        end
        for (int i = 0; i < WRITES; i++) begin
          if (write_select[i] && write_place[i] == 5'(e)) begin
            write_slot[e] <= incoming[i];
          end
        end
      end
      if (write_pop) begin
        port_write_word <= write_slot[0].word;
        port_write_mask <= write_slot[0].half ? {write_fields(write_slot[0]), 3'b000}
                                              : {3'b000, write_fields(write_slot[0])};
        port_write_data <= write_image(write_slot[0]);
      end
    end

    assign write_queue_count[m] = write_fill;

    // address register
    logic                     port_read;
    logic [WORD_BITS-1:0]     port_read_word;
    logic                     port_read_half;
    logic [1:0]               port_read_kind;
    logic [ENTRY_BITS-1:0]    read_entry;
    logic [1:0]               read_kind;

    always_comb begin
      read_kind = KIND_POP;
      read_entry = pop_entry[m];
      if (tail_hit[m]) begin
        read_kind = KIND_TAIL;
        read_entry = tail_request_entry;
      end else if (refill_grant[m]) begin
        read_kind = KIND_REFILL;
        read_entry = {read_first[m / 4].tag.source, 3'(m)};
      end else if (walk_hit[m]) begin
        read_kind = KIND_WALK;
        read_entry = walk_request_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_read <= 1'b0;
      end else begin
        port_read <= tail_hit[m] || refill_grant[m] || walk_hit[m] || pop_grant[m];
      end
    end

    always_ff @(posedge clk) begin
      port_read_word <= read_entry[ENTRY_BITS-1:4];
      port_read_half <= read_entry[3];
      port_read_kind <= read_kind;
    end

    // Queued writes are forwarded to the read, the newest winning. The write in the port
    // register lands on the same edge as the read and is not seen by it, so it is forwarded
    // as the oldest.
    logic        forward_next_valid;
    logic        forward_prev_valid;
    logic        forward_flags_valid;
    logic [14:0] forward_next;
    logic [11:0] forward_prev;
    logic [3:0]  forward_flags;

    always_comb begin
      logic [WRITE_DEPTH:0]      same;
      logic [2:0][WRITE_DEPTH:0] newest;
      logic [2:0]                later;
      write_t                    queued;

      // entry WRITE_DEPTH stands for the port register
      for (int e = 0; e <= WRITE_DEPTH; e++) begin
        if (e < WRITE_DEPTH) begin
          queued = write_slot[e];
          same[e] = 5'(e) < write_fill && queued.word == port_read_word && queued.half == port_read_half;
        end else begin
          same[e] = port_write && port_write_word == port_read_word;
        end
      end
      later = '0;
      for (int e = WRITE_DEPTH - 1; e >= 0; e--) begin
        for (int f = 0; f < 3; f++) begin
          newest[f][e] = same[e] && (f == 0 || write_slot[e].own) && !later[f];
          later[f] = later[f] || (same[e] && (f == 0 || write_slot[e].own));
        end
      end
      for (int f = 0; f < 3; f++) begin
        newest[f][WRITE_DEPTH] = same[WRITE_DEPTH] && port_write_mask[3 * port_read_half + f] && !later[f];
      end

      forward_next_valid = newest[0] != '0;
      forward_prev_valid = newest[1] != '0;
      forward_flags_valid = newest[2] != '0;
      forward_next = newest[0][WRITE_DEPTH] ? port_write_data[14:0] : '0;
      forward_prev = newest[1][WRITE_DEPTH] ? port_write_data[26:15] : '0;
      forward_flags = newest[2][WRITE_DEPTH] ? port_write_data[30:27] : '0;
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        forward_next = forward_next | (newest[0][e] ? write_slot[e].next : '0);
        forward_prev = forward_prev | (newest[1][e] ? write_slot[e].prev : '0);
        forward_flags = forward_flags | (newest[2][e] ? {write_slot[e].start, 2'b00, write_slot[e].start} : '0);
      end
    end

    // macro output stage
    logic        macro_valid;
    logic        macro_half;
    logic [1:0]  macro_kind;
    logic [2:0]  macro_forward_valid;
    logic [14:0] macro_forward_next;
    logic [11:0] macro_forward_prev;
    logic [3:0]  macro_forward_flags;
    logic [63:0] macro_data;
    logic [31:0] macro_half_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_valid <= 1'b0;
      end else begin
        macro_valid <= port_read;
      end
    end

    always_ff @(posedge clk) begin
      macro_half <= port_read_half;
      macro_kind <= port_read_kind;
      macro_forward_valid <= {forward_flags_valid, forward_prev_valid, forward_next_valid} & {3{port_read}};
      macro_forward_next <= forward_next;
      macro_forward_prev <= forward_prev;
      macro_forward_flags <= forward_flags;
    end

    logic [63:0] port_mask;

    for (genvar h = 0; h < 2; h++) begin : g_mask
      assign port_mask[32 * h +: 15] = {15{port_write_mask[3 * h]}};
      assign port_mask[32 * h + 15 +: 12] = {12{port_write_mask[3 * h + 1]}};
      assign port_mask[32 * h + 27 +: 5] = {5{port_write_mask[3 * h + 2]}};
    end

    link_ram u_ram (
      .clk           (clk),
      .read_enable   (port_read),
      .read_address  (port_read_word),
      .read_data     (macro_data),
      .write_enable  (port_write),
      .write_address (port_write_word),
      .write_data    ({2{1'b0, port_write_data}}),
      .write_mask    (port_mask)
    );

    // read data register
    assign macro_half_data = macro_half ? macro_data[63:32] : macro_data[31:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_valid[m] <= 1'b0;
      end else begin
        data_valid[m] <= macro_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (macro_valid) begin
        data_kind[m] <= macro_kind;
        data_next[m] <= macro_forward_valid[0] ? macro_forward_next : macro_half_data[14:0];
        data_prev[m] <= macro_forward_valid[1] ? macro_forward_prev : macro_half_data[26:15];
        data_flags[m] <= macro_forward_valid[2] ? macro_forward_flags : macro_half_data[30:27];
      end
    end

    assign pop_land_valid[m] = data_valid[m] && data_kind[m] == KIND_POP;
    assign pop_land_next[m] = data_next[m][ENTRY_BITS-1:0];
    assign pop_land_error[m] = ^data_next[m];
  end

  // landings
  logic [2:0] tail_macro;
  logic [2:0] walk_macro;

  assign tail_macro = tail_stage_entry[2][2:0];
  assign tail_next_queue = tail_stage_queue[0];
  assign tail_land_valid = tail_stage_valid[2];
  assign tail_land_queue = tail_stage_queue[2];
  assign tail_land_entry = tail_stage_entry[2];
  assign tail_land_prev = data_prev[tail_macro][ENTRY_BITS-1:0];
  assign tail_land_flags = data_flags[tail_macro][2:0];
  assign tail_land_error = ^data_prev[tail_macro] || ^data_flags[tail_macro];

  for (genvar t = 0; t < 2; t++) begin : g_refill_land
    logic [2:0] macro;
    assign macro = refill_stage_macro[t][2];
    assign refill_next_valid[t] = refill_stage_valid[t][0];
    assign refill_next_queue[t] = refill_stage_tag[t][0].queue;
    assign refill_land_valid[t] = refill_stage_valid[t][2];
    assign refill_land_queue[t] = refill_stage_tag[t][2].queue;
    assign refill_land_source[t] = {refill_stage_tag[t][2].source, macro};
    assign refill_land_epoch[t] = refill_stage_tag[t][2].epoch;
    assign refill_land_next[t] = data_next[macro][ENTRY_BITS-1:0];
    assign refill_land_flags[t] = data_next[macro][13:11];
    assign refill_land_error[t] = ^data_next[macro];
  end

  assign walk_macro = walk_stage_macro[2];
  assign walk_land_valid = walk_stage_valid[2];
  assign walk_land_prev = data_prev[walk_macro][ENTRY_BITS-1:0];
  assign walk_land_flags = data_flags[walk_macro][2:0];
  assign walk_land_error = ^data_prev[walk_macro] || ^data_flags[walk_macro];

  assign overflow = write_overflow != '0 || read_overflow != '0;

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) write_overflow == '0)
    else $error("write queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) read_overflow == '0)
    else $error("refill read queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(walk_issue_valid && walk_request && !walk_grant))
    else $error("second walk read while one waits");
`endif

endmodule
