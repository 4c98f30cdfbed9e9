module victim_select
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SELECT_CHAINS-1:0] scan_in,
  output logic [SELECT_CHAINS-1:0] scan_out,

  // configuration
  input  logic                    pushout_enable,
  input  logic [ENTRY_BITS-1:0]   headroom,
  input  logic [4*CLASSES-1:0]    alpha,

  // enqueue requests
  input  logic                    req0_valid,
  input  logic [QUEUE_BITS-1:0]   req0_queue,
  input  logic                    req0_start,
  input  logic                    req0_end,
  input  logic                    req1_valid,
  input  logic [QUEUE_BITS-1:0]   req1_queue,
  input  logic                    req1_start,
  input  logic                    req1_end,

  // decisions, link 0
  output logic                    dec0_valid,
  output logic [1:0]              dec0_op,
  output logic [1:0]              dec0_bank,
  output logic [QUEUE_BITS-1:0]   dec0_queue,
  output logic                    dec0_start,
  output logic                    dec0_end,
  output logic                    dec0_admit,
  output logic                    dec0_drop,
  output logic [1:0]              dec0_count_inc,

  // decisions, link 1
  output logic                    dec1_valid,
  output logic [1:0]              dec1_op,
  output logic [1:0]              dec1_bank,
  output logic [QUEUE_BITS-1:0]   dec1_queue,
  output logic                    dec1_start,
  output logic                    dec1_end,
  output logic                    dec1_admit,
  output logic                    dec1_drop,
  output logic [1:0]              dec1_count_inc,

  // dequeues issued by the queue table
  input  logic                    deq0_event_valid,
  input  logic [QUEUE_BITS-1:0]   deq0_event_queue,
  input  logic                    deq1_event_valid,
  input  logic [QUEUE_BITS-1:0]   deq1_event_queue,

  // pushout claim
  output logic                    claim_valid,
  output logic [QUEUE_BITS-1:0]   claim_queue,
  output logic [CELL_BITS-1:0]    claim_length,
  input  logic                    claim_ack_valid,
  input  logic                    claim_ack_accept,

  // pushout slot of each bank
  output logic                    push0_valid,
  output logic [1:0]              push0_op,
  output logic [QUEUE_BITS-1:0]   push0_queue,
  output logic                    push1_valid,
  output logic [1:0]              push1_op,
  output logic [QUEUE_BITS-1:0]   push1_queue,
  output logic                    push2_valid,
  output logic [1:0]              push2_op,
  output logic [QUEUE_BITS-1:0]   push2_queue,
  output logic                    push3_valid,
  output logic [1:0]              push3_op,
  output logic [QUEUE_BITS-1:0]   push3_queue,

  // walk results of each bank
  input  logic                    walk0_done,
  input  logic                    walk0_found,
  input  logic [ENTRY_BITS-1:0]   walk0_depth,
  input  logic                    walk1_done,
  input  logic                    walk1_found,
  input  logic [ENTRY_BITS-1:0]   walk1_depth,
  input  logic                    walk2_done,
  input  logic                    walk2_found,
  input  logic [ENTRY_BITS-1:0]   walk2_depth,
  input  logic                    walk3_done,
  input  logic                    walk3_found,
  input  logic [ENTRY_BITS-1:0]   walk3_depth,

  // entries freed by each bank
  input  logic [1:0]              freed0_count,
  input  logic [1:0]              freed1_count,
  input  logic [1:0]              freed2_count,
  input  logic [1:0]              freed3_count,

  // events and status
  output logic                    pushout_event_valid,
  output logic [QUEUE_BITS-1:0]   pushout_event_queue,
  output logic [CELL_BITS:0]      free_cells
);

endmodule
