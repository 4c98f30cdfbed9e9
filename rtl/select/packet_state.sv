module packet_state
  import mmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  pushout_enable,

  // start cells in the input register end a walk at once
  input  logic                                  start0_valid,
  input  logic [QUEUE_BITS-1:0]                 start0_queue,
  input  logic                                  start1_valid,
  input  logic [QUEUE_BITS-1:0]                 start1_queue,

  // admission write-back register, lane 1 ordered after lane 0
  input  logic                                  back0_valid,
  input  logic [QUEUE_BITS-1:0]                 back0_queue,
  input  logic                                  back0_open,
  input  logic                                  back0_discard,
  input  logic                                  back0_link,
  input  logic                                  back0_tail,
  input  logic [CELL_BITS-1:0]                  back0_length,
  input  logic                                  back0_known,
  input  logic                                  back1_valid,
  input  logic [QUEUE_BITS-1:0]                 back1_queue,
  input  logic                                  back1_open,
  input  logic                                  back1_discard,
  input  logic                                  back1_link,
  input  logic                                  back1_tail,
  input  logic [CELL_BITS-1:0]                  back1_length,
  input  logic                                  back1_known,

  // pushout sequencer
  input  logic                                  claim_write,
  input  logic [QUEUE_BITS-1:0]                 claim_queue,
  input  logic                                  refuse_write,
  input  logic [QUEUE_BITS-1:0]                 refuse_queue,
  input  logic                                  finish_write,
  input  logic [QUEUE_BITS-1:0]                 finish_queue,
  input  logic                                  walk_write,
  input  logic [QUEUE_BITS-1:0]                 walk_queue,
  input  logic [CELL_BITS-1:0]                  walk_length,
  input  logic                                  walk_known,

  output logic [QUEUES-1:0]                     open,
  output logic [QUEUES-1:0]                     discard,
  output logic [QUEUES-1:0]                     link,
  output logic [QUEUES-1:0][CELL_BITS-1:0]      length,
  output logic [QUEUES-1:0]                     known,
  output logic [QUEUES-1:0]                     pushout,
  output logic [QUEUES-1:0]                     walking,
  output logic [QUEUES-1:0]                     candidate
);

  // one decoder per writer
  logic [QUEUES-1:0] back0_select;
  logic [QUEUES-1:0] back1_select;
  logic [QUEUES-1:0] start_select;
  logic [QUEUES-1:0] claim_select;
  logic [QUEUES-1:0] refuse_select;
  logic [QUEUES-1:0] finish_select;
  logic [QUEUES-1:0] walk_select;

  assign back0_select = QUEUES'(back0_valid) << back0_queue;
  assign back1_select = QUEUES'(back1_valid) << back1_queue;
  assign start_select = (QUEUES'(start0_valid) << start0_queue) | (QUEUES'(start1_valid) << start1_queue);
  assign claim_select = QUEUES'(claim_write) << claim_queue;
  assign refuse_select = QUEUES'(refuse_write) << refuse_queue;
  assign finish_select = QUEUES'(finish_write) << finish_queue;
  assign walk_select = QUEUES'(walk_write) << walk_queue;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic                 back0_hit;
    logic                 back1_hit;
    logic                 start_hit;
    logic                 claim_hit;
    logic                 refuse_hit;
    logic                 finish_hit;
    logic                 walk_hit;
    logic                 row_enable;
    logic                 row_clk;
    logic                 row_open;
    logic                 row_discard;
    logic                 row_link;
    logic [CELL_BITS-1:0] row_length;
    logic                 row_known;

    assign back0_hit = back0_select[q];
    assign back1_hit = back1_select[q];
    assign start_hit = start_select[q];
    assign claim_hit = claim_select[q];
    assign refuse_hit = refuse_select[q];
    assign finish_hit = finish_select[q];
    assign walk_hit = walk_select[q];

    assign row_enable = back0_hit || back1_hit || claim_hit || walk_hit || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // packet state
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_open <= 1'b0;
        row_discard <= 1'b0;
        row_link <= 1'b0;
      end else if (back1_hit) begin
        row_open <= back1_open;
        row_discard <= back1_discard;
        row_link <= back1_link;
      end else if (back0_hit) begin
        row_open <= back0_open;
        row_discard <= back0_discard;
        row_link <= back0_link;
      end
    end

    // tail length, which a cell and a walk result never change together
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_length <= '0;
        row_known <= 1'b0;
      end else if (back1_hit && back1_tail) begin
        row_length <= back1_length;
        row_known <= back1_known;
      end else if (back0_hit && back0_tail) begin
        row_length <= back0_length;
        row_known <= back0_known;
      end else if (walk_hit) begin
        row_length <= walk_length;
        row_known <= walk_known;
      end else if (claim_hit) begin
        row_known <= 1'b0;
      end
    end

    assign open[q] = row_open;
    assign discard[q] = row_discard;
    assign link[q] = row_link;
    assign length[q] = row_length;
    assign known[q] = row_known;

    // pushout and walk flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pushout[q] <= 1'b0;
        walking[q] <= 1'b0;
      end else begin
        if (claim_hit) begin
          pushout[q] <= 1'b1;
        end else if (refuse_hit || finish_hit) begin
          pushout[q] <= 1'b0;
        end
        if (finish_hit) begin
          walking[q] <= 1'b1;
        end else if (walk_hit || start_hit) begin
          walking[q] <= 1'b0;
        end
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

    pushout_or_walk: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pushout[q] && walking[q]));
`endif

    assign candidate[q] = pushout_enable && row_known && !(row_open && !row_discard) && !pushout[q] && !walking[q];
  end

endmodule
