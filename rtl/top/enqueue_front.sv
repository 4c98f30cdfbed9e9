module enqueue_front
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_enable,
  input  logic                    hold_ingress,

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

  // requests to the selector
  output logic                    req0_valid,
  output logic [QUEUE_BITS-1:0]   req0_queue,
  output logic                    req0_start,
  output logic                    req0_end,
  output logic                    req1_valid,
  output logic [QUEUE_BITS-1:0]   req1_queue,
  output logic                    req1_start,
  output logic                    req1_end,

  // responses from the crossbar
  input  logic                    response0_valid,
  input  logic                    response0_admit,
  input  logic [CELL_BITS-1:0]    response0_cell,
  input  logic                    response1_valid,
  input  logic                    response1_admit,
  input  logic [CELL_BITS-1:0]    response1_cell
);

  localparam int PORT_QUEUES = 1 << $bits(ing0_req_queue);

  logic [1:0]                   request_valid;
  logic [1:0][7:0]              request_queue;
  logic [1:0]                   request_start;
  logic [1:0]                   request_end;
  logic [1:0]                   request_in_range;
  logic [1:0]                   bypass_valid;

  logic [1:0]                   return_valid;
  logic [1:0]                   return_admit;
  logic [1:0][CELL_BITS-1:0]    return_cell;

  // ready at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing0_req_ready <= 1'b0;
      ing1_req_ready <= 1'b0;
    end else begin
      ing0_req_ready <= port_enable & ~hold_ingress;
      ing1_req_ready <= port_enable & ~hold_ingress;
    end
  end

  // request registers, edge 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid[0] <= ing0_req_valid & ing0_req_ready;
      request_valid[1] <= ing1_req_valid & ing1_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_queue[0] <= ing0_req_queue;
    request_start[0] <= ing0_req_start;
    request_end[0] <= ing0_req_end;
    request_queue[1] <= ing1_req_queue;
    request_start[1] <= ing1_req_start;
    request_end[1] <= ing1_req_end;
  end

  // queue range check
  for (genvar link = 0; link < 2; link++) begin : g_range
    if (QUEUES < PORT_QUEUES) begin : g_check
      assign request_in_range[link] = request_queue[link] < 8'(QUEUES);
    end else begin : g_full
      assign request_in_range[link] = 1'b1;
    end
  end

  assign req0_valid = request_valid[0] & request_in_range[0];
  assign req0_queue = request_queue[0][QUEUE_BITS-1:0];
  assign req0_start = request_start[0];
  assign req0_end = request_end[0];
  assign req1_valid = request_valid[1] & request_in_range[1];
  assign req1_queue = request_queue[1][QUEUE_BITS-1:0];
  assign req1_start = request_start[1];
  assign req1_end = request_end[1];

  // a request for a queue the block does not have never reaches the
  // selector, and its drop answer runs beside the pipeline from edge 1 to
  // the output register
  if (QUEUES < PORT_QUEUES) begin : g_bypass
    logic [1:0][7:0] bypass_delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bypass_delay <= '0;
      end else begin
        for (int link = 0; link < 2; link++) begin
          bypass_delay[link] <= {bypass_delay[link][6:0], request_valid[link] & ~request_in_range[link]};
        end
      end
    end

    assign bypass_valid[0] = bypass_delay[0][7];
    assign bypass_valid[1] = bypass_delay[1][7];
  end else begin : g_no_bypass
    assign bypass_valid = '0;
  end

  // return register, edge 9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid[0] <= response0_valid;
      return_valid[1] <= response1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_admit[0] <= response0_admit;
    return_cell[0] <= response0_cell;
    return_admit[1] <= response1_admit;
    return_cell[1] <= response1_cell;
  end

  // output register, edge 10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing0_rsp_valid <= 1'b0;
      ing0_rsp_admit <= 1'b0;
      ing0_rsp_cell <= '0;
      ing1_rsp_valid <= 1'b0;
      ing1_rsp_admit <= 1'b0;
      ing1_rsp_cell <= '0;
    end else begin
      ing0_rsp_valid <= return_valid[0] | bypass_valid[0];
      ing0_rsp_admit <= return_admit[0];
      ing0_rsp_cell <= return_cell[0];
      ing1_rsp_valid <= return_valid[1] | bypass_valid[1];
      ing1_rsp_admit <= return_admit[1];
      ing1_rsp_cell <= return_cell[1];
    end
  end

endmodule
