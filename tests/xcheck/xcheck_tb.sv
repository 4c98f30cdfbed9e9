`timescale 1ps/1ps

module xcheck_tb;
  import mmu_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 160;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 100;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int REPORTS_PER_SIGNAL = 3;
  localparam int AXI_TRANSFERS = 8;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] HEADROOM = 16'h0008;
  localparam logic [15:0] FREE_CELLS = 16'h0014;
  localparam logic [15:0] DROPS0 = 16'h1000;
  localparam logic [15:0] UNLISTED = 16'h0100;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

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
  logic [SCAN_CHAINS-1:0] scan_out;

  mmu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .scan_en        (1'b0),
    .scan_in        ('0),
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

  // 851 ps, and aclk at half the rate rising with clk
  initial begin
    clk = 1'b0;
    forever begin
      #425 clk = 1'b1;
      #426 clk = 1'b0;
    end
  end

  initial begin
    aclk = 1'b0;
    forever begin
      #425 aclk = 1'b1;
      #851 aclk = 1'b0;
      #426;
    end
  end

  // control outputs; data counts only under its valid
  localparam int WATCHED = 30;
  logic unknown [WATCHED];
  string watched_name [WATCHED] = '{
    "ing0_req_ready", "ing0_rsp_valid", "ing0_rsp_admit", "ing0_rsp_cell (valid)",
    "ing1_req_ready", "ing1_rsp_valid", "ing1_rsp_admit", "ing1_rsp_cell (valid)",
    "egr0_req_ready", "egr0_rsp_valid", "egr0_rsp_empty", "egr0_rsp_start", "egr0_rsp_end", "egr0_rsp_error",
    "egr0_rsp_cell (valid)",
    "egr1_req_ready", "egr1_rsp_valid", "egr1_rsp_empty", "egr1_rsp_start", "egr1_rsp_end", "egr1_rsp_error",
    "egr1_rsp_cell (valid)",
    "egr_nonempty",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
    "s_axi_rresp and rdata (valid)"
  };

  always_comb begin
    unknown[0] = $isunknown(ing0_req_ready);
    unknown[1] = $isunknown(ing0_rsp_valid);
    unknown[2] = $isunknown(ing0_rsp_admit);
    unknown[3] = ing0_rsp_valid !== 1'b0 && $isunknown(ing0_rsp_cell);
    unknown[4] = $isunknown(ing1_req_ready);
    unknown[5] = $isunknown(ing1_rsp_valid);
    unknown[6] = $isunknown(ing1_rsp_admit);
    unknown[7] = ing1_rsp_valid !== 1'b0 && $isunknown(ing1_rsp_cell);
    unknown[8] = $isunknown(egr0_req_ready);
    unknown[9] = $isunknown(egr0_rsp_valid);
    unknown[10] = $isunknown(egr0_rsp_empty);
    unknown[11] = $isunknown(egr0_rsp_start);
    unknown[12] = $isunknown(egr0_rsp_end);
    unknown[13] = $isunknown(egr0_rsp_error);
    unknown[14] = egr0_rsp_valid !== 1'b0 && $isunknown(egr0_rsp_cell);
    unknown[15] = $isunknown(egr1_req_ready);
    unknown[16] = $isunknown(egr1_rsp_valid);
    unknown[17] = $isunknown(egr1_rsp_empty);
    unknown[18] = $isunknown(egr1_rsp_start);
    unknown[19] = $isunknown(egr1_rsp_end);
    unknown[20] = $isunknown(egr1_rsp_error);
    unknown[21] = egr1_rsp_valid !== 1'b0 && $isunknown(egr1_rsp_cell);
    unknown[22] = $isunknown(egr_nonempty);
    unknown[23] = $isunknown(s_axi_awready);
    unknown[24] = $isunknown(s_axi_wready);
    unknown[25] = $isunknown(s_axi_bvalid);
    unknown[26] = $isunknown(s_axi_bresp);
    unknown[27] = $isunknown(s_axi_arready);
    unknown[28] = $isunknown(s_axi_rvalid);
    unknown[29] = s_axi_rvalid !== 1'b0 && $isunknown({s_axi_rresp, s_axi_rdata});
  end

  int cycle;
  int release_cycle;
  int check_start;
  int last_unknown_cycle;
  bit checking;
  int unknown_count [WATCHED];
  int errors;

  // sampled in the middle of every clk cycle
  always @(negedge clk) begin
    cycle++;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index]) begin
        last_unknown_cycle = cycle;
      end
    end
    if (checking) begin
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] < REPORTS_PER_SIGNAL) begin
            $display("X or Z on %s in cycle %0d", watched_name[index], cycle - release_cycle);
          end
          unknown_count[index]++;
        end
      end
    end
  end

  // requests and answers, so that the idle check is not all it does
  int ingress_requests;
  int ingress_answers;
  int egress_requests;
  int egress_answers;
  int axi_answers;

  always @(posedge clk) begin
    if (checking) begin
      ingress_requests += int'(ing0_req_valid && ing0_req_ready) + int'(ing1_req_valid && ing1_req_ready);
      ingress_answers += int'(ing0_rsp_valid === 1'b1) + int'(ing1_rsp_valid === 1'b1);
      egress_requests += int'(egr0_req_valid && egr0_req_ready) + int'(egr1_req_valid && egr1_req_ready);
      egress_answers += int'(egr0_rsp_valid === 1'b1) + int'(egr1_rsp_valid === 1'b1);
    end
  end

  always @(posedge aclk) begin
    if (checking) begin
      axi_answers += int'(s_axi_bvalid === 1'b1 && s_axi_bready) + int'(s_axi_rvalid === 1'b1 && s_axi_rready);
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %s", what);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // one cell on an ingress link, held until accepted
  task automatic enqueue(input int link, input logic [7:0] queue, input logic start, input logic finish);
    int waited;
    @(negedge clk);
    if (link == 0) begin
      {ing0_req_valid, ing0_req_queue, ing0_req_start, ing0_req_end} = {1'b1, queue, start, finish};
    end else begin
      {ing1_req_valid, ing1_req_queue, ing1_req_start, ing1_req_end} = {1'b1, queue, start, finish};
    end
    waited = 0;
    while ((link == 0 ? ing0_req_ready : ing1_req_ready) !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT) begin
      fail($sformatf("ingress %0d not ready for %0d cycles", link, HANDSHAKE_LIMIT));
    end
    @(negedge clk);
    if (link == 0) begin
      {ing0_req_valid, ing0_req_queue, ing0_req_start, ing0_req_end} = '0;
    end else begin
      {ing1_req_valid, ing1_req_queue, ing1_req_start, ing1_req_end} = '0;
    end
  endtask

  task automatic dequeue(input int link, input logic [7:0] queue);
    int waited;
    @(negedge clk);
    if (link == 0) begin
      {egr0_req_valid, egr0_req_queue} = {1'b1, queue};
    end else begin
      {egr1_req_valid, egr1_req_queue} = {1'b1, queue};
    end
    waited = 0;
    while ((link == 0 ? egr0_req_ready : egr1_req_ready) !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT) begin
      fail($sformatf("egress %0d not ready for %0d cycles", link, HANDSHAKE_LIMIT));
    end
    @(negedge clk);
    if (link == 0) begin
      {egr0_req_valid, egr0_req_queue} = '0;
    end else begin
      {egr1_req_valid, egr1_req_queue} = '0;
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    @(negedge aclk);
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = {1'b1, address, 1'b1, data, 4'hf};
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < HANDSHAKE_LIMIT) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge aclk);
      waited++;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge aclk);
      waited++;
    end
    @(negedge aclk);
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready} = '0;
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("write of %h not answered in %0d aclk cycles", address, HANDSHAKE_LIMIT));
    end
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited;
    @(negedge aclk);
    {s_axi_arvalid, s_axi_araddr} = {1'b1, address};
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge aclk);
      waited++;
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge aclk);
      waited++;
    end
    @(negedge aclk);
    s_axi_rready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("read of %h not answered in %0d aclk cycles", address, HANDSHAKE_LIMIT));
    end
  endtask

  initial begin
    // every input known from time zero, both resets asserted
    rst_n = 1'b0;
    aresetn = 1'b0;
    {ing0_req_valid, ing0_req_queue, ing0_req_start, ing0_req_end} = '0;
    {ing1_req_valid, ing1_req_queue, ing1_req_start, ing1_req_end} = '0;
    {egr0_req_valid, egr0_req_queue} = '0;
    {egr1_req_valid, egr1_req_queue} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready} = '0;
    {s_axi_arvalid, s_axi_araddr, s_axi_rready} = '0;
    checking = 1'b0;
    errors = 0;

    // the RTL assertions are held off until the reset has passed its
    // synchronizer, because their disable condition is X before that
    $assertoff;

    // both resets held for RESET_CYCLES of their own clock
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        $asserton;
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        repeat (RESET_CYCLES) @(negedge aclk);
        aresetn = 1'b1;
      end
    join

    // synchronizers and counter clear, then every port must be open
    wait_clk(SETTLE_CYCLES);
    $display("control outputs known from cycle %0d after the main reset release", last_unknown_cycle + 1 - release_cycle);
    checking = 1'b1;
    check_start = cycle - release_cycle;
    if ({ing0_req_ready, ing1_req_ready, egr0_req_ready, egr1_req_ready} !== 4'hf
        || {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'h7) begin
      fail($sformatf("ports not open %0d cycles after the main reset release", SETTLE_CYCLES));
    end

    wait_clk(IDLE_CYCLES);

    // registers, listed and unlisted
    axi_read(ID);
    axi_write(HEADROOM, 32'd40);
    axi_read(HEADROOM);
    axi_read(FREE_CELLS);
    axi_write(UNLISTED, 32'd1);
    axi_read(UNLISTED);

    // single cells, a packet of three and a queue beyond QUEUES
    fork
      enqueue(0, 8'd3, 1'b1, 1'b1);
      enqueue(1, 8'd12, 1'b1, 1'b1);
    join
    enqueue(0, 8'd5, 1'b1, 1'b0);
    enqueue(0, 8'd5, 1'b0, 1'b0);
    enqueue(0, 8'd5, 1'b0, 1'b1);
    enqueue(1, 8'(QUEUES), 1'b1, 1'b1);
    wait_clk(20);

    // the cells back, an empty queue and a queue beyond QUEUES
    fork
      dequeue(0, 8'd3);
      dequeue(1, 8'd12);
    join
    dequeue(0, 8'd5);
    dequeue(0, 8'd5);
    dequeue(1, 8'd5);
    dequeue(1, 8'd40);
    dequeue(0, 8'(QUEUES));
    axi_read(DROPS0 + 16'd4 * 16'(QUEUES - 1));
    axi_write(CONTROL, 32'd1);

    wait_clk(DRAIN_CYCLES);

    // summary
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] > 0) begin
        fail($sformatf("%s unknown in %0d cycles", watched_name[index], unknown_count[index]));
      end
    end
    if (ingress_answers != ingress_requests || egress_answers != egress_requests || axi_answers != AXI_TRANSFERS) begin
      fail($sformatf("answers: ingress %0d of %0d, egress %0d of %0d, AXI %0d of %0d", ingress_answers, ingress_requests,
                     egress_answers, egress_requests, axi_answers, AXI_TRANSFERS));
    end
    $display("xcheck: cycles %0d to %0d after the main reset release checked, %0d ingress, %0d egress and %0d AXI transfers, %0d errors",
             check_start, cycle - release_cycle, ingress_requests, egress_requests, axi_answers, errors);
    if (errors > 0) begin
      $error("xcheck failed");
    end
    $finish;
  end

  initial begin
    #(851 * 5000);
    $error("xcheck: time limit");
    $finish;
  end

endmodule
