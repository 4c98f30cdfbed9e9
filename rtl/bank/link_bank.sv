module link_bank
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out,

  input  logic                    inject_parity,

  // enqueue slot 0
  input  logic                    enq0_valid,
  input  logic [1:0]              enq0_op,
  input  logic [QUEUE_BITS-1:0]   enq0_queue,
  input  logic                    enq0_start,
  input  logic                    enq0_end,
  output logic                    enq0_rsp_valid,
  output logic [ENTRY_BITS-1:0]   enq0_rsp_entry,
  output logic                    enq0_rsp_ready,
  output logic [QUEUE_BITS-1:0]   enq0_rsp_queue,

  // enqueue slot 1
  input  logic                    enq1_valid,
  input  logic [1:0]              enq1_op,
  input  logic [QUEUE_BITS-1:0]   enq1_queue,
  input  logic                    enq1_start,
  input  logic                    enq1_end,
  output logic                    enq1_rsp_valid,
  output logic [ENTRY_BITS-1:0]   enq1_rsp_entry,
  output logic                    enq1_rsp_ready,
  output logic [QUEUE_BITS-1:0]   enq1_rsp_queue,

  // dequeue slot 0
  input  logic                    deq0_valid,
  input  logic [QUEUE_BITS-1:0]   deq0_queue,
  output logic                    deq0_rsp_valid,
  output logic [ENTRY_BITS-1:0]   deq0_rsp_entry,
  output logic                    deq0_rsp_start,
  output logic                    deq0_rsp_end,
  output logic                    deq0_rsp_trunc,
  output logic                    deq0_rsp_error,

  // dequeue slot 1
  input  logic                    deq1_valid,
  input  logic [QUEUE_BITS-1:0]   deq1_queue,
  output logic                    deq1_rsp_valid,
  output logic [ENTRY_BITS-1:0]   deq1_rsp_entry,
  output logic                    deq1_rsp_start,
  output logic                    deq1_rsp_end,
  output logic                    deq1_rsp_trunc,
  output logic                    deq1_rsp_error,

  // pushout slot
  input  logic                    push_valid,
  input  logic [1:0]              push_op,
  input  logic [QUEUE_BITS-1:0]   push_queue,
  output logic                    walk_done,
  output logic                    walk_found,
  output logic [ENTRY_BITS-1:0]   walk_depth,

  // refill credits
  output logic                    credit0_valid,
  output logic [QUEUE_BITS-1:0]   credit0_queue,
  output logic                    credit1_valid,
  output logic [QUEUE_BITS-1:0]   credit1_queue,

  // status
  output logic [1:0]              freed_count,
  output logic                    hold_ingress,
  output logic                    hold_egress,
  output logic                    parity_error,
  output logic                    overflow_error
);

endmodule
