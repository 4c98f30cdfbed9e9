module bank_crossbar
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // selector decisions
  input  logic                              dec0_valid,
  input  logic [1:0]                        dec0_op,
  input  logic [1:0]                        dec0_bank,
  input  logic [QUEUE_BITS-1:0]             dec0_queue,
  input  logic                              dec0_start,
  input  logic                              dec0_end,
  input  logic                              dec0_admit,
  input  logic                              dec1_valid,
  input  logic [1:0]                        dec1_op,
  input  logic [1:0]                        dec1_bank,
  input  logic [QUEUE_BITS-1:0]             dec1_queue,
  input  logic                              dec1_start,
  input  logic                              dec1_end,
  input  logic                              dec1_admit,

  // enqueue slots of the banks
  output logic [BANKS-1:0]                  bank_enq0_valid,
  output logic [BANKS-1:0][1:0]             bank_enq0_op,
  output logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_enq0_queue,
  output logic [BANKS-1:0]                  bank_enq0_start,
  output logic [BANKS-1:0]                  bank_enq0_end,
  input  logic [BANKS-1:0]                  bank_enq0_rsp_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_enq0_rsp_entry,
  output logic [BANKS-1:0]                  bank_enq1_valid,
  output logic [BANKS-1:0][1:0]             bank_enq1_op,
  output logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_enq1_queue,
  output logic [BANKS-1:0]                  bank_enq1_start,
  output logic [BANKS-1:0]                  bank_enq1_end,
  input  logic [BANKS-1:0]                  bank_enq1_rsp_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_enq1_rsp_entry,

  // enqueue responses to the west edge
  output logic                              enq_response0_valid,
  output logic                              enq_response0_admit,
  output logic [CELL_BITS-1:0]              enq_response0_cell,
  output logic                              enq_response1_valid,
  output logic                              enq_response1_admit,
  output logic [CELL_BITS-1:0]              enq_response1_cell,

  // queue table issues
  input  logic                              answer0_valid,
  input  logic                              issue0_valid,
  input  logic [QUEUE_BITS-1:0]             issue0_queue,
  input  logic [1:0]                        issue0_bank,
  input  logic                              answer1_valid,
  input  logic                              issue1_valid,
  input  logic [QUEUE_BITS-1:0]             issue1_queue,
  input  logic [1:0]                        issue1_bank,

  // dequeue slots of the banks
  output logic [BANKS-1:0]                  bank_deq0_valid,
  output logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_deq0_queue,
  input  logic [BANKS-1:0]                  bank_deq0_rsp_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_deq0_rsp_entry,
  input  logic [BANKS-1:0]                  bank_deq0_rsp_start,
  input  logic [BANKS-1:0]                  bank_deq0_rsp_end,
  input  logic [BANKS-1:0]                  bank_deq0_rsp_trunc,
  input  logic [BANKS-1:0]                  bank_deq0_rsp_error,
  output logic [BANKS-1:0]                  bank_deq1_valid,
  output logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_deq1_queue,
  input  logic [BANKS-1:0]                  bank_deq1_rsp_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_deq1_rsp_entry,
  input  logic [BANKS-1:0]                  bank_deq1_rsp_start,
  input  logic [BANKS-1:0]                  bank_deq1_rsp_end,
  input  logic [BANKS-1:0]                  bank_deq1_rsp_trunc,
  input  logic [BANKS-1:0]                  bank_deq1_rsp_error,

  // dequeue responses to the east edge
  output logic                              deq_response0_valid,
  output logic                              deq_response0_empty,
  output logic [CELL_BITS-1:0]              deq_response0_cell,
  output logic                              deq_response0_start,
  output logic                              deq_response0_end,
  output logic                              deq_response0_error,
  output logic                              deq_response1_valid,
  output logic                              deq_response1_empty,
  output logic [CELL_BITS-1:0]              deq_response1_cell,
  output logic                              deq_response1_start,
  output logic                              deq_response1_end,
  output logic                              deq_response1_error,

  // pushout slots
  input  logic [BANKS-1:0]                  select_push_valid,
  input  logic [BANKS-1:0][1:0]             select_push_op,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]  select_push_queue,
  output logic [BANKS-1:0]                  bank_push_valid,
  output logic [BANKS-1:0][1:0]             bank_push_op,
  output logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_push_queue,

  // walk results and freed entries
  input  logic [BANKS-1:0]                  bank_walk_done,
  input  logic [BANKS-1:0]                  bank_walk_found,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_walk_depth,
  input  logic [BANKS-1:0][1:0]             bank_freed_count,
  output logic [BANKS-1:0]                  select_walk_done,
  output logic [BANKS-1:0]                  select_walk_found,
  output logic [BANKS-1:0][ENTRY_BITS-1:0]  select_walk_depth,
  output logic [BANKS-1:0][1:0]             select_freed_count,

  // holds
  input  logic [BANKS-1:0]                  bank_hold_ingress,
  input  logic [BANKS-1:0]                  bank_hold_egress,
  output logic                              hold_ingress,
  output logic                              hold_egress
);

  localparam int ENQUEUE_DELAY = 4;
  localparam int DEQUEUE_DELAY = 4;

  logic [1:0]                               dec_operation;
  logic [1:0]                               dec_admit;
  logic [1:0][1:0]                          dec_bank;

  logic [1:0][ENQUEUE_DELAY-1:0]            enqueue_delay_valid;
  logic [1:0][ENQUEUE_DELAY-1:0]            enqueue_delay_admit;
  logic [1:0][ENQUEUE_DELAY-1:0][1:0]       enqueue_delay_bank;

  logic [1:0]                               issue_answer;
  logic [1:0]                               issue_valid;
  logic [1:0][1:0]                          issue_bank;
  logic [1:0][DEQUEUE_DELAY-1:0]            dequeue_delay_valid;
  logic [1:0][DEQUEUE_DELAY-1:0]            dequeue_delay_issued;
  logic [1:0][DEQUEUE_DELAY-1:0][1:0]       dequeue_delay_bank;

  logic [1:0]                               enqueue_last_admit;
  logic [1:0][1:0]                          enqueue_last_bank;
  logic [1:0][ENTRY_BITS-1:0]               enqueue_entry;
  logic [1:0]                               enqueue_answered;

  logic [1:0]                               dequeue_last_issued;
  logic [1:0][1:0]                          dequeue_last_bank;
  logic [1:0][ENTRY_BITS-1:0]               dequeue_entry;
  logic [1:0]                               dequeue_start;
  logic [1:0]                               dequeue_end;
  logic [1:0]                               dequeue_error;
  logic [1:0]                               dequeue_answered;

  assign dec_operation[0] = dec0_valid & ((dec0_op == ENQ_OP_LINK) | (dec0_op == ENQ_OP_MARK));
  assign dec_operation[1] = dec1_valid & ((dec1_op == ENQ_OP_LINK) | (dec1_op == ENQ_OP_MARK));
  assign dec_admit[0] = dec0_valid & dec0_admit;
  assign dec_admit[1] = dec1_valid & dec1_admit;
  assign dec_bank[0] = dec0_bank;
  assign dec_bank[1] = dec1_bank;

  // enqueue request registers, edge 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enq0_valid <= '0;
      bank_enq1_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_enq0_valid[bank] <= dec_operation[0] & (dec0_bank == 2'(bank));
        bank_enq1_valid[bank] <= dec_operation[1] & (dec1_bank == 2'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_enqueue_slot
    logic                       slot_clk;
    logic [1:0][1:0]            slot_op;
    logic [1:0][QUEUE_BITS-1:0] slot_queue;
    logic [1:0]                 slot_start;
    logic [1:0]                 slot_end;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((dec_operation[0] & (dec0_bank == 2'(bank))) | (dec_operation[1] & (dec1_bank == 2'(bank)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_op[0] <= dec0_op;
      slot_queue[0] <= dec0_queue;
      slot_start[0] <= dec0_start;
      slot_end[0] <= dec0_end;
      slot_op[1] <= dec1_op;
      slot_queue[1] <= dec1_queue;
      slot_start[1] <= dec1_start;
      slot_end[1] <= dec1_end;
    end

    assign bank_enq0_op[bank] = slot_op[0];
    assign bank_enq0_queue[bank] = slot_queue[0];
    assign bank_enq0_start[bank] = slot_start[0];
    assign bank_enq0_end[bank] = slot_end[0];
    assign bank_enq1_op[bank] = slot_op[1];
    assign bank_enq1_queue[bank] = slot_queue[1];
    assign bank_enq1_start[bank] = slot_start[1];
    assign bank_enq1_end[bank] = slot_end[1];
  end

  // every decision, dropped or not, runs down this line to the response
  // register, so drops come out at the latency of links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_delay_valid <= '0;
      enqueue_delay_admit <= '0;
    end else begin
      for (int link = 0; link < 2; link++) begin
        enqueue_delay_valid[link] <= {enqueue_delay_valid[link][ENQUEUE_DELAY-2:0], link == 0 ? dec0_valid : dec1_valid};
        enqueue_delay_admit[link] <= {enqueue_delay_admit[link][ENQUEUE_DELAY-2:0], dec_admit[link]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      enqueue_delay_bank[link] <= {enqueue_delay_bank[link][ENQUEUE_DELAY-2:0], dec_bank[link]};
    end
  end

  // enqueue response register, edge 8
  for (genvar link = 0; link < 2; link++) begin : g_enqueue_response
    assign enqueue_last_admit[link] = enqueue_delay_valid[link][ENQUEUE_DELAY-1] & enqueue_delay_admit[link][ENQUEUE_DELAY-1];
    assign enqueue_last_bank[link] = enqueue_delay_bank[link][ENQUEUE_DELAY-1];
  end

  assign enqueue_entry[0] = bank_enq0_rsp_entry[enqueue_last_bank[0]];
  assign enqueue_entry[1] = bank_enq1_rsp_entry[enqueue_last_bank[1]];
  assign enqueue_answered[0] = bank_enq0_rsp_valid[enqueue_last_bank[0]];
  assign enqueue_answered[1] = bank_enq1_rsp_valid[enqueue_last_bank[1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_response0_valid <= 1'b0;
      enq_response0_admit <= 1'b0;
      enq_response0_cell <= '0;
      enq_response1_valid <= 1'b0;
      enq_response1_admit <= 1'b0;
      enq_response1_cell <= '0;
    end else begin
      enq_response0_valid <= enqueue_delay_valid[0][ENQUEUE_DELAY-1];
      enq_response0_admit <= enqueue_last_admit[0];
      enq_response0_cell <= enqueue_last_admit[0] ? {enqueue_last_bank[0], enqueue_entry[0]} : '0;
      enq_response1_valid <= enqueue_delay_valid[1][ENQUEUE_DELAY-1];
      enq_response1_admit <= enqueue_last_admit[1];
      enq_response1_cell <= enqueue_last_admit[1] ? {enqueue_last_bank[1], enqueue_entry[1]} : '0;
    end
  end

  // dequeue request registers, edge 3
  assign issue_answer = {answer1_valid, answer0_valid};
  assign issue_valid = {issue1_valid, issue0_valid};
  assign issue_bank[0] = issue0_bank;
  assign issue_bank[1] = issue1_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_deq0_valid <= '0;
      bank_deq1_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_deq0_valid[bank] <= issue0_valid & (issue0_bank == 2'(bank));
        bank_deq1_valid[bank] <= issue1_valid & (issue1_bank == 2'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_dequeue_slot
    logic                       slot_clk;
    logic [1:0][QUEUE_BITS-1:0] slot_queue;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((issue0_valid & (issue0_bank == 2'(bank))) | (issue1_valid & (issue1_bank == 2'(bank)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_queue[0] <= issue0_queue;
      slot_queue[1] <= issue1_queue;
    end

    assign bank_deq0_queue[bank] = slot_queue[0];
    assign bank_deq1_queue[bank] = slot_queue[1];
  end

  // requests that found the queue not dequeueable are answered from here
  // at the latency of a bank round trip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_delay_valid <= '0;
      dequeue_delay_issued <= '0;
    end else begin
      for (int link = 0; link < 2; link++) begin
        dequeue_delay_valid[link] <= {dequeue_delay_valid[link][DEQUEUE_DELAY-2:0], issue_answer[link]};
        dequeue_delay_issued[link] <= {dequeue_delay_issued[link][DEQUEUE_DELAY-2:0], issue_valid[link]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      dequeue_delay_bank[link] <= {dequeue_delay_bank[link][DEQUEUE_DELAY-2:0], issue_bank[link]};
    end
  end

  // dequeue response register, edge 7
  for (genvar link = 0; link < 2; link++) begin : g_dequeue_response
    assign dequeue_last_issued[link] = dequeue_delay_valid[link][DEQUEUE_DELAY-1] & dequeue_delay_issued[link][DEQUEUE_DELAY-1];
    assign dequeue_last_bank[link] = dequeue_delay_bank[link][DEQUEUE_DELAY-1];
  end

  assign dequeue_entry[0] = bank_deq0_rsp_entry[dequeue_last_bank[0]];
  assign dequeue_start[0] = bank_deq0_rsp_start[dequeue_last_bank[0]];
  assign dequeue_end[0] = bank_deq0_rsp_end[dequeue_last_bank[0]];
  assign dequeue_error[0] = bank_deq0_rsp_trunc[dequeue_last_bank[0]] | bank_deq0_rsp_error[dequeue_last_bank[0]];
  assign dequeue_answered[0] = bank_deq0_rsp_valid[dequeue_last_bank[0]];
  assign dequeue_entry[1] = bank_deq1_rsp_entry[dequeue_last_bank[1]];
  assign dequeue_start[1] = bank_deq1_rsp_start[dequeue_last_bank[1]];
  assign dequeue_end[1] = bank_deq1_rsp_end[dequeue_last_bank[1]];
  assign dequeue_error[1] = bank_deq1_rsp_trunc[dequeue_last_bank[1]] | bank_deq1_rsp_error[dequeue_last_bank[1]];
  assign dequeue_answered[1] = bank_deq1_rsp_valid[dequeue_last_bank[1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_response0_valid <= 1'b0;
      deq_response0_empty <= 1'b0;
      deq_response0_cell <= '0;
      deq_response0_start <= 1'b0;
      deq_response0_end <= 1'b0;
      deq_response0_error <= 1'b0;
      deq_response1_valid <= 1'b0;
      deq_response1_empty <= 1'b0;
      deq_response1_cell <= '0;
      deq_response1_start <= 1'b0;
      deq_response1_end <= 1'b0;
      deq_response1_error <= 1'b0;
    end else begin
      deq_response0_valid <= dequeue_delay_valid[0][DEQUEUE_DELAY-1];
      deq_response0_empty <= dequeue_delay_valid[0][DEQUEUE_DELAY-1] & ~dequeue_last_issued[0];
      deq_response0_cell <= dequeue_last_issued[0] ? {dequeue_last_bank[0], dequeue_entry[0]} : '0;
      deq_response0_start <= dequeue_last_issued[0] & dequeue_start[0];
      deq_response0_end <= dequeue_last_issued[0] & dequeue_end[0];
      deq_response0_error <= dequeue_last_issued[0] & dequeue_error[0];
      deq_response1_valid <= dequeue_delay_valid[1][DEQUEUE_DELAY-1];
      deq_response1_empty <= dequeue_delay_valid[1][DEQUEUE_DELAY-1] & ~dequeue_last_issued[1];
      deq_response1_cell <= dequeue_last_issued[1] ? {dequeue_last_bank[1], dequeue_entry[1]} : '0;
      deq_response1_start <= dequeue_last_issued[1] & dequeue_start[1];
      deq_response1_end <= dequeue_last_issued[1] & dequeue_end[1];
      deq_response1_error <= dequeue_last_issued[1] & dequeue_error[1];
    end
  end

  // pushout slot registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_push_valid <= '0;
    end else begin
      bank_push_valid <= select_push_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_push_op <= select_push_op;
    bank_push_queue <= select_push_queue;
  end

  // walk results, freed entries and holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_walk_done <= '0;
      select_freed_count <= '0;
      hold_ingress <= 1'b0;
      hold_egress <= 1'b0;
    end else begin
      select_walk_done <= bank_walk_done;
      select_freed_count <= bank_freed_count;
      hold_ingress <= |bank_hold_ingress;
      hold_egress <= |bank_hold_egress;
    end
  end

  always_ff @(posedge clk) begin
    select_walk_found <= bank_walk_found;
    select_walk_depth <= bank_walk_depth;
  end

  // a bank answers every operation the crossbar expects back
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

  a_enqueue_answered0 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) enqueue_last_admit[0] |-> enqueue_answered[0]);
  a_enqueue_answered1 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) enqueue_last_admit[1] |-> enqueue_answered[1]);
  a_dequeue_answered0 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) dequeue_last_issued[0] |-> dequeue_answered[0]);
  a_dequeue_answered1 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) dequeue_last_issued[1] |-> dequeue_answered[1]);
`endif

endmodule
