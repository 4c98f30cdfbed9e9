module occupancy_counters
  import mmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // links decided in the previous cycle, with their queues one-hot
  input  logic                                  link0_valid,
  input  logic [QUEUES-1:0]                     link0_select,
  input  logic [1:0]                            link0_bank,
  input  logic                                  link1_valid,
  input  logic [QUEUES-1:0]                     link1_select,
  input  logic [1:0]                            link1_bank,

  input  logic                                  deq0_valid,
  input  logic [QUEUE_BITS-1:0]                 deq0_queue,
  input  logic                                  deq1_valid,
  input  logic [QUEUE_BITS-1:0]                 deq1_queue,

  input  logic                                  unlink_valid,
  input  logic [QUEUES-1:0]                     unlink_select,

  input  logic [BANKS-1:0][1:0]                 freed_count,
  input  logic [CLASSES-1:0][COUNT_BITS-1:0]    threshold,
  input  logic [CLASSES-1:0]                    far_possible,
  input  logic [CLASSES-1:0][COUNT_BITS-1:0]    far_limit,
  input  logic [CLASSES-1:0][COUNT_BITS:0]      past_limit,

  output logic [QUEUES-1:0][COUNT_BITS-1:0]     occupancy,
  output logic [QUEUES-1:0]                     above,
  output logic [QUEUES-1:0][2:0]                shortfall,
  output logic [QUEUES-1:0][1:0]                pointer,
  output logic [BANKS-1:0][ENTRY_BITS:0]        free_count
);

  // links and unlinks come one-hot from registers, so only the dequeues are
  // decoded in the cycle of the update
  logic [QUEUES-1:0] deq0_select;
  logic [QUEUES-1:0] deq1_select;

  assign deq0_select = QUEUES'(deq0_valid) << deq0_queue;
  assign deq1_select = QUEUES'(deq1_valid) << deq1_queue;

  // per queue rows
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    localparam int CLASS = q % CLASSES;

    logic                  link0_hit;
    logic                  link1_hit;
    logic                  deq0_hit;
    logic                  deq1_hit;
    logic                  unlink_hit;
    logic [2:0]            delta;
    logic [COUNT_BITS-1:0] count_next;
    logic                  row_enable;
    logic                  row_clk;
    logic [COUNT_BITS-1:0] count;
    logic [1:0]            bank;

    assign link0_hit = link0_valid && link0_select[q];
    assign link1_hit = link1_valid && link1_select[q];
    assign deq0_hit = deq0_select[q];
    assign deq1_hit = deq1_select[q];
    assign unlink_hit = unlink_valid && unlink_select[q];

    // signed change of -3 to +2, so that the row needs a single adder
    assign delta = 3'(link0_hit) + 3'(link1_hit) - 3'(deq0_hit) - 3'(deq1_hit) - 3'(unlink_hit);

    assign count_next = count + {{(COUNT_BITS - 3){delta[2]}}, delta};

    // the gate must stay open in reset so that the synchronous reset lands
    assign row_enable = link0_hit || link1_hit || deq0_hit || deq1_hit || unlink_hit || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        count <= '0;
        bank <= 2'(q);
      end else begin
        count <= count_next;
        bank <= bank + 2'(link0_hit) + 2'(link1_hit) - 2'(unlink_hit);
      end
    end

    assign occupancy[q] = count;
    assign pointer[q] = bank;

    // more removals than cells, or more cells than the buffer holds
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

    count_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) count_next <= COUNT_BITS'(CELLS));
`endif

    // distance to the class threshold, registered from the next count so that
    // the admission read starts at a flip-flop. it applies the threshold of the
    // cycle before. two compares find whether the distance lies outside a
    // small window, and inside it the low bits are enough
    logic       gap_far;
    logic       gap_past;
    logic [4:0] gap;
    logic       above_next;
    logic [2:0] shortfall_next;

    assign gap_far = far_possible[CLASS] && count <= far_limit[CLASS];
    assign gap_past = {1'b0, count} >= past_limit[CLASS];
    assign gap = threshold[CLASS][4:0] - count[4:0] - {{2{delta[2]}}, delta};

    always_comb begin
      if (gap_far) begin
        above_next = 1'b0;
        shortfall_next = 3'd4;
      end else if (gap_past) begin
        above_next = 1'b1;
        shortfall_next = 3'd0;
      end else begin
        above_next = gap[4];
        if (gap[4] || gap == '0) begin
          shortfall_next = 3'd0;
        end else if (gap >= 5'd4) begin
          shortfall_next = 3'd4;
        end else begin
          shortfall_next = gap[2:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above[q] <= 1'b0;
        shortfall[q] <= 3'd4;
      end else begin
        above[q] <= above_next;
        shortfall[q] <= shortfall_next;
      end
    end
  end

  // per bank free counts
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] taken;

    assign taken = 2'(link0_valid && link0_bank == 2'(b)) + 2'(link1_valid && link1_bank == 2'(b));

    // a link never takes an entry that the count does not hold, and a bank
    // never frees more entries than it has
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

    free_covers_links: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) free_count[b] >= (ENTRY_BITS + 1)'(taken));
    free_within_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      free_count[b] - (ENTRY_BITS + 1)'(taken) + (ENTRY_BITS + 1)'(freed_count[b]) <= (ENTRY_BITS + 1)'(ENTRIES));
`endif

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[b] <= (ENTRY_BITS + 1)'(ENTRIES);
      end else begin
        free_count[b] <= free_count[b] - (ENTRY_BITS + 1)'(taken) + (ENTRY_BITS + 1)'(freed_count[b]);
      end
    end
  end

endmodule
