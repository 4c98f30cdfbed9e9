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

endmodule
