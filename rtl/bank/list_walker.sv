module list_walker
  import mmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // walk start, as the pushout slot saw the sub-list
  input  logic                                 start_valid,
  input  logic [QUEUE_BITS-1:0]                start_queue,
  input  logic [ENTRY_BITS:0]                  start_count,
  input  logic [2:0]                           start_flags,
  input  logic [ENTRY_BITS-1:0]                start_prev,
  input  logic                                 start_pending,
  input  logic                                 start_linked,

  // depth from which a running walk can no longer give the nearest start cell
  input  logic                                 limit_valid,
  input  logic [3:0]                           limit_depth,

  // tail read landing applied this cycle
  input  logic                                 tail_update_valid,
  input  logic [QUEUE_BITS-1:0]                tail_update_queue,
  input  logic [ENTRY_BITS-1:0]                tail_update_prev,
  input  logic [2:0]                           tail_update_flags,
  input  logic                                 tail_update_error,

  // operations that change the walked sub-list
  input  logic [1:0]                           deq_valid,
  input  logic [1:0][QUEUE_BITS-1:0]           deq_queue,
  input  logic                                 unlink_valid,
  input  logic [QUEUE_BITS-1:0]                unlink_queue,
  input  logic [1:0]                           link_valid,
  input  logic [1:0][QUEUE_BITS-1:0]           link_queue,

  // reads
  output logic                                 read_valid,
  output logic [ENTRY_BITS-1:0]                read_entry,
  input  logic                                 land_valid,
  input  logic [ENTRY_BITS-1:0]                land_prev,
  input  logic [2:0]                           land_flags,
  input  logic                                 land_error,

  output logic                                 walk_done,
  output logic                                 walk_found,
  output logic [ENTRY_BITS-1:0]                walk_depth,
  output logic                                 parity_error
);

  // a walk looks at depths 0 to 15 and then answers none
  localparam int STEPS = 16;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_TAIL,
    READING,
    ENDING
  } walk_state_t;

  walk_state_t             state;
  logic [QUEUE_BITS-1:0]   queue;
  logic [ENTRY_BITS:0]     count;
  logic [ENTRY_BITS-1:0]   depth;
  logic [4:0]              depth_end;

  // count of the walked sub-list after this cycle's dequeues and unlinks
  logic [1:0]              removed;
  logic                    linked;
  logic [ENTRY_BITS:0]     base_count;
  logic [ENTRY_BITS:0]     count_now;
  logic [QUEUE_BITS-1:0]   queue_now;

  assign queue_now = state == IDLE ? start_queue : queue;
  assign base_count = state == IDLE ? start_count : count;
  assign removed = 2'(deq_valid[0] && deq_queue[0] == queue_now)
                   + 2'(deq_valid[1] && deq_queue[1] == queue_now)
                   + 2'(unlink_valid && unlink_queue == queue_now);
  assign linked = (link_valid[0] && link_queue[0] == queue_now)
                  || (link_valid[1] && link_queue[1] == queue_now);
  assign count_now = base_count > (ENTRY_BITS + 1)'(removed) ? base_count - (ENTRY_BITS + 1)'(removed) : '0;

  // step: look at the entry at depth d with its own flags and prev
  logic                    look;
  logic [ENTRY_BITS-1:0]   look_depth;
  logic [2:0]              look_flags;
  logic [ENTRY_BITS-1:0]   look_prev;
  logic                    finish;
  logic                    found;

  always_comb begin
    look = 1'b0;
    look_depth = depth;
    look_flags = land_flags;
    look_prev = land_prev;
    finish = 1'b0;
    found = 1'b0;
    read_valid = 1'b0;
    read_entry = look_prev;
    parity_error = 1'b0;

    case (state)
      IDLE: begin
        if (start_valid) begin
          look_depth = '0;
          look_flags = start_flags;
          look_prev = start_prev;
          if (linked || start_linked || start_count == '0) begin
            finish = 1'b1;
          end else if (!start_pending) begin
            look = 1'b1;
          end
        end
      end
      WAIT_TAIL: begin
        look_depth = '0;
        look_flags = tail_update_flags;
        look_prev = tail_update_prev;
        if (linked) begin
          finish = 1'b1;
        end else if (tail_update_valid && tail_update_queue == queue) begin
          finish = tail_update_error;
          look = !tail_update_error;
        end
      end
      READING: begin
        if (land_valid) begin
          parity_error = land_error;
          if (linked || count_now <= (ENTRY_BITS + 1)'(depth) || land_error) begin
            finish = 1'b1;
          end else begin
            look = 1'b1;
          end
        end
      end
      ENDING: begin
        finish = land_valid;
      end
      default: begin
      end
    endcase

    if (look) begin
      if (look_flags[FLAG_START]) begin
        finish = 1'b1;
        found = 1'b1;
      end else if (count_now <= (ENTRY_BITS + 1)'(look_depth) + 1'b1
                   || look_depth + 1'b1 >= ENTRY_BITS'(depth_end)) begin
        finish = 1'b1;
      end else begin
        read_valid = 1'b1;
        read_entry = look_prev;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      walk_done <= 1'b0;
      walk_found <= 1'b0;
      walk_depth <= '0;
    end else begin
      walk_done <= finish;
      walk_found <= found;
      walk_depth <= found ? look_depth : '0;
      if (finish) begin
        state <= IDLE;
      end else if (read_valid) begin
        state <= READING;
      end else if (state == IDLE && start_valid) begin
        state <= WAIT_TAIL;
      end else if (state == READING && linked) begin
        state <= ENDING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      queue <= start_queue;
      depth_end <= 5'(STEPS);
    end else if (limit_valid && 5'(limit_depth) < depth_end) begin
      depth_end <= 5'(limit_depth);
    end
    count <= count_now;
    if (read_valid) begin
      depth <= look_depth + 1'b1;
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) start_valid |-> state == IDLE)
    else $error("walk started while another runs");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (state != IDLE && unlink_valid) |-> unlink_queue != queue)
    else $error("unlink on the walked sub-list");
`endif

endmodule
