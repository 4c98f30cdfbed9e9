module queue_table
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // dequeue requests from the east edge
  input  logic                              request0_valid,
  input  logic [7:0]                        request0_queue,
  input  logic                              request1_valid,
  input  logic [7:0]                        request1_queue,
  input  logic [QUEUES/16-1:0]              request0_group,
  input  logic [15:0]                       request0_member,
  input  logic [QUEUES/16-1:0]              request1_group,
  input  logic [15:0]                       request1_member,

  // issue decisions
  output logic                              answer0_valid,
  output logic                              issue0_valid,
  output logic [QUEUE_BITS-1:0]             issue0_queue,
  output logic [1:0]                        issue0_bank,
  output logic                              answer1_valid,
  output logic                              issue1_valid,
  output logic [QUEUE_BITS-1:0]             issue1_queue,
  output logic [1:0]                        issue1_bank,

  // count changes sent with the selector's decisions
  input  logic                              dec0_valid,
  input  logic [QUEUE_BITS-1:0]             dec0_queue,
  input  logic [1:0]                        dec0_count_inc,
  input  logic                              dec1_valid,
  input  logic [QUEUE_BITS-1:0]             dec1_queue,
  input  logic [1:0]                        dec1_count_inc,

  // credits returned by the banks
  input  logic [BANKS-1:0]                  enq0_rsp_valid,
  input  logic [BANKS-1:0]                  enq0_rsp_ready,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]  enq0_rsp_queue,
  input  logic [BANKS-1:0]                  enq1_rsp_valid,
  input  logic [BANKS-1:0]                  enq1_rsp_ready,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]  enq1_rsp_queue,
  input  logic [BANKS-1:0]                  credit0_valid,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]  credit0_queue,
  input  logic [BANKS-1:0]                  credit1_valid,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]  credit1_queue,

  // pushout claim
  input  logic                              claim_valid,
  input  logic [QUEUE_BITS-1:0]             claim_queue,
  input  logic [CELL_BITS-1:0]              claim_length,
  output logic                              claim_ack_valid,
  output logic                              claim_ack_accept,

  output logic [QUEUES-1:0]                 nonempty
);

  localparam int EVENTS = 4 * BANKS;
  localparam int GROUPS = QUEUES / 16;
  localparam int GROUP_BITS = QUEUE_BITS - 4;
  localparam int PORT_QUEUES = 1 << $bits(request0_queue);

  logic [1:0]                               increment_valid;
  logic [1:0][QUEUE_BITS-1:0]               increment_queue;
  logic [1:0][1:0]                          increment_amount;
  logic [1:0][GROUPS-1:0][1:0]              increment_share;
  logic [1:0][15:0]                         increment_member;

  logic [EVENTS-1:0][GROUPS-1:0]            event_group;
  logic [EVENTS-1:0][15:0]                  event_member;

  logic                                     claim_pending;
  logic [QUEUE_BITS-1:0]                    claim_pending_queue;
  logic [CELL_BITS-1:0]                     claim_pending_length;
  logic [GROUPS-1:0]                        claim_pending_group;
  logic [15:0]                              claim_pending_member;
  logic [COUNT_BITS-1:0]                    claim_pending_count;
  logic                                     claim_pending_ready;
  logic                                     claim_pending_second;
  logic                                     claim_pending_issued0;
  logic                                     claim_pending_issued1;
  logic [1:0]                               claim_pending_issues;
  logic [2:0]                               claim_pending_added;
  logic [2:0]                               claim_pending_next;

  logic                                     claim_stage_valid;
  logic [QUEUE_BITS-1:0]                    claim_stage_queue;
  logic signed [COUNT_BITS:0]               claim_stage_margin;
  logic [1:0]                               claim_stage_issues;
  logic [2:0]                               claim_stage_added;
  logic [2:0]                               claim_stage_next;
  logic [GROUPS-1:0]                        claim_stage_group;
  logic [15:0]                              claim_stage_member;

  logic [QUEUES-1:0][COUNT_BITS-1:0]        row_count;
  logic [QUEUES-1:0][1:0]                   row_pointer;
  logic [QUEUES-1:0]                        row_ready;
  logic [QUEUES-1:0]                        row_second;

  logic [1:0]                               request_in_range;
  logic [QUEUE_BITS-1:0]                    request0_index;
  logic [QUEUE_BITS-1:0]                    request1_index;
  logic                                     same_queue;
  logic                                     issue0;
  logic                                     issue1;
  logic [1:0]                               bank0;
  logic [1:0]                               bank1;

  logic                                     claim_ready;
  logic                                     claim_second;
  logic                                     claim_issued0;
  logic                                     claim_issued1;
  logic [1:0]                               claim_issues;
  logic [2:0]                               claim_enough;
  logic [2:0][COUNT_BITS-1:0]               claim_choice;
  logic [2:0]                               claim_nonzero;
  logic [2:0]                               claim_several;
  logic                                     claim_accept;

  // Increments are registered once before use. The amount is kept once
  // for each group of sixteen rows, which shortens its fan-out into the
  // row adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_valid <= '0;
      increment_share <= '0;
    end else begin
      increment_valid[0] <= dec0_valid & (dec0_count_inc != 2'd0);
      increment_valid[1] <= dec1_valid & (dec1_count_inc != 2'd0);
      for (int group = 0; group < GROUPS; group++) begin
        increment_share[0][group] <= dec0_valid && dec0_queue[QUEUE_BITS-1:4] == GROUP_BITS'(group) ? dec0_count_inc : 2'd0;
        increment_share[1][group] <= dec1_valid && dec1_queue[QUEUE_BITS-1:4] == GROUP_BITS'(group) ? dec1_count_inc : 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    increment_queue[0] <= dec0_queue;
    increment_amount[0] <= dec0_count_inc;
    increment_queue[1] <= dec1_queue;
    increment_amount[1] <= dec1_count_inc;
    for (int member = 0; member < 16; member++) begin
      increment_member[0][member] <= dec0_queue[3:0] == 4'(member);
      increment_member[1][member] <= dec1_queue[3:0] == 4'(member);
    end
  end

  // credit events are registered once before use, as two one-hot halves of
  // the queue number, so each row finds its own with one gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_group <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int group = 0; group < GROUPS; group++) begin
          event_group[4*bank + 0][group] <= enq0_rsp_valid[bank] & enq0_rsp_ready[bank]
                                          & (enq0_rsp_queue[bank][QUEUE_BITS-1:4] == GROUP_BITS'(group));
          event_group[4*bank + 1][group] <= enq1_rsp_valid[bank] & enq1_rsp_ready[bank]
                                          & (enq1_rsp_queue[bank][QUEUE_BITS-1:4] == GROUP_BITS'(group));
          event_group[4*bank + 2][group] <= credit0_valid[bank]
                                          & (credit0_queue[bank][QUEUE_BITS-1:4] == GROUP_BITS'(group));
          event_group[4*bank + 3][group] <= credit1_valid[bank]
                                          & (credit1_queue[bank][QUEUE_BITS-1:4] == GROUP_BITS'(group));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int member = 0; member < 16; member++) begin
        event_member[4*bank + 0][member] <= enq0_rsp_queue[bank][3:0] == 4'(member);
        event_member[4*bank + 1][member] <= enq1_rsp_queue[bank][3:0] == 4'(member);
        event_member[4*bank + 2][member] <= credit0_queue[bank][3:0] == 4'(member);
        event_member[4*bank + 3][member] <= credit1_queue[bank][3:0] == 4'(member);
      end
    end
  end

  // issue decision for the output registers, which each row also takes
  // for itself below
  if (QUEUES < PORT_QUEUES) begin : g_range_check
    assign request_in_range[0] = request0_queue < 8'(QUEUES);
    assign request_in_range[1] = request1_queue < 8'(QUEUES);
  end else begin : g_range_full
    assign request_in_range = 2'b11;
  end

  assign request0_index = request0_queue[QUEUE_BITS-1:0];
  assign request1_index = request1_queue[QUEUE_BITS-1:0];
  assign same_queue = request0_queue == request1_queue;

  assign issue0 = request0_valid & request_in_range[0] & row_ready[request0_index];
  assign bank0 = row_pointer[request0_index];

  always_comb begin
    issue1 = request1_valid & request_in_range[1] & row_ready[request1_index];
    bank1 = row_pointer[request1_index];
    if (same_queue && issue0) begin
      issue1 = request1_valid & row_second[request1_index];
      bank1 = row_pointer[request1_index] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer0_valid <= 1'b0;
      issue0_valid <= 1'b0;
      answer1_valid <= 1'b0;
      issue1_valid <= 1'b0;
    end else begin
      answer0_valid <= request0_valid;
      issue0_valid <= issue0;
      answer1_valid <= request1_valid;
      issue1_valid <= issue1;
    end
  end

  always_ff @(posedge clk) begin
    issue0_queue <= request0_index;
    issue0_bank <= bank0;
    issue1_queue <= request1_index;
    issue1_bank <= bank1;
  end

  // claims take two cycles. The first reads the claimed row, takes the
  // length off and notes what changes the row in that cycle. The second
  // rebuilds the count from those and decides. The selector keeps one claim
  // outstanding, so a claim never meets the one before it here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_pending <= 1'b0;
      claim_pending_group <= '0;
      claim_stage_valid <= 1'b0;
      claim_stage_group <= '0;
    end else begin
      claim_pending <= claim_valid;
      for (int group = 0; group < GROUPS; group++) begin
        claim_pending_group[group] <= claim_valid & (claim_queue[QUEUE_BITS-1:4] == GROUP_BITS'(group));
      end
      claim_stage_valid <= claim_pending;
      claim_stage_group <= claim_pending_group;
    end
  end

  // the claimed row, read through its one-hot select
  always_comb begin
    claim_pending_count = '0;
    claim_pending_ready = 1'b0;
    claim_pending_second = 1'b0;
    for (int row = 0; row < QUEUES; row++) begin
      if (claim_pending_group[row / 16] && claim_pending_member[row % 16]) begin
        claim_pending_count = claim_pending_count | row_count[row];
        claim_pending_ready = claim_pending_ready | row_ready[row];
        claim_pending_second = claim_pending_second | row_second[row];
      end
    end
  end

  assign claim_pending_issued0 = request0_valid & (request0_queue == 8'(claim_pending_queue)) & claim_pending_ready;
  assign claim_pending_issued1 = request1_valid & (request1_queue == 8'(claim_pending_queue))
                               & (claim_pending_issued0 ? claim_pending_second : claim_pending_ready);

  // changes to the row in this cycle, and the increments it takes in the
  // next one, which arrive now from the selector
  assign claim_pending_issues = 2'(claim_pending_issued0) + 2'(claim_pending_issued1);

  always_comb begin
    claim_pending_added = '0;
    if (increment_valid[0] && increment_queue[0] == claim_pending_queue) begin
      claim_pending_added = claim_pending_added + 3'(increment_amount[0]);
    end
    if (increment_valid[1] && increment_queue[1] == claim_pending_queue) begin
      claim_pending_added = claim_pending_added + 3'(increment_amount[1]);
    end
    claim_pending_next = '0;
    if (dec0_valid && dec0_queue == claim_pending_queue) begin
      claim_pending_next = claim_pending_next + 3'(dec0_count_inc);
    end
    if (dec1_valid && dec1_queue == claim_pending_queue) begin
      claim_pending_next = claim_pending_next + 3'(dec1_count_inc);
    end
  end

  always_ff @(posedge clk) begin
    claim_pending_queue <= claim_queue;
    claim_pending_length <= claim_length;
    claim_stage_queue <= claim_pending_queue;
    claim_stage_margin <= {1'b0, claim_pending_count} - (COUNT_BITS+1)'(claim_pending_length);
    claim_stage_issues <= claim_pending_issues;
    claim_stage_added <= claim_pending_added;
    claim_stage_next <= claim_pending_next;
    for (int member = 0; member < 16; member++) begin
      claim_pending_member[member] <= claim_queue[3:0] == 4'(member);
    end
    claim_stage_member <= claim_pending_member;
  end

  // issues to the claimed queue, found from its row as the row does
  assign claim_ready = row_ready[claim_stage_queue];
  assign claim_second = row_second[claim_stage_queue];
  assign claim_issued0 = request0_valid & (request0_queue == 8'(claim_stage_queue)) & claim_ready;
  assign claim_issued1 = request1_valid & (request1_queue == 8'(claim_stage_queue)) & (claim_issued0 ? claim_second : claim_ready);
  assign claim_issues = 2'(claim_issued0) + 2'(claim_issued1);

  // for each issue total, the count after the issues and before the
  // increments, less the length, decides, and the count after both, less
  // the length, is what the row takes
  for (genvar issues = 0; issues < 3; issues++) begin : g_claim
    logic signed [4:0]          change;
    logic signed [4:0]          total;
    logic signed [COUNT_BITS:0] left;
    logic [COUNT_BITS:0]        kept;

    assign change = 5'(claim_stage_added) - 5'(claim_stage_issues) - 5'(issues);
    assign total = change + 5'(claim_stage_next);
    assign left = claim_stage_margin + (COUNT_BITS+1)'(change);
    assign kept = claim_stage_margin + (COUNT_BITS+1)'(total);
    assign claim_enough[issues] = ~left[COUNT_BITS];
    assign claim_choice[issues] = kept[COUNT_BITS-1:0];
    assign claim_nonzero[issues] = kept[COUNT_BITS-1:0] != '0;
    assign claim_several[issues] = kept[COUNT_BITS-1:1] != '0;
  end

  assign claim_accept = claim_stage_valid & claim_enough[claim_issues];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_ack_valid <= 1'b0;
      claim_ack_accept <= 1'b0;
    end else begin
      claim_ack_valid <= claim_stage_valid;
      claim_ack_accept <= claim_accept;
    end
  end

  // queue rows
  for (genvar row = 0; row < QUEUES; row++) begin : g_row
    localparam int GROUP = row / 16;
    localparam int MEMBER = row % 16;

    logic [COUNT_BITS-1:0]        count;
    logic [1:0]                   pointer;
    logic [BANKS-1:0][1:0]        credit;
    logic                         ready;
    logic                         second;
    logic                         row_clk;
    logic                         row_enable;

    logic                         request_hit0;
    logic                         request_hit1;
    logic                         increment_hit0;
    logic                         increment_hit1;
    logic                         claim_hit;
    logic [EVENTS-1:0]            event_hit;
    logic [2:0]                   increment;
    logic [3:0]                   count_equal;
    logic [BANKS-1:0]             usable;
    logic [BANKS-1:0][1:0]        credit_kept;
    logic [BANKS-1:0][1:0]        credit_taken;
    logic [2:0][COUNT_BITS-1:0]   count_choice;
    logic [2:0]                   ready_choice;
    logic [2:0]                   second_choice;

    logic                         issued0;
    logic                         issued1;
    logic [1:0]                   issue_count;
    logic [BANKS-1:0]             taken;

    assign request_hit0 = request0_group[GROUP] & request0_member[MEMBER];
    assign request_hit1 = request1_group[GROUP] & request1_member[MEMBER];
    assign increment_hit0 = (increment_share[0][GROUP] != 2'd0) & increment_member[0][MEMBER];
    assign increment_hit1 = (increment_share[1][GROUP] != 2'd0) & increment_member[1][MEMBER];
    assign claim_hit = claim_stage_group[GROUP] & claim_stage_member[MEMBER];

    for (genvar index = 0; index < EVENTS; index++) begin : g_event
      assign event_hit[index] = event_group[index][GROUP] & event_member[index][MEMBER];
    end

    // the gate opens on any request for the row, issued or not, to keep the
    // issue decision off the enable path
    assign row_enable = ~rst_n | request_hit0 | request_hit1 | increment_hit0
                      | increment_hit1 | claim_hit | (|event_hit);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    assign row_ready[row] = ready;
    assign row_second[row] = second;
    assign row_count[row] = count;
    assign row_pointer[row] = pointer;

    // every result is formed for 0, 1 and 2 issues before the issues are
    // known. k issues take a credit from each of banks pointer to
    // pointer + k - 1 and leave bank pointer + k next.
    assign increment = (increment_member[0][MEMBER] ? 3'(increment_share[0][GROUP]) : 3'd0)
                     + (increment_member[1][MEMBER] ? 3'(increment_share[1][GROUP]) : 3'd0);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
      logic [2:0] added;
      logic [2:0] total;

      assign added = 3'(event_hit[4*bank + 0]) + 3'(event_hit[4*bank + 1])
                   + 3'(event_hit[4*bank + 2]) + 3'(event_hit[4*bank + 3]);
      assign total = 3'(credit[bank]) + added;
      assign usable[bank] = total != 3'd0;
      assign credit_kept[bank] = total >= 3'd2 ? 2'd2 : total[1:0];
      assign credit_taken[bank] = total >= 3'd3 ? 2'd2 : 2'(total - 3'd1);
    end

    // whether the new count is 0 or 1 comes from the old count against
    // small values, not from the sum, to keep the adder off this path
    for (genvar value = 0; value < 4; value++) begin : g_equal
      assign count_equal[value] = count == COUNT_BITS'(value);
    end

    for (genvar issues = 0; issues < 3; issues++) begin : g_choice
      logic [COUNT_BITS-1:0] plain;
      logic                  plain_zero;
      logic                  plain_small;
      logic                  claimed;

      always_comb begin
        plain_zero = 1'b0;
        plain_small = 1'b0;
        for (int added = 0; added <= issues; added++) begin
          if (increment == 3'(added)) begin
            plain_zero = count_equal[issues - added];
            plain_small = count_equal[issues - added] | count_equal[issues - added + 1];
          end
        end
        if (increment == 3'(issues + 1)) begin
          plain_small = count_equal[0];
        end
      end

      assign plain = count + COUNT_BITS'(increment) - COUNT_BITS'(issues);
      assign claimed = claim_hit & claim_enough[issues];
      assign count_choice[issues] = claimed ? claim_choice[issues] : plain;
      assign ready_choice[issues] = (claimed ? claim_nonzero[issues] : ~plain_zero) & usable[pointer + 2'(issues)];
      assign second_choice[issues] = (claimed ? claim_several[issues] : ~plain_small) & usable[pointer + 2'(issues + 1)];
    end

    // issues to this row, link 0 first
    assign issued0 = request_hit0 & ready;
    assign issued1 = request_hit1 & (issued0 ? second : ready);
    assign issue_count = 2'(issued0) + 2'(issued1);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_taken
      assign taken[bank] = 2'(bank - pointer) < issue_count;
    end

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        count <= '0;
        pointer <= 2'(row % BANKS);
        credit <= '0;
        ready <= 1'b0;
        second <= 1'b0;
      end else begin
        count <= count_choice[issue_count];
        pointer <= pointer + issue_count;
        for (int bank = 0; bank < BANKS; bank++) begin
          credit[bank] <= taken[bank] ? credit_taken[bank] : credit_kept[bank];
        end
        ready <= ready_choice[issue_count];
        second <= second_choice[issue_count];
      end
    end
  end

  assign nonempty = row_ready;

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

  a_one_claim : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) claim_valid |-> !claim_pending && !claim_stage_valid);
`endif

endmodule
