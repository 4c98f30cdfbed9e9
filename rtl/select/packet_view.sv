module packet_view
  import mmu_pkg::*;
(
  input  logic [QUEUE_BITS-1:0]                 queue,
  input  logic [QUEUES-1:0]                     open,
  input  logic [QUEUES-1:0]                     discard,
  input  logic [QUEUES-1:0]                     link,
  input  logic [QUEUES-1:0][CELL_BITS-1:0]      length,
  input  logic [QUEUES-1:0]                     known,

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

  output logic                                  view_open,
  output logic                                  view_discard,
  output logic                                  view_link,
  output logic [CELL_BITS-1:0]                  view_length,
  output logic                                  view_known
);

  logic hit0;
  logic hit1;

  assign hit0 = back0_valid && back0_queue == queue;
  assign hit1 = back1_valid && back1_queue == queue;

  always_comb begin
    view_open = open[queue];
    view_discard = discard[queue];
    view_link = link[queue];
    if (hit1) begin
      view_open = back1_open;
      view_discard = back1_discard;
      view_link = back1_link;
    end else if (hit0) begin
      view_open = back0_open;
      view_discard = back0_discard;
      view_link = back0_link;
    end
  end

  always_comb begin
    view_length = length[queue];
    view_known = known[queue];
    if (hit1 && back1_tail) begin
      view_length = back1_length;
      view_known = back1_known;
    end else if (hit0 && back0_tail) begin
      view_length = back0_length;
      view_known = back0_known;
    end
  end

endmodule
