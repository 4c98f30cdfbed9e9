module mmu_top
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    aclk,
  input  logic                    aresetn,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // ingress link 0
  input  logic                    ing0_req_valid,
  output logic                    ing0_req_ready,
  input  logic [7:0]              ing0_req_queue,
  input  logic                    ing0_req_start,
  input  logic                    ing0_req_end,
  output logic                    ing0_rsp_valid,
  output logic                    ing0_rsp_admit,
  output logic [CELL_BITS-1:0]    ing0_rsp_cell,

  // ingress link 1
  input  logic                    ing1_req_valid,
  output logic                    ing1_req_ready,
  input  logic [7:0]              ing1_req_queue,
  input  logic                    ing1_req_start,
  input  logic                    ing1_req_end,
  output logic                    ing1_rsp_valid,
  output logic                    ing1_rsp_admit,
  output logic [CELL_BITS-1:0]    ing1_rsp_cell,

  // egress link 0
  input  logic                    egr0_req_valid,
  output logic                    egr0_req_ready,
  input  logic [7:0]              egr0_req_queue,
  output logic                    egr0_rsp_valid,
  output logic                    egr0_rsp_empty,
  output logic [CELL_BITS-1:0]    egr0_rsp_cell,
  output logic                    egr0_rsp_start,
  output logic                    egr0_rsp_end,
  output logic                    egr0_rsp_error,

  // egress link 1
  input  logic                    egr1_req_valid,
  output logic                    egr1_req_ready,
  input  logic [7:0]              egr1_req_queue,
  output logic                    egr1_rsp_valid,
  output logic                    egr1_rsp_empty,
  output logic [CELL_BITS-1:0]    egr1_rsp_cell,
  output logic                    egr1_rsp_start,
  output logic                    egr1_rsp_end,
  output logic                    egr1_rsp_error,

  output logic [QUEUES-1:0]       egr_nonempty,

  // AXI4-Lite slave
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [15:0]             s_axi_awaddr,
  input  logic [2:0]              s_axi_awprot,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [15:0]             s_axi_araddr,
  input  logic [2:0]              s_axi_arprot,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp
);

  localparam int SELECT_SCAN = BANKS * BANK_CHAINS;
  localparam int TOP_SCAN = SELECT_SCAN + SELECT_CHAINS;

  logic                              main_reset_sync_n;
  logic                              main_reset_n;
  logic                              top_reset_n;
  logic                              main_fence;
  logic                              axi_reset_n;
  logic                              clear_running;
  logic                              port_enable;
  logic                              hold_ingress;
  logic                              hold_egress;

  // selector requests and decisions
  logic                              req0_valid;
  logic [QUEUE_BITS-1:0]             req0_queue;
  logic                              req0_start;
  logic                              req0_end;
  logic                              req1_valid;
  logic [QUEUE_BITS-1:0]             req1_queue;
  logic                              req1_start;
  logic                              req1_end;
  logic                              dec0_valid;
  logic [1:0]                        dec0_op;
  logic [1:0]                        dec0_bank;
  logic [QUEUE_BITS-1:0]             dec0_queue;
  logic                              dec0_start;
  logic                              dec0_end;
  logic                              dec0_admit;
  logic                              dec0_drop;
  logic [1:0]                        dec0_count_inc;
  logic                              dec1_valid;
  logic [1:0]                        dec1_op;
  logic [1:0]                        dec1_bank;
  logic [QUEUE_BITS-1:0]             dec1_queue;
  logic                              dec1_start;
  logic                              dec1_end;
  logic                              dec1_admit;
  logic                              dec1_drop;
  logic [1:0]                        dec1_count_inc;

  // pushout
  logic                              claim_valid;
  logic [QUEUE_BITS-1:0]             claim_queue;
  logic [CELL_BITS-1:0]              claim_length;
  logic                              claim_ack_valid;
  logic                              claim_ack_accept;
  logic [BANKS-1:0]                  select_push_valid;
  logic [BANKS-1:0][1:0]             select_push_op;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  select_push_queue;
  logic [BANKS-1:0]                  select_walk_done;
  logic [BANKS-1:0]                  select_walk_found;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  select_walk_depth;
  logic [BANKS-1:0][1:0]             select_freed_count;
  logic                              pushout_event_valid;
  logic [QUEUE_BITS-1:0]             pushout_event_queue;
  logic [CELL_BITS:0]                free_cells;

  // dequeue path
  logic                              request0_valid;
  logic [7:0]                        request0_queue;
  logic                              request1_valid;
  logic [7:0]                        request1_queue;
  logic [QUEUES/16-1:0]              request0_group;
  logic [15:0]                       request0_member;
  logic [QUEUES/16-1:0]              request1_group;
  logic [15:0]                       request1_member;
  logic                              answer0_valid;
  logic                              issue0_valid;
  logic [QUEUE_BITS-1:0]             issue0_queue;
  logic [1:0]                        issue0_bank;
  logic                              answer1_valid;
  logic                              issue1_valid;
  logic [QUEUE_BITS-1:0]             issue1_queue;
  logic [1:0]                        issue1_bank;
  logic [QUEUES-1:0]                 nonempty;

  // responses
  logic                              enq_response0_valid;
  logic                              enq_response0_admit;
  logic [CELL_BITS-1:0]              enq_response0_cell;
  logic                              enq_response1_valid;
  logic                              enq_response1_admit;
  logic [CELL_BITS-1:0]              enq_response1_cell;
  logic                              deq_response0_valid;
  logic                              deq_response0_empty;
  logic [CELL_BITS-1:0]              deq_response0_cell;
  logic                              deq_response0_start;
  logic                              deq_response0_end;
  logic                              deq_response0_error;
  logic                              deq_response1_valid;
  logic                              deq_response1_empty;
  logic [CELL_BITS-1:0]              deq_response1_cell;
  logic                              deq_response1_start;
  logic                              deq_response1_end;
  logic                              deq_response1_error;

  // bank ports
  logic [BANKS-1:0]                  bank_enq0_valid;
  logic [BANKS-1:0][1:0]             bank_enq0_op;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_enq0_queue;
  logic [BANKS-1:0]                  bank_enq0_start;
  logic [BANKS-1:0]                  bank_enq0_end;
  logic [BANKS-1:0]                  bank_enq0_rsp_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_enq0_rsp_entry;
  logic [BANKS-1:0]                  bank_enq0_rsp_ready;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_enq0_rsp_queue;
  logic [BANKS-1:0]                  bank_enq1_valid;
  logic [BANKS-1:0][1:0]             bank_enq1_op;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_enq1_queue;
  logic [BANKS-1:0]                  bank_enq1_start;
  logic [BANKS-1:0]                  bank_enq1_end;
  logic [BANKS-1:0]                  bank_enq1_rsp_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_enq1_rsp_entry;
  logic [BANKS-1:0]                  bank_enq1_rsp_ready;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_enq1_rsp_queue;
  logic [BANKS-1:0]                  bank_deq0_valid;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_deq0_queue;
  logic [BANKS-1:0]                  bank_deq0_rsp_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_deq0_rsp_entry;
  logic [BANKS-1:0]                  bank_deq0_rsp_start;
  logic [BANKS-1:0]                  bank_deq0_rsp_end;
  logic [BANKS-1:0]                  bank_deq0_rsp_trunc;
  logic [BANKS-1:0]                  bank_deq0_rsp_error;
  logic [BANKS-1:0]                  bank_deq1_valid;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_deq1_queue;
  logic [BANKS-1:0]                  bank_deq1_rsp_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_deq1_rsp_entry;
  logic [BANKS-1:0]                  bank_deq1_rsp_start;
  logic [BANKS-1:0]                  bank_deq1_rsp_end;
  logic [BANKS-1:0]                  bank_deq1_rsp_trunc;
  logic [BANKS-1:0]                  bank_deq1_rsp_error;
  logic [BANKS-1:0]                  bank_push_valid;
  logic [BANKS-1:0][1:0]             bank_push_op;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_push_queue;
  logic [BANKS-1:0]                  bank_walk_done;
  logic [BANKS-1:0]                  bank_walk_found;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_walk_depth;
  logic [BANKS-1:0]                  bank_credit0_valid;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_credit0_queue;
  logic [BANKS-1:0]                  bank_credit1_valid;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_credit1_queue;
  logic [BANKS-1:0][1:0]             bank_freed_count;
  logic [BANKS-1:0]                  bank_hold_ingress;
  logic [BANKS-1:0]                  bank_hold_egress;
  logic [BANKS-1:0]                  bank_parity_error;
  logic [BANKS-1:0]                  bank_overflow_error;
  logic [BANKS-1:0]                  inject_parity;
  logic [BANKS-1:0]                  bank_inject_parity;

  // configuration and counters
  logic                              pushout_enable;
  logic [ENTRY_BITS-1:0]             headroom;
  logic [4*CLASSES-1:0]              alpha;
  logic                              select_pushout_enable;
  logic [ENTRY_BITS-1:0]             select_headroom;
  logic [4*CLASSES-1:0]              select_alpha;
  logic                              counter_read_request;
  logic [1:0]                        counter_read_source;
  logic [QUEUE_BITS-1:0]             counter_read_queue;
  logic                              counter_read_done;
  logic [31:0]                       counter_read_data;

  // resets
  reset_sync u_main_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (main_reset_sync_n)
  );

  reset_sync u_axi_reset (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .reset_out_n (axi_reset_n)
  );

  // the partitions register their reset port once more, so the top's logic takes a second
  // copy and is in reset in the same cycles as they are, even for a pulse of one cycle
  always_ff @(posedge clk) begin
    main_reset_n <= main_reset_sync_n;
    top_reset_n <= main_reset_n;
  end

  // link readies fall a cycle ahead of the logic behind them
  assign port_enable = main_reset_n & ~clear_running;

  // an AXI ready can only fall at an aclk edge, so the AXI side is fenced from the
  // synchronizer's output on. every stage is included to leave no gap after a one-cycle reset
  assign main_fence = ~main_reset_sync_n | ~main_reset_n | ~top_reset_n | clear_running;

  // the top's own chains are stitched in the flow
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

  // west edge
  enqueue_front u_enqueue_front (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .port_enable     (port_enable),
    .hold_ingress    (hold_ingress),
    .ing0_req_valid  (ing0_req_valid),
    .ing0_req_ready  (ing0_req_ready),
    .ing0_req_queue  (ing0_req_queue),
    .ing0_req_start  (ing0_req_start),
    .ing0_req_end    (ing0_req_end),
    .ing0_rsp_valid  (ing0_rsp_valid),
    .ing0_rsp_admit  (ing0_rsp_admit),
    .ing0_rsp_cell   (ing0_rsp_cell),
    .ing1_req_valid  (ing1_req_valid),
    .ing1_req_ready  (ing1_req_ready),
    .ing1_req_queue  (ing1_req_queue),
    .ing1_req_start  (ing1_req_start),
    .ing1_req_end    (ing1_req_end),
    .ing1_rsp_valid  (ing1_rsp_valid),
    .ing1_rsp_admit  (ing1_rsp_admit),
    .ing1_rsp_cell   (ing1_rsp_cell),
    .req0_valid      (req0_valid),
    .req0_queue      (req0_queue),
    .req0_start      (req0_start),
    .req0_end        (req0_end),
    .req1_valid      (req1_valid),
    .req1_queue      (req1_queue),
    .req1_start      (req1_start),
    .req1_end        (req1_end),
    .response0_valid (enq_response0_valid),
    .response0_admit (enq_response0_admit),
    .response0_cell  (enq_response0_cell),
    .response1_valid (enq_response1_valid),
    .response1_admit (enq_response1_admit),
    .response1_cell  (enq_response1_cell)
  );

  // east edge
  dequeue_front u_dequeue_front (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .port_enable     (port_enable),
    .hold_egress     (hold_egress),
    .egr0_req_valid  (egr0_req_valid),
    .egr0_req_ready  (egr0_req_ready),
    .egr0_req_queue  (egr0_req_queue),
    .egr0_rsp_valid  (egr0_rsp_valid),
    .egr0_rsp_empty  (egr0_rsp_empty),
    .egr0_rsp_cell   (egr0_rsp_cell),
    .egr0_rsp_start  (egr0_rsp_start),
    .egr0_rsp_end    (egr0_rsp_end),
    .egr0_rsp_error  (egr0_rsp_error),
    .egr1_req_valid  (egr1_req_valid),
    .egr1_req_ready  (egr1_req_ready),
    .egr1_req_queue  (egr1_req_queue),
    .egr1_rsp_valid  (egr1_rsp_valid),
    .egr1_rsp_empty  (egr1_rsp_empty),
    .egr1_rsp_cell   (egr1_rsp_cell),
    .egr1_rsp_start  (egr1_rsp_start),
    .egr1_rsp_end    (egr1_rsp_end),
    .egr1_rsp_error  (egr1_rsp_error),
    .egr_nonempty    (egr_nonempty),
    .request0_valid  (request0_valid),
    .request0_queue  (request0_queue),
    .request1_valid  (request1_valid),
    .request1_queue  (request1_queue),
    .request0_group  (request0_group),
    .request0_member (request0_member),
    .request1_group  (request1_group),
    .request1_member (request1_member),
    .response0_valid (deq_response0_valid),
    .response0_empty (deq_response0_empty),
    .response0_cell  (deq_response0_cell),
    .response0_start (deq_response0_start),
    .response0_end   (deq_response0_end),
    .response0_error (deq_response0_error),
    .response1_valid (deq_response1_valid),
    .response1_empty (deq_response1_empty),
    .response1_cell  (deq_response1_cell),
    .response1_start (deq_response1_start),
    .response1_end   (deq_response1_end),
    .response1_error (deq_response1_error),
    .nonempty        (nonempty)
  );

  // hub
  queue_table u_queue_table (
    .clk              (clk),
    .rst_n            (top_reset_n),
    .scan_en          (scan_en),
    .request0_valid   (request0_valid),
    .request0_queue   (request0_queue),
    .request1_valid   (request1_valid),
    .request1_queue   (request1_queue),
    .request0_group   (request0_group),
    .request0_member  (request0_member),
    .request1_group   (request1_group),
    .request1_member  (request1_member),
    .answer0_valid    (answer0_valid),
    .issue0_valid     (issue0_valid),
    .issue0_queue     (issue0_queue),
    .issue0_bank      (issue0_bank),
    .answer1_valid    (answer1_valid),
    .issue1_valid     (issue1_valid),
    .issue1_queue     (issue1_queue),
    .issue1_bank      (issue1_bank),
    .dec0_valid       (dec0_valid),
    .dec0_queue       (dec0_queue),
    .dec0_count_inc   (dec0_count_inc),
    .dec1_valid       (dec1_valid),
    .dec1_queue       (dec1_queue),
    .dec1_count_inc   (dec1_count_inc),
    .enq0_rsp_valid   (bank_enq0_rsp_valid),
    .enq0_rsp_ready   (bank_enq0_rsp_ready),
    .enq0_rsp_queue   (bank_enq0_rsp_queue),
    .enq1_rsp_valid   (bank_enq1_rsp_valid),
    .enq1_rsp_ready   (bank_enq1_rsp_ready),
    .enq1_rsp_queue   (bank_enq1_rsp_queue),
    .credit0_valid    (bank_credit0_valid),
    .credit0_queue    (bank_credit0_queue),
    .credit1_valid    (bank_credit1_valid),
    .credit1_queue    (bank_credit1_queue),
    .claim_valid      (claim_valid),
    .claim_queue      (claim_queue),
    .claim_length     (claim_length),
    .claim_ack_valid  (claim_ack_valid),
    .claim_ack_accept (claim_ack_accept),
    .nonempty         (nonempty)
  );

  bank_crossbar u_bank_crossbar (
    .clk                 (clk),
    .rst_n               (top_reset_n),
    .scan_en             (scan_en),
    .dec0_valid          (dec0_valid),
    .dec0_op             (dec0_op),
    .dec0_bank           (dec0_bank),
    .dec0_queue          (dec0_queue),
    .dec0_start          (dec0_start),
    .dec0_end            (dec0_end),
    .dec0_admit          (dec0_admit),
    .dec1_valid          (dec1_valid),
    .dec1_op             (dec1_op),
    .dec1_bank           (dec1_bank),
    .dec1_queue          (dec1_queue),
    .dec1_start          (dec1_start),
    .dec1_end            (dec1_end),
    .dec1_admit          (dec1_admit),
    .bank_enq0_valid     (bank_enq0_valid),
    .bank_enq0_op        (bank_enq0_op),
    .bank_enq0_queue     (bank_enq0_queue),
    .bank_enq0_start     (bank_enq0_start),
    .bank_enq0_end       (bank_enq0_end),
    .bank_enq0_rsp_valid (bank_enq0_rsp_valid),
    .bank_enq0_rsp_entry (bank_enq0_rsp_entry),
    .bank_enq1_valid     (bank_enq1_valid),
    .bank_enq1_op        (bank_enq1_op),
    .bank_enq1_queue     (bank_enq1_queue),
    .bank_enq1_start     (bank_enq1_start),
    .bank_enq1_end       (bank_enq1_end),
    .bank_enq1_rsp_valid (bank_enq1_rsp_valid),
    .bank_enq1_rsp_entry (bank_enq1_rsp_entry),
    .enq_response0_valid (enq_response0_valid),
    .enq_response0_admit (enq_response0_admit),
    .enq_response0_cell  (enq_response0_cell),
    .enq_response1_valid (enq_response1_valid),
    .enq_response1_admit (enq_response1_admit),
    .enq_response1_cell  (enq_response1_cell),
    .answer0_valid       (answer0_valid),
    .issue0_valid        (issue0_valid),
    .issue0_queue        (issue0_queue),
    .issue0_bank         (issue0_bank),
    .answer1_valid       (answer1_valid),
    .issue1_valid        (issue1_valid),
    .issue1_queue        (issue1_queue),
    .issue1_bank         (issue1_bank),
    .bank_deq0_valid     (bank_deq0_valid),
    .bank_deq0_queue     (bank_deq0_queue),
    .bank_deq0_rsp_valid (bank_deq0_rsp_valid),
    .bank_deq0_rsp_entry (bank_deq0_rsp_entry),
    .bank_deq0_rsp_start (bank_deq0_rsp_start),
    .bank_deq0_rsp_end   (bank_deq0_rsp_end),
    .bank_deq0_rsp_trunc (bank_deq0_rsp_trunc),
    .bank_deq0_rsp_error (bank_deq0_rsp_error),
    .bank_deq1_valid     (bank_deq1_valid),
    .bank_deq1_queue     (bank_deq1_queue),
    .bank_deq1_rsp_valid (bank_deq1_rsp_valid),
    .bank_deq1_rsp_entry (bank_deq1_rsp_entry),
    .bank_deq1_rsp_start (bank_deq1_rsp_start),
    .bank_deq1_rsp_end   (bank_deq1_rsp_end),
    .bank_deq1_rsp_trunc (bank_deq1_rsp_trunc),
    .bank_deq1_rsp_error (bank_deq1_rsp_error),
    .deq_response0_valid (deq_response0_valid),
    .deq_response0_empty (deq_response0_empty),
    .deq_response0_cell  (deq_response0_cell),
    .deq_response0_start (deq_response0_start),
    .deq_response0_end   (deq_response0_end),
    .deq_response0_error (deq_response0_error),
    .deq_response1_valid (deq_response1_valid),
    .deq_response1_empty (deq_response1_empty),
    .deq_response1_cell  (deq_response1_cell),
    .deq_response1_start (deq_response1_start),
    .deq_response1_end   (deq_response1_end),
    .deq_response1_error (deq_response1_error),
    .select_push_valid   (select_push_valid),
    .select_push_op      (select_push_op),
    .select_push_queue   (select_push_queue),
    .bank_push_valid     (bank_push_valid),
    .bank_push_op        (bank_push_op),
    .bank_push_queue     (bank_push_queue),
    .bank_walk_done      (bank_walk_done),
    .bank_walk_found     (bank_walk_found),
    .bank_walk_depth     (bank_walk_depth),
    .bank_freed_count    (bank_freed_count),
    .select_walk_done    (select_walk_done),
    .select_walk_found   (select_walk_found),
    .select_walk_depth   (select_walk_depth),
    .select_freed_count  (select_freed_count),
    .bank_hold_ingress   (bank_hold_ingress),
    .bank_hold_egress    (bank_hold_egress),
    .hold_ingress        (hold_ingress),
    .hold_egress         (hold_egress)
  );

  // north edge
  event_counters u_event_counters (
    .clk           (clk),
    .rst_n         (top_reset_n),
    .scan_en       (scan_en),
    .event_valid   ({pushout_event_valid, dec1_valid & dec1_drop, dec0_valid & dec0_drop}),
    .event_queue   ({pushout_event_queue, dec1_queue, dec0_queue}),
    .read_request  (counter_read_request),
    .read_source   (counter_read_source),
    .read_queue    (counter_read_queue),
    .read_done     (counter_read_done),
    .read_data     (counter_read_data),
    .clear_running (clear_running)
  );

  axi_register_file u_axi_register_file (
    .clk                  (clk),
    .aclk                 (aclk),
    .main_reset_n         (top_reset_n),
    .axi_reset_n          (axi_reset_n),
    .main_fence           (main_fence),
    .clear_running        (clear_running),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awprot         (s_axi_awprot),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arprot         (s_axi_arprot),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .pushout_enable       (pushout_enable),
    .headroom             (headroom),
    .alpha                (alpha),
    .free_cells           (free_cells),
    .parity_error         (bank_parity_error),
    .overflow_error       (bank_overflow_error),
    .inject_parity        (inject_parity),
    .pushout_event        (pushout_event_valid),
    .counter_read_request (counter_read_request),
    .counter_read_source  (counter_read_source),
    .counter_read_queue   (counter_read_queue),
    .counter_read_done    (counter_read_done),
    .counter_read_data    (counter_read_data)
  );

  // the register file sits in a corner of the die, too far from the partition pins for their
  // input budget, so the configuration is registered once more here and the placer can put these
  // copies next to the partitions. they have no reset and follow the register file, which has
  always_ff @(posedge clk) begin
    select_pushout_enable <= pushout_enable;
    select_headroom <= headroom;
    select_alpha <= alpha;
    bank_inject_parity <= inject_parity;
  end

  // partitions
  victim_select u_select (
    .clk                 (clk),
    .rst_n               (main_reset_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[SELECT_SCAN +: SELECT_CHAINS]),
    .scan_out            (scan_out[SELECT_SCAN +: SELECT_CHAINS]),
    .pushout_enable      (select_pushout_enable),
    .headroom            (select_headroom),
    .alpha               (select_alpha),
    .req0_valid          (req0_valid),
    .req0_queue          (req0_queue),
    .req0_start          (req0_start),
    .req0_end            (req0_end),
    .req1_valid          (req1_valid),
    .req1_queue          (req1_queue),
    .req1_start          (req1_start),
    .req1_end            (req1_end),
    .dec0_valid          (dec0_valid),
    .dec0_op             (dec0_op),
    .dec0_bank           (dec0_bank),
    .dec0_queue          (dec0_queue),
    .dec0_start          (dec0_start),
    .dec0_end            (dec0_end),
    .dec0_admit          (dec0_admit),
    .dec0_drop           (dec0_drop),
    .dec0_count_inc      (dec0_count_inc),
    .dec1_valid          (dec1_valid),
    .dec1_op             (dec1_op),
    .dec1_bank           (dec1_bank),
    .dec1_queue          (dec1_queue),
    .dec1_start          (dec1_start),
    .dec1_end            (dec1_end),
    .dec1_admit          (dec1_admit),
    .dec1_drop           (dec1_drop),
    .dec1_count_inc      (dec1_count_inc),
    .deq0_event_valid    (issue0_valid),
    .deq0_event_queue    (issue0_queue),
    .deq1_event_valid    (issue1_valid),
    .deq1_event_queue    (issue1_queue),
    .claim_valid         (claim_valid),
    .claim_queue         (claim_queue),
    .claim_length        (claim_length),
    .claim_ack_valid     (claim_ack_valid),
    .claim_ack_accept    (claim_ack_accept),
    .push0_valid         (select_push_valid[0]),
    .push0_op            (select_push_op[0]),
    .push0_queue         (select_push_queue[0]),
    .push1_valid         (select_push_valid[1]),
    .push1_op            (select_push_op[1]),
    .push1_queue         (select_push_queue[1]),
    .push2_valid         (select_push_valid[2]),
    .push2_op            (select_push_op[2]),
    .push2_queue         (select_push_queue[2]),
    .push3_valid         (select_push_valid[3]),
    .push3_op            (select_push_op[3]),
    .push3_queue         (select_push_queue[3]),
    .walk0_done          (select_walk_done[0]),
    .walk0_found         (select_walk_found[0]),
    .walk0_depth         (select_walk_depth[0]),
    .walk1_done          (select_walk_done[1]),
    .walk1_found         (select_walk_found[1]),
    .walk1_depth         (select_walk_depth[1]),
    .walk2_done          (select_walk_done[2]),
    .walk2_found         (select_walk_found[2]),
    .walk2_depth         (select_walk_depth[2]),
    .walk3_done          (select_walk_done[3]),
    .walk3_found         (select_walk_found[3]),
    .walk3_depth         (select_walk_depth[3]),
    .freed0_count        (select_freed_count[0]),
    .freed1_count        (select_freed_count[1]),
    .freed2_count        (select_freed_count[2]),
    .freed3_count        (select_freed_count[3]),
    .pushout_event_valid (pushout_event_valid),
    .pushout_event_queue (pushout_event_queue),
    .free_cells          (free_cells)
  );

  link_bank u_bank0 (
    .clk            (clk),
    .rst_n          (main_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: BANK_CHAINS]),
    .scan_out       (scan_out[0 +: BANK_CHAINS]),
    .inject_parity  (bank_inject_parity[0]),
    .enq0_valid     (bank_enq0_valid[0]),
    .enq0_op        (bank_enq0_op[0]),
    .enq0_queue     (bank_enq0_queue[0]),
    .enq0_start     (bank_enq0_start[0]),
    .enq0_end       (bank_enq0_end[0]),
    .enq0_rsp_valid (bank_enq0_rsp_valid[0]),
    .enq0_rsp_entry (bank_enq0_rsp_entry[0]),
    .enq0_rsp_ready (bank_enq0_rsp_ready[0]),
    .enq0_rsp_queue (bank_enq0_rsp_queue[0]),
    .enq1_valid     (bank_enq1_valid[0]),
    .enq1_op        (bank_enq1_op[0]),
    .enq1_queue     (bank_enq1_queue[0]),
    .enq1_start     (bank_enq1_start[0]),
    .enq1_end       (bank_enq1_end[0]),
    .enq1_rsp_valid (bank_enq1_rsp_valid[0]),
    .enq1_rsp_entry (bank_enq1_rsp_entry[0]),
    .enq1_rsp_ready (bank_enq1_rsp_ready[0]),
    .enq1_rsp_queue (bank_enq1_rsp_queue[0]),
    .deq0_valid     (bank_deq0_valid[0]),
    .deq0_queue     (bank_deq0_queue[0]),
    .deq0_rsp_valid (bank_deq0_rsp_valid[0]),
    .deq0_rsp_entry (bank_deq0_rsp_entry[0]),
    .deq0_rsp_start (bank_deq0_rsp_start[0]),
    .deq0_rsp_end   (bank_deq0_rsp_end[0]),
    .deq0_rsp_trunc (bank_deq0_rsp_trunc[0]),
    .deq0_rsp_error (bank_deq0_rsp_error[0]),
    .deq1_valid     (bank_deq1_valid[0]),
    .deq1_queue     (bank_deq1_queue[0]),
    .deq1_rsp_valid (bank_deq1_rsp_valid[0]),
    .deq1_rsp_entry (bank_deq1_rsp_entry[0]),
    .deq1_rsp_start (bank_deq1_rsp_start[0]),
    .deq1_rsp_end   (bank_deq1_rsp_end[0]),
    .deq1_rsp_trunc (bank_deq1_rsp_trunc[0]),
    .deq1_rsp_error (bank_deq1_rsp_error[0]),
    .push_valid     (bank_push_valid[0]),
    .push_op        (bank_push_op[0]),
    .push_queue     (bank_push_queue[0]),
    .walk_done      (bank_walk_done[0]),
    .walk_found     (bank_walk_found[0]),
    .walk_depth     (bank_walk_depth[0]),
    .credit0_valid  (bank_credit0_valid[0]),
    .credit0_queue  (bank_credit0_queue[0]),
    .credit1_valid  (bank_credit1_valid[0]),
    .credit1_queue  (bank_credit1_queue[0]),
    .freed_count    (bank_freed_count[0]),
    .hold_ingress   (bank_hold_ingress[0]),
    .hold_egress    (bank_hold_egress[0]),
    .parity_error   (bank_parity_error[0]),
    .overflow_error (bank_overflow_error[0])
  );

  link_bank u_bank1 (
    .clk            (clk),
    .rst_n          (main_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS +: BANK_CHAINS]),
    .inject_parity  (bank_inject_parity[1]),
    .enq0_valid     (bank_enq0_valid[1]),
    .enq0_op        (bank_enq0_op[1]),
    .enq0_queue     (bank_enq0_queue[1]),
    .enq0_start     (bank_enq0_start[1]),
    .enq0_end       (bank_enq0_end[1]),
    .enq0_rsp_valid (bank_enq0_rsp_valid[1]),
    .enq0_rsp_entry (bank_enq0_rsp_entry[1]),
    .enq0_rsp_ready (bank_enq0_rsp_ready[1]),
    .enq0_rsp_queue (bank_enq0_rsp_queue[1]),
    .enq1_valid     (bank_enq1_valid[1]),
    .enq1_op        (bank_enq1_op[1]),
    .enq1_queue     (bank_enq1_queue[1]),
    .enq1_start     (bank_enq1_start[1]),
    .enq1_end       (bank_enq1_end[1]),
    .enq1_rsp_valid (bank_enq1_rsp_valid[1]),
    .enq1_rsp_entry (bank_enq1_rsp_entry[1]),
    .enq1_rsp_ready (bank_enq1_rsp_ready[1]),
    .enq1_rsp_queue (bank_enq1_rsp_queue[1]),
    .deq0_valid     (bank_deq0_valid[1]),
    .deq0_queue     (bank_deq0_queue[1]),
    .deq0_rsp_valid (bank_deq0_rsp_valid[1]),
    .deq0_rsp_entry (bank_deq0_rsp_entry[1]),
    .deq0_rsp_start (bank_deq0_rsp_start[1]),
    .deq0_rsp_end   (bank_deq0_rsp_end[1]),
    .deq0_rsp_trunc (bank_deq0_rsp_trunc[1]),
    .deq0_rsp_error (bank_deq0_rsp_error[1]),
    .deq1_valid     (bank_deq1_valid[1]),
    .deq1_queue     (bank_deq1_queue[1]),
    .deq1_rsp_valid (bank_deq1_rsp_valid[1]),
    .deq1_rsp_entry (bank_deq1_rsp_entry[1]),
    .deq1_rsp_start (bank_deq1_rsp_start[1]),
    .deq1_rsp_end   (bank_deq1_rsp_end[1]),
    .deq1_rsp_trunc (bank_deq1_rsp_trunc[1]),
    .deq1_rsp_error (bank_deq1_rsp_error[1]),
    .push_valid     (bank_push_valid[1]),
    .push_op        (bank_push_op[1]),
    .push_queue     (bank_push_queue[1]),
    .walk_done      (bank_walk_done[1]),
    .walk_found     (bank_walk_found[1]),
    .walk_depth     (bank_walk_depth[1]),
    .credit0_valid  (bank_credit0_valid[1]),
    .credit0_queue  (bank_credit0_queue[1]),
    .credit1_valid  (bank_credit1_valid[1]),
    .credit1_queue  (bank_credit1_queue[1]),
    .freed_count    (bank_freed_count[1]),
    .hold_ingress   (bank_hold_ingress[1]),
    .hold_egress    (bank_hold_egress[1]),
    .parity_error   (bank_parity_error[1]),
    .overflow_error (bank_overflow_error[1])
  );

  link_bank u_bank2 (
    .clk            (clk),
    .rst_n          (main_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .inject_parity  (bank_inject_parity[2]),
    .enq0_valid     (bank_enq0_valid[2]),
    .enq0_op        (bank_enq0_op[2]),
    .enq0_queue     (bank_enq0_queue[2]),
    .enq0_start     (bank_enq0_start[2]),
    .enq0_end       (bank_enq0_end[2]),
    .enq0_rsp_valid (bank_enq0_rsp_valid[2]),
    .enq0_rsp_entry (bank_enq0_rsp_entry[2]),
    .enq0_rsp_ready (bank_enq0_rsp_ready[2]),
    .enq0_rsp_queue (bank_enq0_rsp_queue[2]),
    .enq1_valid     (bank_enq1_valid[2]),
    .enq1_op        (bank_enq1_op[2]),
    .enq1_queue     (bank_enq1_queue[2]),
    .enq1_start     (bank_enq1_start[2]),
    .enq1_end       (bank_enq1_end[2]),
    .enq1_rsp_valid (bank_enq1_rsp_valid[2]),
    .enq1_rsp_entry (bank_enq1_rsp_entry[2]),
    .enq1_rsp_ready (bank_enq1_rsp_ready[2]),
    .enq1_rsp_queue (bank_enq1_rsp_queue[2]),
    .deq0_valid     (bank_deq0_valid[2]),
    .deq0_queue     (bank_deq0_queue[2]),
    .deq0_rsp_valid (bank_deq0_rsp_valid[2]),
    .deq0_rsp_entry (bank_deq0_rsp_entry[2]),
    .deq0_rsp_start (bank_deq0_rsp_start[2]),
    .deq0_rsp_end   (bank_deq0_rsp_end[2]),
    .deq0_rsp_trunc (bank_deq0_rsp_trunc[2]),
    .deq0_rsp_error (bank_deq0_rsp_error[2]),
    .deq1_valid     (bank_deq1_valid[2]),
    .deq1_queue     (bank_deq1_queue[2]),
    .deq1_rsp_valid (bank_deq1_rsp_valid[2]),
    .deq1_rsp_entry (bank_deq1_rsp_entry[2]),
    .deq1_rsp_start (bank_deq1_rsp_start[2]),
    .deq1_rsp_end   (bank_deq1_rsp_end[2]),
    .deq1_rsp_trunc (bank_deq1_rsp_trunc[2]),
    .deq1_rsp_error (bank_deq1_rsp_error[2]),
    .push_valid     (bank_push_valid[2]),
    .push_op        (bank_push_op[2]),
    .push_queue     (bank_push_queue[2]),
    .walk_done      (bank_walk_done[2]),
    .walk_found     (bank_walk_found[2]),
    .walk_depth     (bank_walk_depth[2]),
    .credit0_valid  (bank_credit0_valid[2]),
    .credit0_queue  (bank_credit0_queue[2]),
    .credit1_valid  (bank_credit1_valid[2]),
    .credit1_queue  (bank_credit1_queue[2]),
    .freed_count    (bank_freed_count[2]),
    .hold_ingress   (bank_hold_ingress[2]),
    .hold_egress    (bank_hold_egress[2]),
    .parity_error   (bank_parity_error[2]),
    .overflow_error (bank_overflow_error[2])
  );

  link_bank u_bank3 (
    .clk            (clk),
    .rst_n          (main_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .inject_parity  (bank_inject_parity[3]),
    .enq0_valid     (bank_enq0_valid[3]),
    .enq0_op        (bank_enq0_op[3]),
    .enq0_queue     (bank_enq0_queue[3]),
    .enq0_start     (bank_enq0_start[3]),
    .enq0_end       (bank_enq0_end[3]),
    .enq0_rsp_valid (bank_enq0_rsp_valid[3]),
    .enq0_rsp_entry (bank_enq0_rsp_entry[3]),
    .enq0_rsp_ready (bank_enq0_rsp_ready[3]),
    .enq0_rsp_queue (bank_enq0_rsp_queue[3]),
    .enq1_valid     (bank_enq1_valid[3]),
    .enq1_op        (bank_enq1_op[3]),
    .enq1_queue     (bank_enq1_queue[3]),
    .enq1_start     (bank_enq1_start[3]),
    .enq1_end       (bank_enq1_end[3]),
    .enq1_rsp_valid (bank_enq1_rsp_valid[3]),
    .enq1_rsp_entry (bank_enq1_rsp_entry[3]),
    .enq1_rsp_ready (bank_enq1_rsp_ready[3]),
    .enq1_rsp_queue (bank_enq1_rsp_queue[3]),
    .deq0_valid     (bank_deq0_valid[3]),
    .deq0_queue     (bank_deq0_queue[3]),
    .deq0_rsp_valid (bank_deq0_rsp_valid[3]),
    .deq0_rsp_entry (bank_deq0_rsp_entry[3]),
    .deq0_rsp_start (bank_deq0_rsp_start[3]),
    .deq0_rsp_end   (bank_deq0_rsp_end[3]),
    .deq0_rsp_trunc (bank_deq0_rsp_trunc[3]),
    .deq0_rsp_error (bank_deq0_rsp_error[3]),
    .deq1_valid     (bank_deq1_valid[3]),
    .deq1_queue     (bank_deq1_queue[3]),
    .deq1_rsp_valid (bank_deq1_rsp_valid[3]),
    .deq1_rsp_entry (bank_deq1_rsp_entry[3]),
    .deq1_rsp_start (bank_deq1_rsp_start[3]),
    .deq1_rsp_end   (bank_deq1_rsp_end[3]),
    .deq1_rsp_trunc (bank_deq1_rsp_trunc[3]),
    .deq1_rsp_error (bank_deq1_rsp_error[3]),
    .push_valid     (bank_push_valid[3]),
    .push_op        (bank_push_op[3]),
    .push_queue     (bank_push_queue[3]),
    .walk_done      (bank_walk_done[3]),
    .walk_found     (bank_walk_found[3]),
    .walk_depth     (bank_walk_depth[3]),
    .credit0_valid  (bank_credit0_valid[3]),
    .credit0_queue  (bank_credit0_queue[3]),
    .credit1_valid  (bank_credit1_valid[3]),
    .credit1_queue  (bank_credit1_queue[3]),
    .freed_count    (bank_freed_count[3]),
    .hold_ingress   (bank_hold_ingress[3]),
    .hold_egress    (bank_hold_egress[3]),
    .parity_error   (bank_parity_error[3]),
    .overflow_error (bank_overflow_error[3])
  );

endmodule
