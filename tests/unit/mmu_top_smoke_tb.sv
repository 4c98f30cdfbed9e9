`timescale 1ps/1ps

module mmu_top_smoke_tb #(
  parameter bit ACLK_LATE = 1'b0
);
  import mmu_pkg::*;

  localparam int HALF_PERIOD = 426;
  localparam int PORT_QUEUES = 1 << 8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic ing0_req_valid;
  logic ing0_req_ready;
  logic [7:0] ing0_req_queue;
  logic ing0_req_start;
  logic ing0_req_end;
  logic ing0_rsp_valid;
  logic ing0_rsp_admit;
  logic [CELL_BITS-1:0] ing0_rsp_cell;
  logic ing1_req_valid;
  logic ing1_req_ready;
  logic [7:0] ing1_req_queue;
  logic ing1_req_start;
  logic ing1_req_end;
  logic ing1_rsp_valid;
  logic ing1_rsp_admit;
  logic [CELL_BITS-1:0] ing1_rsp_cell;

  logic egr0_req_valid;
  logic egr0_req_ready;
  logic [7:0] egr0_req_queue;
  logic egr0_rsp_valid;
  logic egr0_rsp_empty;
  logic [CELL_BITS-1:0] egr0_rsp_cell;
  logic egr0_rsp_start;
  logic egr0_rsp_end;
  logic egr0_rsp_error;
  logic egr1_req_valid;
  logic egr1_req_ready;
  logic [7:0] egr1_req_queue;
  logic egr1_rsp_valid;
  logic egr1_rsp_empty;
  logic [CELL_BITS-1:0] egr1_rsp_cell;
  logic egr1_rsp_start;
  logic egr1_rsp_end;
  logic egr1_rsp_error;
  logic [QUEUES-1:0] egr_nonempty;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  int errors;
  int worst_read_latency;

  mmu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing0_req_valid (ing0_req_valid),
    .ing0_req_ready (ing0_req_ready),
    .ing0_req_queue (ing0_req_queue),
    .ing0_req_start (ing0_req_start),
    .ing0_req_end   (ing0_req_end),
    .ing0_rsp_valid (ing0_rsp_valid),
    .ing0_rsp_admit (ing0_rsp_admit),
    .ing0_rsp_cell  (ing0_rsp_cell),
    .ing1_req_valid (ing1_req_valid),
    .ing1_req_ready (ing1_req_ready),
    .ing1_req_queue (ing1_req_queue),
    .ing1_req_start (ing1_req_start),
    .ing1_req_end   (ing1_req_end),
    .ing1_rsp_valid (ing1_rsp_valid),
    .ing1_rsp_admit (ing1_rsp_admit),
    .ing1_rsp_cell  (ing1_rsp_cell),
    .egr0_req_valid (egr0_req_valid),
    .egr0_req_ready (egr0_req_ready),
    .egr0_req_queue (egr0_req_queue),
    .egr0_rsp_valid (egr0_rsp_valid),
    .egr0_rsp_empty (egr0_rsp_empty),
    .egr0_rsp_cell  (egr0_rsp_cell),
    .egr0_rsp_start (egr0_rsp_start),
    .egr0_rsp_end   (egr0_rsp_end),
    .egr0_rsp_error (egr0_rsp_error),
    .egr1_req_valid (egr1_req_valid),
    .egr1_req_ready (egr1_req_ready),
    .egr1_req_queue (egr1_req_queue),
    .egr1_rsp_valid (egr1_rsp_valid),
    .egr1_rsp_empty (egr1_rsp_empty),
    .egr1_rsp_cell  (egr1_rsp_cell),
    .egr1_rsp_start (egr1_rsp_start),
    .egr1_rsp_end   (egr1_rsp_end),
    .egr1_rsp_error (egr1_rsp_error),
    .egr_nonempty   (egr_nonempty),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // aclk rises with every other clk edge, either set of them
  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  initial begin
    aclk = 1'b0;
    #(ACLK_LATE ? 3*HALF_PERIOD : HALF_PERIOD) aclk = 1'b1;
    forever #(2*HALF_PERIOD) aclk = ~aclk;
  end

  logic [2:0] event_valid;
  logic [2:0][7:0] event_queue;

  // The partition outputs are forced while the register file is tested, so
  // that counter events can be driven straight in. The traffic part
  // releases them and starts with a main reset.
  initial begin
    force dut.dec0_valid = event_valid[0];
    force dut.dec0_drop = 1'b1;
    force dut.dec0_admit = 1'b0;
    force dut.dec0_op = 2'd0;
    force dut.dec0_count_inc = 2'd0;
    force dut.dec0_queue = event_queue[0];
    force dut.dec1_valid = event_valid[1];
    force dut.dec1_drop = 1'b1;
    force dut.dec1_admit = 1'b0;
    force dut.dec1_op = 2'd0;
    force dut.dec1_count_inc = 2'd0;
    force dut.dec1_queue = event_queue[1];
    force dut.pushout_event_valid = event_valid[2];
    force dut.pushout_event_queue = event_queue[2];
    force dut.claim_valid = 1'b0;
    force dut.select_push_valid = '0;
    force dut.free_cells = 14'd8192;
    force dut.bank_enq0_rsp_valid = '0;
    force dut.bank_enq1_rsp_valid = '0;
    force dut.bank_deq0_rsp_valid = '0;
    force dut.bank_deq1_rsp_valid = '0;
    force dut.bank_walk_done = '0;
    force dut.bank_credit0_valid = '0;
    force dut.bank_credit1_valid = '0;
    force dut.bank_freed_count = '0;
    force dut.bank_hold_ingress = '0;
    force dut.bank_hold_egress = '0;
    force dut.bank_parity_error = '0;
    force dut.bank_overflow_error = '0;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int latency;
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) @(negedge aclk);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    latency = 0;
    while (!s_axi_rvalid) begin
      @(negedge aclk);
      latency++;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge aclk);
    s_axi_rready = 1'b0;
    if (latency > worst_read_latency) begin
      worst_read_latency = latency;
    end
    check(latency <= 8, $sformatf("read of %h answered after %0d aclk cycles", address, latency));
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    bit address_done;
    bit data_done;
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!address_done || !data_done) begin
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      @(negedge aclk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) @(negedge aclk);
    resp = s_axi_bresp;
    @(negedge aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    check(resp === expected_resp, $sformatf("read of %h: resp %b, expected %b", address, resp, expected_resp));
    check(data === value, $sformatf("read of %h: %h, expected %h", address, data, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] expected_resp);
    logic [1:0] resp;
    axi_write(address, value, strobe, resp);
    check(resp === expected_resp, $sformatf("write of %h: resp %b, expected %b", address, resp, expected_resp));
  endtask

  task automatic send_event(input int source, input logic [7:0] queue);
    @(negedge clk);
    event_valid[source] = 1'b1;
    event_queue[source] = queue;
    @(negedge clk);
    event_valid[source] = 1'b0;
  endtask

  task automatic send_burst(input int source);
    for (int queue = 0; queue < QUEUES; queue++) begin
      @(negedge clk);
      event_valid[source] = 1'b1;
      event_queue[source] = 8'(queue);
    end
    @(negedge clk);
    event_valid[source] = 1'b0;
  endtask

  task automatic send_run(input int source, input logic [7:0] queue, input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      event_valid[source] = 1'b1;
      event_queue[source] = queue;
    end
    @(negedge clk);
    event_valid[source] = 1'b0;
  endtask

  task automatic read_during_storm();
    logic [31:0] data;
    logic [1:0] resp;
    for (int index = 0; index < 20; index++) begin
      axi_read(16'h1800 + 16'(4*(index*13 % QUEUES)), data, resp);
      check(resp === OKAY && (data === 32'd15 || data === 32'd16),
            $sformatf("pushout counter %0d read %0d during the storm", index*13 % QUEUES, data));
    end
  endtask

  task automatic read_beside_carry(input logic [7:0] queue, input logic [31:0] start, input int offset);
    logic [31:0] data;
    logic [1:0] resp;
    repeat (8) @(negedge clk);
    axi_read(16'h1800 + 16'(4*queue), data, resp);
    check(resp === OKAY && (data === start || data === start + 1),
          $sformatf("pushout counter %0d read %0d with its carry at offset %0d", queue, data, offset));
  endtask

  task automatic send_late_event(input logic [7:0] queue, input int offset);
    repeat (offset) @(negedge clk);
    send_event(2, queue);
  endtask

  // address first and data six aclk cycles later, across a main reset
  task automatic write_across_reset(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    while (!s_axi_awready) @(negedge aclk);
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    repeat (6) @(negedge aclk);
    s_axi_wdata = data;
    s_axi_wstrb = 4'b1111;
    s_axi_wvalid = 1'b1;
    while (!s_axi_wready) @(negedge aclk);
    @(negedge aclk);
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) @(negedge aclk);
    resp = s_axi_bresp;
    @(negedge aclk);
    s_axi_bready = 1'b0;
    check(resp === SLVERR, $sformatf("write cut by a main reset: resp %b", resp));
  endtask

  task automatic reset_after_address();
    @(posedge aclk iff (s_axi_awvalid && s_axi_awready));
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    check(s_axi_wready === 1'b0 && s_axi_arready === 1'b0, "AXI ready during a main reset");
    rst_n = 1'b1;
  endtask

  task automatic reset_after_read_address();
    @(posedge aclk iff (s_axi_arvalid && s_axi_arready));
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(output int cycles);
    cycles = 0;
    while (!s_axi_arready) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  int ready_cycles;
  int inject_seen;
  logic [31:0] pushed_out;

  // cycle count and the reference of linked cells per queue
  typedef struct packed {
    logic [CELL_BITS-1:0] address;
    logic                 start;
    logic                 finish;
  } cell_t;

  int cycle;
  bit traffic;
  cell_t linked [QUEUES][$];
  int enqueue_accepted [2][$];
  logic [7:0] enqueue_queue [2][$];
  logic [1:0] enqueue_flags [2][$];
  int dequeue_accepted [2][$];
  logic [7:0] dequeue_queue [2][$];
  int enqueue_requests;
  int enqueue_answers;
  int enqueue_admitted;
  int dequeue_answers;
  int dequeue_cells;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic enqueue_answer(input int link, input logic admit, input logic [CELL_BITS-1:0] returned);
    int accepted;
    logic [7:0] queue;
    logic [1:0] flags;
    if (enqueue_accepted[link].size() == 0) begin
      check(1'b0, $sformatf("ingress %0d answer without a request", link));
      return;
    end
    accepted = enqueue_accepted[link].pop_front();
    queue = enqueue_queue[link].pop_front();
    flags = enqueue_flags[link].pop_front();
    enqueue_answers++;
    check(cycle - accepted == 10, $sformatf("ingress %0d answered after %0d cycles", link, cycle - accepted));
    if (admit) begin
      enqueue_admitted++;
      linked[queue].push_back('{address: returned, start: flags[0], finish: flags[1]});
    end else begin
      check(returned == '0, $sformatf("ingress %0d drop with cell %h", link, returned));
    end
  endtask

  task automatic dequeue_answer(input int link, input logic empty, input logic [CELL_BITS-1:0] returned,
                                input logic start, input logic finish, input logic error);
    int accepted;
    logic [7:0] queue;
    cell_t expected;
    if (dequeue_accepted[link].size() == 0) begin
      check(1'b0, $sformatf("egress %0d answer without a request", link));
      return;
    end
    accepted = dequeue_accepted[link].pop_front();
    queue = dequeue_queue[link].pop_front();
    dequeue_answers++;
    check(cycle - accepted == 9, $sformatf("egress %0d answered after %0d cycles", link, cycle - accepted));
    if (!empty) begin
      dequeue_cells++;
      if (linked[queue].size() == 0) begin
        check(1'b0, $sformatf("egress %0d returned cell %h of empty queue %0d", link, returned, queue));
      end else begin
        expected = linked[queue].pop_front();
        check(returned === expected.address && start === expected.start && finish === expected.finish && !error,
              $sformatf("egress %0d queue %0d: returned %h %b%b%b, expected %h %b%b0", link, queue, returned, start,
                        finish, error, expected.address, expected.start, expected.finish));
      end
    end
  endtask

  // request and response monitors, sampled before the edge
  always @(posedge clk) begin
    if (rst_n && traffic) begin
      if (ing0_req_valid && ing0_req_ready) begin
        enqueue_requests++;
        enqueue_accepted[0].push_back(cycle);
        enqueue_queue[0].push_back(ing0_req_queue);
        enqueue_flags[0].push_back({ing0_req_end, ing0_req_start});
      end
      if (ing1_req_valid && ing1_req_ready) begin
        enqueue_requests++;
        enqueue_accepted[1].push_back(cycle);
        enqueue_queue[1].push_back(ing1_req_queue);
        enqueue_flags[1].push_back({ing1_req_end, ing1_req_start});
      end
      if (egr0_req_valid && egr0_req_ready) begin
        dequeue_accepted[0].push_back(cycle);
        dequeue_queue[0].push_back(egr0_req_queue);
      end
      if (egr1_req_valid && egr1_req_ready) begin
        dequeue_accepted[1].push_back(cycle);
        dequeue_queue[1].push_back(egr1_req_queue);
      end
      if (ing0_rsp_valid) begin
        enqueue_answer(0, ing0_rsp_admit, ing0_rsp_cell);
      end
      if (ing1_rsp_valid) begin
        enqueue_answer(1, ing1_rsp_admit, ing1_rsp_cell);
      end
      if (egr0_rsp_valid) begin
        dequeue_answer(0, egr0_rsp_empty, egr0_rsp_cell, egr0_rsp_start, egr0_rsp_end, egr0_rsp_error);
      end
      if (egr1_rsp_valid) begin
        dequeue_answer(1, egr1_rsp_empty, egr1_rsp_cell, egr1_rsp_start, egr1_rsp_end, egr1_rsp_error);
      end
    end
  end

  task automatic enqueue(input int link, input logic [7:0] queue, input logic start, input logic finish);
    @(negedge clk);
    if (link == 0) begin
      while (!ing0_req_ready) @(negedge clk);
      ing0_req_valid = 1'b1;
      ing0_req_queue = queue;
      ing0_req_start = start;
      ing0_req_end = finish;
      @(negedge clk);
      ing0_req_valid = 1'b0;
    end else begin
      while (!ing1_req_ready) @(negedge clk);
      ing1_req_valid = 1'b1;
      ing1_req_queue = queue;
      ing1_req_start = start;
      ing1_req_end = finish;
      @(negedge clk);
      ing1_req_valid = 1'b0;
    end
  endtask

  task automatic dequeue(input int link, input logic [7:0] queue);
    @(negedge clk);
    if (link == 0) begin
      while (!egr0_req_ready) @(negedge clk);
      egr0_req_valid = 1'b1;
      egr0_req_queue = queue;
      @(negedge clk);
      egr0_req_valid = 1'b0;
    end else begin
      while (!egr1_req_ready) @(negedge clk);
      egr1_req_valid = 1'b1;
      egr1_req_queue = queue;
      @(negedge clk);
      egr1_req_valid = 1'b0;
    end
  endtask

  task automatic enqueue_run(input logic [7:0] queue, input int count);
    int sent;
    sent = 0;
    @(negedge clk);
    ing0_req_queue = queue;
    ing0_req_start = 1'b1;
    ing0_req_end = 1'b1;
    while (sent < count) begin
      ing0_req_valid = 1'b1;
      @(negedge clk);
      if (dut.ing0_req_ready) begin
        sent++;
      end
    end
    ing0_req_valid = 1'b0;
  endtask

  // packets of one to four cells, ended before the task returns
  task automatic random_packets(input int link);
    for (int packet = 0; packet < 150; packet++) begin
      logic [7:0] queue;
      int cells;
      queue = 8'(4*link + $urandom_range(0, 3));
      cells = $urandom_range(1, 4);
      for (int index = 0; index < cells; index++) begin
        enqueue(link, queue, index == 0, index == cells - 1);
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
    end
  endtask

  task automatic random_dequeues(input int link);
    for (int index = 0; index < 300; index++) begin
      dequeue(link, 8'($urandom_range(0, 7)));
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
  endtask

  task automatic settle();
    repeat (30) @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (dut.inject_parity != '0) begin
      inject_seen <= inject_seen + 1;
    end
  end

  initial begin
    errors = 0;
    worst_read_latency = 0;
    inject_seen = 0;
    pushed_out = 0;
    cycle = 0;
    traffic = 1'b0;
    enqueue_requests = 0;
    enqueue_answers = 0;
    enqueue_admitted = 0;
    dequeue_answers = 0;
    dequeue_cells = 0;
    event_valid = '0;
    event_queue = '0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ing0_req_valid = 1'b0;
    ing0_req_queue = '0;
    ing0_req_start = 1'b0;
    ing0_req_end = 1'b0;
    ing1_req_valid = 1'b0;
    ing1_req_queue = '0;
    ing1_req_start = 1'b0;
    ing1_req_end = 1'b0;
    egr0_req_valid = 1'b0;
    egr0_req_queue = '0;
    egr1_req_valid = 1'b0;
    egr1_req_queue = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    // reset and counter clear
    repeat (20) @(posedge clk);
    check(s_axi_arready === 1'b0 && s_axi_awready === 1'b0 && s_axi_wready === 1'b0, "AXI ready during reset");
    check(ing0_req_ready === 1'b0 && ing1_req_ready === 1'b0, "ingress ready during reset");
    check(egr0_req_ready === 1'b0 && egr1_req_ready === 1'b0, "egress ready during reset");
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_ready(ready_cycles);
    check(ready_cycles >= 128, $sformatf("AXI ready %0d cycles after reset, before the clear ended", ready_cycles));
    check(ing0_req_ready === 1'b1 && egr1_req_ready === 1'b1, "link readies low after the clear");
    check(!$isunknown({ing0_req_ready, ing0_rsp_valid, ing0_rsp_admit, ing0_rsp_cell,
                       ing1_req_ready, ing1_rsp_valid, ing1_rsp_admit, ing1_rsp_cell,
                       egr0_req_ready, egr0_rsp_valid, egr0_rsp_empty, egr0_rsp_cell, egr0_rsp_start, egr0_rsp_end,
                       egr0_rsp_error, egr1_req_ready, egr1_rsp_valid, egr1_rsp_empty, egr1_rsp_cell, egr1_rsp_start,
                       egr1_rsp_end, egr1_rsp_error, egr_nonempty}), "link outputs unknown after reset");
    check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                       s_axi_rdata, s_axi_rresp}), "AXI outputs unknown after reset");

    // reset values
    expect_read(16'h0000, 32'h434D4D55, OKAY);
    expect_read(16'h0004, 32'h00000001, OKAY);
    expect_read(16'h0008, 32'd32, OKAY);
    expect_read(16'h000C, 32'h66666666, OKAY);
    expect_read(16'h0010, 32'h00000000, OKAY);
    expect_read(16'h0014, 32'd8192, OKAY);
    expect_read(16'h0018, 32'h00000000, OKAY);
    expect_read(16'h001C, 32'h00000000, OKAY);

    // writes with strobes
    expect_write(16'h0004, 32'h00000000, 4'b0001, OKAY);
    expect_read(16'h0004, 32'h00000000, OKAY);
    expect_write(16'h0008, 32'hFFFFFFFF, 4'b0001, OKAY);
    expect_read(16'h0008, 32'h000000FF, OKAY);
    expect_write(16'h0008, 32'h00000500, 4'b0010, OKAY);
    expect_read(16'h0008, 32'h000005FF, OKAY);
    expect_write(16'h000C, 32'hFA3C9B10, 4'b0101, OKAY);
    expect_read(16'h000C, 32'h66396610, OKAY);
    check(dut.alpha === 32'h66396610, "alpha to the selector");
    check(dut.headroom === 11'h5FF, "headroom to the selector");

    // inject pulses once
    expect_write(16'h001C, 32'h0000000F, 4'b0001, OKAY);
    check(inject_seen == 1, $sformatf("inject pulsed %0d times", inject_seen));

    // read-only and unlisted addresses
    expect_write(16'h0000, 32'h12345678, 4'b1111, SLVERR);
    expect_read(16'h0000, 32'h434D4D55, OKAY);
    expect_write(16'h0010, 32'hFFFFFFFF, 4'b1111, SLVERR);
    expect_write(16'h1004, 32'hFFFFFFFF, 4'b1111, SLVERR);
    expect_write(16'h0020, 32'hFFFFFFFF, 4'b1111, SLVERR);
    expect_read(16'h0020, 32'h00000000, OKAY);
    expect_read(16'h0024, 32'h00000000, SLVERR);
    expect_read(16'h0002, 32'h00000000, SLVERR);
    expect_read(16'h1C00, 32'h00000000, SLVERR);
    if (QUEUES < PORT_QUEUES) begin
      expect_read(16'h1000 + 16'(4*QUEUES), 32'h00000000, SLVERR);
      expect_read(16'h1800 + 16'(4*QUEUES), 32'h00000000, SLVERR);
    end

    // counters after the clear
    expect_read(16'h1000, 32'h00000000, OKAY);
    expect_read(16'h1400 + 16'(4*(QUEUES-1)), 32'h00000000, OKAY);
    expect_read(16'h1800 + 16'(4*(QUEUES/2+5)), 32'h00000000, OKAY);

    // counts below one carry, then a storm in which every counter carries
    // back to back while counters are read
    repeat (40) send_event(0, 8'd3);
    repeat (17) send_event(1, 8'(QUEUES-3));
    repeat (15) send_burst(2);
    fork
      begin
        send_burst(2);
        send_run(2, 8'(QUEUES-1), 16);
      end
      send_burst(0);
      read_during_storm();
    join
    expect_read(16'h1000 + 16'(4*3), 32'd41, OKAY);
    expect_read(16'h1400 + 16'(4*(QUEUES-3)), 32'd17, OKAY);
    expect_read(16'h1000 + 16'(4*4), 32'd1, OKAY);
    for (int queue = 0; queue < QUEUES-1; queue += 17) begin
      expect_read(16'h1800 + 16'(4*queue), 32'd16, OKAY);
    end
    expect_read(16'h1800 + 16'(4*(QUEUES-1)), 32'd32, OKAY);

    // a read of a counter whose carry is in flight, over a range of offsets
    // between the two
    for (int offset = 0; offset < 16; offset++) begin
      logic [7:0] queue;
      logic [31:0] start;
      logic [1:0] start_resp;
      queue = 8'(10 + offset);
      axi_read(16'h1800 + 16'(4*queue), start, start_resp);
      send_run(2, queue, 15 - 32'(start[3:0]));
      start = {start[31:4], 4'hf};
      fork
        read_beside_carry(queue, start, offset);
        send_late_event(queue, offset);
      join
      expect_read(16'h1800 + 16'(4*queue), start + 1, OKAY);
    end

    // an AXI reset alone keeps the configuration and repeats no write, and
    // two rounds cover both phases of the write toggle
    for (int round = 1; round <= 2; round++) begin
      int pulses;
      pulses = inject_seen;
      expect_write(16'h001C, 32'h00000001, 4'b0001, OKAY);
      @(negedge aclk);
      aresetn = 1'b0;
      repeat (4) @(negedge aclk);
      aresetn = 1'b1;
      wait_ready(ready_cycles);
      expect_read(16'h0008, 32'h000005FF, OKAY);
      repeat (10) @(posedge clk);
      check(inject_seen == pulses + 1, $sformatf("inject pulsed %0d times around an AXI reset", inject_seen - pulses));
    end

    // an AXI reset in the middle of a counter read drops it, and the next
    // read gets its own answer
    @(negedge aclk);
    s_axi_araddr = 16'h1000 + 16'(4*3);
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) @(negedge aclk);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    aresetn = 1'b0;
    repeat (3) @(negedge aclk);
    aresetn = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++) begin
      @(negedge aclk);
      check(s_axi_rvalid !== 1'b1, "read answered after an AXI reset");
    end
    expect_read(16'h0008, 32'h000005FF, OKAY);
    expect_read(16'h1000 + 16'(4*3), 32'd41, OKAY);

    // a main reset between the address and the data cuts a write
    fork
      write_across_reset(16'h0008, 32'd100);
      reset_after_address();
    join
    wait_ready(ready_cycles);
    expect_read(16'h0008, 32'd32, OKAY);
    expect_write(16'h0008, 32'h000005FF, 4'b0011, OKAY);
    expect_read(16'h0008, 32'h000005FF, OKAY);

    // a main reset cuts a read in flight and resets the configuration
    fork
      expect_read(16'h1000, 32'h00000000, SLVERR);
      reset_after_read_address();
    join
    wait_ready(ready_cycles);
    check(ready_cycles >= 120, $sformatf("AXI ready %0d cycles after a main reset", ready_cycles));
    expect_read(16'h0008, 32'd32, OKAY);
    expect_read(16'h0004, 32'h00000001, OKAY);

    // traffic through the partitions
    release dut.dec0_valid;
    release dut.dec0_drop;
    release dut.dec0_admit;
    release dut.dec0_op;
    release dut.dec0_count_inc;
    release dut.dec0_queue;
    release dut.dec1_valid;
    release dut.dec1_drop;
    release dut.dec1_admit;
    release dut.dec1_op;
    release dut.dec1_count_inc;
    release dut.dec1_queue;
    release dut.pushout_event_valid;
    release dut.pushout_event_queue;
    release dut.claim_valid;
    release dut.select_push_valid;
    release dut.free_cells;
    release dut.bank_enq0_rsp_valid;
    release dut.bank_enq1_rsp_valid;
    release dut.bank_deq0_rsp_valid;
    release dut.bank_deq1_rsp_valid;
    release dut.bank_walk_done;
    release dut.bank_credit0_valid;
    release dut.bank_credit1_valid;
    release dut.bank_freed_count;
    release dut.bank_hold_ingress;
    release dut.bank_hold_egress;
    release dut.bank_parity_error;
    release dut.bank_overflow_error;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait_ready(ready_cycles);
    traffic = 1'b1;
    repeat (4) @(posedge clk);
    check(ing0_req_ready === 1'b1 && ing1_req_ready === 1'b1, "ingress ready low after the reset");
    check(egr0_req_ready === 1'b1 && egr1_req_ready === 1'b1, "egress ready low after the reset");
    expect_read(16'h0014, 32'd8192, OKAY);
    expect_read(16'h0010, 32'd0, OKAY);
    expect_read(16'h0018, 32'd0, OKAY);

    // a hold from one bank lowers the matching readies two cycles later
    force dut.bank_hold_ingress = 4'b0100;
    repeat (3) @(negedge clk);
    check(ing0_req_ready === 1'b0 && ing1_req_ready === 1'b0 && egr0_req_ready === 1'b1, "readies under an ingress hold");
    release dut.bank_hold_ingress;
    force dut.bank_hold_egress = 4'b0001;
    repeat (3) @(negedge clk);
    check(egr0_req_ready === 1'b0 && egr1_req_ready === 1'b0 && ing1_req_ready === 1'b1, "readies under an egress hold");
    release dut.bank_hold_egress;
    repeat (3) @(negedge clk);
    check(ing0_req_ready === 1'b1 && egr1_req_ready === 1'b1, "readies after the holds");

    // one-cell packets on both links, then dequeued from both links
    fork
      enqueue(0, 8'd5, 1'b1, 1'b1);
      enqueue(1, 8'd6, 1'b1, 1'b1);
    join
    enqueue(0, 8'd7, 1'b1, 1'b1);
    settle();
    check(egr_nonempty[5] && egr_nonempty[6] && egr_nonempty[7] && !egr_nonempty[8], "egr_nonempty after one-cell packets");
    check(linked[5].size() == 1 && linked[5][0].address[12:11] == 2'd1, "queue 5 starts in bank 1");
    check(linked[6].size() == 1 && linked[6][0].address[12:11] == 2'd2, "queue 6 starts in bank 2");
    fork
      dequeue(0, 8'd5);
      dequeue(1, 8'd6);
    join
    dequeue(1, 8'd7);
    dequeue(0, 8'd8);
    settle();
    check(!egr_nonempty[5] && !egr_nonempty[7], "egr_nonempty after the dequeues");

    // a three-cell packet over three banks, dequeued by both links at once
    enqueue(0, 8'd10, 1'b1, 1'b0);
    enqueue(0, 8'd10, 1'b0, 1'b0);
    enqueue(0, 8'd10, 1'b0, 1'b1);
    settle();
    check(egr_nonempty[10], "egr_nonempty of a three-cell packet");
    fork
      dequeue(0, 8'd10);
      dequeue(1, 8'd10);
    join
    dequeue(0, 8'd10);
    dequeue(1, 8'd10);
    settle();

    // a middle cell without a start cell is dropped and counted
    enqueue(1, 8'd20, 1'b0, 1'b0);
    settle();
    expect_read(16'h1400 + 16'(4*20), 32'd1, OKAY);
    expect_read(16'h1000 + 16'(4*20), 32'd0, OKAY);
    expect_read(16'h0014, 32'd8192, OKAY);

    // pushout. Queue 0 is filled, its class threshold is lowered below its
    // occupancy, and a class 1 packet arrives with every bank below the
    // headroom. Cells pushed out leave from the tail.
    begin
      logic [31:0] pushed;
      logic [31:0] previous;
      logic [1:0] resp;
      enqueue_run(8'd0, 200);
      settle();
      expect_write(16'h000C, 32'h66666660, 4'b1111, OKAY);
      expect_write(16'h0008, 32'd2047, 4'b1111, OKAY);
      enqueue(1, 8'd1, 1'b1, 1'b1);
      previous = 32'hFFFFFFFF;
      pushed = 0;
      for (int poll = 0; poll < 100 && pushed != previous; poll++) begin
        previous = pushed;
        repeat (200) @(posedge clk);
        axi_read(16'h1800, pushed, resp);
      end
      expect_write(16'h0008, 32'd32, 4'b1111, OKAY);
      expect_write(16'h000C, 32'h66666666, 4'b1111, OKAY);
      $display("%0d cells of queue 0 pushed out", pushed);
      pushed_out = pushed;
      check(pushed > 0 && pushed < 200, $sformatf("%0d cells of queue 0 pushed out", pushed));
      repeat (pushed) begin
        void'(linked[0].pop_back());
      end
      settle();
      for (int index = 0; index < 200 - pushed + 1; index++) begin
        dequeue(index % 2, 8'd0);
      end
      dequeue(0, 8'd1);
      settle();
      check(linked[0].size() == 0 && linked[1].size() == 0, "queues 0 and 1 not emptied after the pushout");
      expect_read(16'h0014, 32'd8192, OKAY);
    end

    // the newest cell of an unfinished packet stays until its successor
    begin
      int cells;
      enqueue(0, 8'd0, 1'b1, 1'b0);
      settle();
      cells = dequeue_cells;
      check(!egr_nonempty[0], "queue 0 dequeueable with only a held cell");
      dequeue(1, 8'd0);
      settle();
      check(dequeue_cells == cells, "a held cell was dequeued");
      enqueue(0, 8'd0, 1'b0, 1'b1);
      settle();
      check(egr_nonempty[0], "queue 0 not dequeueable after its end cell");
      dequeue(0, 8'd0);
      dequeue(1, 8'd0);
      settle();
      check(linked[0].size() == 0, "queue 0 not emptied after a two-cell packet");
    end

    // both links on a queue with one dequeueable cell and a held one
    begin
      int cells;
      enqueue(0, 8'd12, 1'b1, 1'b0);
      enqueue(0, 8'd12, 1'b0, 1'b0);
      settle();
      cells = dequeue_cells;
      fork
        dequeue(0, 8'd12);
        dequeue(1, 8'd12);
      join
      settle();
      check(dequeue_cells == cells + 1, $sformatf("%0d cells dequeued where one was dequeueable", dequeue_cells - cells));
      enqueue(0, 8'd12, 1'b0, 1'b1);
      settle();
      dequeue(0, 8'd12);
      dequeue(1, 8'd12);
      settle();
      check(linked[12].size() == 0, "queue 12 not emptied");
    end

    // Random traffic on eight queues, link 0 on queues 0 to 3 and link 1 on
    // queues 4 to 7, with both egress links dequeueing at random. Every cell
    // must come back once, in order.
    fork
      random_packets(0);
      random_packets(1);
      random_dequeues(0);
      random_dequeues(1);
    join
    settle();
    for (int queue = 0; queue < 8; queue++) begin
      for (int attempt = 0; attempt < 400 && linked[queue].size() > 0; attempt++) begin
        dequeue(attempt % 2, 8'(queue));
        if (attempt % 8 == 7) begin
          settle();
        end
      end
      settle();
      check(linked[queue].size() == 0, $sformatf("queue %0d keeps %0d cells after the random traffic", queue,
            linked[queue].size()));
    end
    expect_read(16'h0014, 32'd8192, OKAY);

    // queues the block does not have
    if (QUEUES < PORT_QUEUES) begin
      fork
        enqueue(0, 8'(QUEUES), 1'b1, 1'b1);
        dequeue(1, 8'(QUEUES));
      join
      settle();
    end

    check(enqueue_answers == enqueue_requests && enqueue_admitted == enqueue_answers - 1 - (QUEUES < PORT_QUEUES),
          $sformatf("%0d ingress answers to %0d requests, %0d admitted", enqueue_answers, enqueue_requests,
                    enqueue_admitted));
    check(dequeue_cells == enqueue_admitted - int'(pushed_out), $sformatf("%0d cells dequeued", dequeue_cells));
    for (int link = 0; link < 2; link++) begin
      check(enqueue_accepted[link].size() == 0 && dequeue_accepted[link].size() == 0,
            $sformatf("link %0d has requests without an answer", link));
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      check(linked[queue].size() == 0, $sformatf("queue %0d still holds %0d cells", queue, linked[queue].size()));
    end

    $display("%0d cells enqueued, %0d dequeued, %0d pushed out, %0d empty answers", enqueue_admitted, dequeue_cells,
             pushed_out, dequeue_answers - dequeue_cells);
    $display("worst AXI read latency %0d aclk cycles", worst_read_latency);
    if (errors == 0) begin
      $display("PASS mmu_top_smoke");
    end else begin
      $error("FAIL mmu_top_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2*HALF_PERIOD*20000);
    $error("FAIL mmu_top_smoke: timeout");
    $finish;
  end

endmodule
