module refill_buffer
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // landing in the read data register, and the one two behind it
  input  logic                    arrive_valid,
  input  logic [QUEUE_BITS-1:0]   arrive_queue,
  input  logic [ENTRY_BITS-1:0]   arrive_source,
  input  logic [1:0]              arrive_epoch,
  input  logic [ENTRY_BITS-1:0]   arrive_next,
  input  logic [2:0]              arrive_flags,
  input  logic                    arrive_error,
  input  logic                    coming_valid,
  input  logic [QUEUE_BITS-1:0]   coming_queue,

  // landing offered for the next cycle; blocked when an operation of that cycle has its queue
  output logic                    offer_valid,
  output logic [QUEUE_BITS-1:0]   offer_queue,
  output logic [QUEUES-1:0]       offer_select,
  input  logic                    offer_blocked,

  // landing applied this cycle
  output logic                    land_valid,
  output logic [QUEUE_BITS-1:0]   land_queue,
  output logic [ENTRY_BITS-1:0]   land_source,
  output logic [1:0]              land_epoch,
  output logic [ENTRY_BITS-1:0]   land_next,
  output logic [2:0]              land_flags,
  output logic                    land_error,

  output logic [2:0]              held_count
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [QUEUE_BITS-1:0]  queue;
    logic [ENTRY_BITS-1:0]  source;
    logic [1:0]             epoch;
    logic [ENTRY_BITS-1:0]  next;
    logic [2:0]             flags;
    logic                   error;
  } landing_t;

  landing_t   held [DEPTH];
  logic [1:0] held_head;
  logic [2:0] held_fill;
  logic       taken;
  logic       taken_direct;
  landing_t   taken_entry;
  landing_t   arrival;

  assign arrival = '{
    queue: arrive_queue,
    source: arrive_source,
    epoch: arrive_epoch,
    next: arrive_next,
    flags: arrive_flags,
    error: arrive_error
  };

  // Held landings go first; with none held the next arrival is offered directly. The offer
  // is worked out a cycle ahead into registers, with its queue decoded for the row read.
  logic                  pop;
  logic                  push;
  logic [2:0]            fill_next;
  logic                  offer_valid_next;
  logic [QUEUE_BITS-1:0] offer_queue_next;

  assign pop = offer_valid && !offer_blocked && held_fill != '0;
  assign push = arrive_valid && !(taken && taken_direct);
  assign fill_next = held_fill + 3'(push) - 3'(pop);

  always_comb begin
    offer_valid_next = fill_next != '0 || coming_valid;
    offer_queue_next = coming_queue;
    if (held_fill > 3'(pop)) begin
      offer_queue_next = held[held_head + 2'(pop)].queue;
    end else if (push) begin
      offer_queue_next = arrival.queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= offer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    offer_queue <= offer_queue_next;
    for (int q = 0; q < QUEUES; q++) begin
      offer_select[q] <= offer_queue_next == QUEUE_BITS'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      held_head <= '0;
      held_fill <= '0;
    end else begin
      taken <= offer_valid && !offer_blocked;
      held_head <= held_head + 2'(pop);
      held_fill <= held_fill + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    taken_direct <= held_fill == '0;
    if (pop) begin
      taken_entry <= held[held_head];
    end
    if (push) begin
      held[held_head + held_fill[1:0]] <= arrival;
    end
  end

  assign land_valid = taken;
  assign land_queue = taken_direct ? arrival.queue : taken_entry.queue;
  assign land_source = taken_direct ? arrival.source : taken_entry.source;
  assign land_epoch = taken_direct ? arrival.epoch : taken_entry.epoch;
  assign land_next = taken_direct ? arrival.next : taken_entry.next;
  assign land_flags = taken_direct ? arrival.flags : taken_entry.flags;
  assign land_error = taken_direct ? arrival.error : taken_entry.error;
  assign held_count = held_fill;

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && held_fill == 3'(DEPTH) && !pop))
    else $error("refill landing buffer overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (taken && taken_direct) |-> arrive_valid)
    else $error("direct landing missing");
`endif

endmodule
