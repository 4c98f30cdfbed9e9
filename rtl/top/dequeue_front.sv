module dequeue_front
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_enable,
  input  logic                    hold_egress,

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

  // requests to the queue table
  output logic                    request0_valid,
  output logic [7:0]              request0_queue,
  output logic                    request1_valid,
  output logic [7:0]              request1_queue,
  output logic [QUEUES/16-1:0]    request0_group,
  output logic [15:0]             request0_member,
  output logic [QUEUES/16-1:0]    request1_group,
  output logic [15:0]             request1_member,

  // responses from the crossbar
  input  logic                    response0_valid,
  input  logic                    response0_empty,
  input  logic [CELL_BITS-1:0]    response0_cell,
  input  logic                    response0_start,
  input  logic                    response0_end,
  input  logic                    response0_error,
  input  logic                    response1_valid,
  input  logic                    response1_empty,
  input  logic [CELL_BITS-1:0]    response1_cell,
  input  logic                    response1_start,
  input  logic                    response1_end,
  input  logic                    response1_error,

  input  logic [QUEUES-1:0]       nonempty
);

  logic [1:0]                   return_valid;
  logic [1:0]                   return_empty;
  logic [1:0][CELL_BITS-1:0]    return_cell;
  logic [1:0]                   return_start;
  logic [1:0]                   return_end;
  logic [1:0]                   return_error;

  // ready at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr0_req_ready <= 1'b0;
      egr1_req_ready <= 1'b0;
    end else begin
      egr0_req_ready <= port_enable & ~hold_egress;
      egr1_req_ready <= port_enable & ~hold_egress;
    end
  end

  // request registers, edge 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request0_valid <= 1'b0;
      request1_valid <= 1'b0;
    end else begin
      request0_valid <= egr0_req_valid & egr0_req_ready;
      request1_valid <= egr1_req_valid & egr1_req_ready;
    end
  end

  // the queue also goes to the table as two one-hot halves, which keeps a
  // decoder out of the table's update loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request0_group <= '0;
      request1_group <= '0;
    end else begin
      for (int group = 0; group < QUEUES/16; group++) begin
        request0_group[group] <= egr0_req_valid & egr0_req_ready & (egr0_req_queue[7:4] == 4'(group));
        request1_group[group] <= egr1_req_valid & egr1_req_ready & (egr1_req_queue[7:4] == 4'(group));
      end
    end
  end

  always_ff @(posedge clk) begin
    request0_queue <= egr0_req_queue;
    request1_queue <= egr1_req_queue;
    for (int member = 0; member < 16; member++) begin
      request0_member[member] <= egr0_req_queue[3:0] == 4'(member);
      request1_member[member] <= egr1_req_queue[3:0] == 4'(member);
    end
  end

  // return register, edge 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid[0] <= response0_valid;
      return_valid[1] <= response1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_empty[0] <= response0_empty;
    return_cell[0] <= response0_cell;
    return_start[0] <= response0_start;
    return_end[0] <= response0_end;
    return_error[0] <= response0_error;
    return_empty[1] <= response1_empty;
    return_cell[1] <= response1_cell;
    return_start[1] <= response1_start;
    return_end[1] <= response1_end;
    return_error[1] <= response1_error;
  end

  // output register, edge 9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr0_rsp_valid <= 1'b0;
      egr0_rsp_empty <= 1'b0;
      egr0_rsp_cell <= '0;
      egr0_rsp_start <= 1'b0;
      egr0_rsp_end <= 1'b0;
      egr0_rsp_error <= 1'b0;
      egr1_rsp_valid <= 1'b0;
      egr1_rsp_empty <= 1'b0;
      egr1_rsp_cell <= '0;
      egr1_rsp_start <= 1'b0;
      egr1_rsp_end <= 1'b0;
      egr1_rsp_error <= 1'b0;
    end else begin
      egr0_rsp_valid <= return_valid[0];
      egr0_rsp_empty <= return_empty[0];
      egr0_rsp_cell <= return_cell[0];
      egr0_rsp_start <= return_start[0];
      egr0_rsp_end <= return_end[0];
      egr0_rsp_error <= return_error[0];
      egr1_rsp_valid <= return_valid[1];
      egr1_rsp_empty <= return_empty[1];
      egr1_rsp_cell <= return_cell[1];
      egr1_rsp_start <= return_start[1];
      egr1_rsp_end <= return_end[1];
      egr1_rsp_error <= return_error[1];
    end
  end

  // nonempty vector at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_nonempty <= '0;
    end else begin
      egr_nonempty <= nonempty;
    end
  end

endmodule
