module event_counters
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // events: drops on link 0, drops on link 1, pushed-out cells
  input  logic [2:0]                        event_valid,
  input  logic [2:0][QUEUE_BITS-1:0]        event_queue,

  // reads from the register file
  input  logic                              read_request,
  input  logic [1:0]                        read_source,
  input  logic [QUEUE_BITS-1:0]             read_queue,
  output logic                              read_done,
  output logic [31:0]                       read_data,

  output logic                              clear_running
);

  localparam int SOURCES = 3;
  localparam int LOW_BITS = 4;
  localparam int HIGH_BITS = 32 - LOW_BITS;
  localparam int GROUP = 16;
  localparam int GROUPS = QUEUES / GROUP;
  localparam int CARRY_DEPTH = QUEUES / 4;
  localparam int CARRY_BITS = $clog2(CARRY_DEPTH);
  localparam int CARRY_GROUP = 8;
  localparam int PARTS = CARRY_DEPTH / 16;

  logic [6:0]                               clear_address;

  logic [SOURCES-1:0]                       read_stage_valid;
  logic [SOURCES-1:0][HIGH_BITS-1:0]        read_stage_high;
  logic [SOURCES-1:0][PARTS-1:0][4:0]       read_stage_part;
  logic [SOURCES-1:0][LOW_BITS-1:0]         read_stage_low;
  logic [HIGH_BITS-1:0]                     result_high;
  logic [PARTS-1:0][4:0]                    result_part;
  logic [LOW_BITS-1:0]                      result_low;
  logic [CARRY_BITS:0]                      result_pending;

  // counter clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_running <= 1'b1;
      clear_address <= '0;
    end else if (clear_running) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clear_running <= 1'b0;
      end
    end
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    logic                                   event_pending;
    logic [QUEUE_BITS-1:0]                  event_counter;
    logic [QUEUES-1:0][LOW_BITS-1:0]        low;
    logic                                   wrap;

    logic [CARRY_DEPTH-1:0]                 carry_valid;
    logic [CARRY_DEPTH-1:0][QUEUE_BITS-1:0] carry_counter;
    logic [CARRY_BITS-1:0]                  carry_write;
    logic [CARRY_BITS-1:0]                  carry_read;
    logic                                   carry_empty;
    logic [QUEUE_BITS-1:0]                  carry_head;

    logic                                   axi_read;
    logic                                   carry_pop;
    logic                                   ram_read_enable;
    logic [6:0]                             ram_read_address;
    logic [63:0]                            ram_read_data;
    logic                                   ram_write_enable;
    logic [6:0]                             ram_write_address;
    logic [63:0]                            ram_write_data;
    logic [63:0]                            ram_write_mask;

    logic                                   update_valid;
    logic [QUEUE_BITS-1:0]                  update_counter;
    logic                                   lookup_valid;
    logic [QUEUE_BITS-1:0]                  lookup_counter;
    logic                                   forward_valid;
    logic [QUEUE_BITS-1:0]                  forward_counter;
    logic [HIGH_BITS-1:0]                   forward_high;
    logic [HIGH_BITS-1:0]                   update_high;
    logic [HIGH_BITS-1:0]                   lookup_high;
    logic [CARRY_DEPTH-1:0]                 lookup_match;
    logic                                   stage_valid;
    logic [HIGH_BITS-1:0]                   stage_high;
    logic [PARTS-1:0][4:0]                  lookup_part;
    logic [PARTS-1:0][4:0]                  stage_part;
    logic [LOW_BITS-1:0]                    stage_low;

    // event register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_pending <= 1'b0;
      end else begin
        event_pending <= event_valid[source];
      end
    end

    always_ff @(posedge clk) begin
      event_counter <= event_queue[source];
    end

    // low bits, one clock gate per group of counters
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic                             group_clk;
      logic [GROUP-1:0][LOW_BITS-1:0]   group_low;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (event_pending & (event_counter[QUEUE_BITS-1:4] == (QUEUE_BITS-4)'(group)))),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int index = 0; index < GROUP; index++) begin
          if (!rst_n) begin
            group_low[index] <= '0;
          end else if (event_counter[3:0] == 4'(index)) begin
            group_low[index] <= group_low[index] + 4'd1;
          end
        end
      end

      assign low[group*GROUP +: GROUP] = group_low;
    end

    assign wrap = event_pending & (low[event_counter] == 4'hf);

    // carries wait here for the read port. They arrive at most once a cycle,
    // and faster than once in sixteen cycles for no more than about QUEUES
    // cycles. AXI reads take the port at most once in ten cycles, so about
    // QUEUES / 10 carries wait at most, and the queue holds QUEUES / 4.
    assign carry_empty = ~carry_valid[carry_read];
    assign carry_head = carry_counter[carry_read];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry_write <= '0;
        carry_read <= '0;
      end else begin
        carry_write <= carry_write + CARRY_BITS'(wrap);
        carry_read <= carry_read + CARRY_BITS'(carry_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry_valid <= '0;
      end else begin
        for (int index = 0; index < CARRY_DEPTH; index++) begin
          if (wrap && carry_write == CARRY_BITS'(index)) begin
            carry_valid[index] <= 1'b1;
          end else if (carry_pop && carry_read == CARRY_BITS'(index)) begin
            carry_valid[index] <= 1'b0;
          end
        end
      end
    end

    for (genvar group = 0; group < CARRY_DEPTH / CARRY_GROUP; group++) begin : g_carry
      logic                                   group_clk;
      logic [CARRY_GROUP-1:0][QUEUE_BITS-1:0] group_counter;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (wrap & (carry_write[CARRY_BITS-1:3] == (CARRY_BITS-3)'(group))),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int index = 0; index < CARRY_GROUP; index++) begin
          if (carry_write[2:0] == 3'(index)) begin
            group_counter[index] <= event_counter;
          end
        end
      end

      assign carry_counter[group*CARRY_GROUP +: CARRY_GROUP] = group_counter;
    end

    // read port, AXI reads before carries
    assign axi_read = read_request & (read_source == 2'(source));
    assign carry_pop = ~axi_read & ~carry_empty & ~clear_running;
    assign ram_read_enable = axi_read | carry_pop;
    assign ram_read_address = axi_read ? 7'(read_queue[QUEUE_BITS-1:1]) : 7'(carry_head[QUEUE_BITS-1:1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid <= 1'b0;
        lookup_valid <= 1'b0;
      end else begin
        update_valid <= carry_pop;
        lookup_valid <= axi_read;
      end
    end

    always_ff @(posedge clk) begin
      update_counter <= carry_head;
      lookup_counter <= read_queue;
    end

    // a word written in the cycle of its read comes back old, so the last
    // write is kept for a cycle and replaces the read data
    assign update_high = (forward_valid && forward_counter == update_counter)
                       ? forward_high
                       : (update_counter[0] ? ram_read_data[32 +: HIGH_BITS] : ram_read_data[0 +: HIGH_BITS]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        forward_valid <= 1'b0;
      end else begin
        forward_valid <= update_valid;
      end
    end

    always_ff @(posedge clk) begin
      forward_counter <= update_counter;
      forward_high <= update_high + HIGH_BITS'(1);
    end

    // write port, clear before carry updates
    always_comb begin
      ram_write_enable = clear_running | update_valid;
      ram_write_address = 7'(update_counter[QUEUE_BITS-1:1]);
      ram_write_data = {2{{LOW_BITS{1'b0}}, update_high + HIGH_BITS'(1)}};
      ram_write_mask = update_counter[0]
                     ? {{LOW_BITS{1'b0}}, {HIGH_BITS{1'b1}}, 32'd0}
                     : {32'd0, {LOW_BITS{1'b0}}, {HIGH_BITS{1'b1}}};
      if (clear_running) begin
        ram_write_address = clear_address;
        ram_write_data = '0;
        ram_write_mask = '1;
      end
    end

    link_ram u_ram (
      .clk           (clk),
      .read_enable   (ram_read_enable),
      .read_address  (ram_read_address),
      .read_data     (ram_read_data),
      .write_enable  (ram_write_enable),
      .write_address (ram_write_address),
      .write_data    (ram_write_data),
      .write_mask    (ram_write_mask)
    );

    // AXI lookup of upper bits, waiting carries and low bits, all as of one
    // edge
    assign lookup_high = (forward_valid && forward_counter == lookup_counter)
                       ? forward_high
                       : (lookup_counter[0] ? ram_read_data[32 +: HIGH_BITS] : ram_read_data[0 +: HIGH_BITS]);

    for (genvar index = 0; index < CARRY_DEPTH; index++) begin : g_match
      assign lookup_match[index] = carry_valid[index] & (carry_counter[index] == lookup_counter);
    end

    // waiting carries of the counter, counted by sixteen entries here and
    // summed in the next cycle
    always_comb begin
      for (int part = 0; part < PARTS; part++) begin
        lookup_part[part] = '0;
        for (int index = 0; index < 16; index++) begin
          lookup_part[part] = lookup_part[part] + 5'(lookup_match[16*part + index]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= lookup_valid;
      end
    end

    always_ff @(posedge clk) begin
      stage_high <= lookup_high;
      stage_part <= lookup_part;
      stage_low <= low[lookup_counter];
    end

    assign read_stage_valid[source] = stage_valid;
    assign read_stage_high[source] = stage_high;
    assign read_stage_part[source] = stage_part;
    assign read_stage_low[source] = stage_low;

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

    a_carry_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) wrap |-> !carry_valid[carry_write]);
`endif
  end

  // read result, upper bits plus the waiting carries
  always_comb begin
    result_high = '0;
    result_part = '0;
    result_low = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (read_stage_valid[source]) begin
        result_high = read_stage_high[source];
        result_part = read_stage_part[source];
        result_low = read_stage_low[source];
      end
    end
    result_pending = '0;
    for (int part = 0; part < PARTS; part++) begin
      result_pending = result_pending + (CARRY_BITS + 1)'(result_part[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      read_done <= |read_stage_valid;
      if (|read_stage_valid) begin
        read_data <= {result_high + HIGH_BITS'(result_pending), result_low};
      end
    end
  end

endmodule
