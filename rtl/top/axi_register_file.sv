module axi_register_file
  import mmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    aclk,
  input  logic                    main_reset_n,
  input  logic                    axi_reset_n,
  input  logic                    main_fence,
  input  logic                    clear_running,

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
  output logic [1:0]              s_axi_rresp,

  // configuration of the selector
  output logic                    pushout_enable,
  output logic [ENTRY_BITS-1:0]   headroom,
  output logic [4*CLASSES-1:0]    alpha,

  // status
  input  logic [CELL_BITS:0]      free_cells,
  input  logic [BANKS-1:0]        parity_error,
  input  logic [BANKS-1:0]        overflow_error,
  input  logic                    pushout_event,
  output logic [BANKS-1:0]        inject_parity,

  // counter reads
  output logic                    counter_read_request,
  output logic [1:0]              counter_read_source,
  output logic [QUEUE_BITS-1:0]   counter_read_queue,
  input  logic                    counter_read_done,
  input  logic [31:0]             counter_read_data
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h434D4D55;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_HEADROOM = 16'h0008;
  localparam logic [15:0] ADDRESS_ALPHA = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_FREE_CELLS = 16'h0014;
  localparam logic [15:0] ADDRESS_PARITY_ERRS = 16'h0018;
  localparam logic [15:0] ADDRESS_INJECT = 16'h001C;
  localparam logic [15:0] ADDRESS_PUSHOUTS_ALL = 16'h0020;

  logic                   main_blocked;

  logic                   ar_ready;
  logic                   aw_ready;
  logic                   w_ready;

  logic                   read_wait;
  logic                   read_toggle;
  logic [15:0]            read_address;
  logic                   write_wait;
  logic                   write_toggle;
  logic                   write_cut;
  logic                   aw_held;
  logic [15:0]            write_address;
  logic                   w_held;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;

  logic                   read_served;
  logic                   read_busy;
  logic [31:0]            read_result;
  logic [1:0]             read_result_resp;
  logic                   write_served;
  logic [1:0]             write_result_resp;

  logic [BANKS-1:0]       parity_seen;
  logic [BANKS-1:0]       overflow_seen;
  logic [31:0]            parity_count;
  logic                   overflow_sticky;
  logic [CELL_BITS:0]     free_cells_seen;
  logic [31:0]            parity_added;
  logic                   pushout_seen;
  logic [31:0]            pushout_total;

  logic                   read_request;
  logic                   read_is_counter;
  logic [1:0]             read_counter_source;
  logic [QUEUE_BITS-1:0]  read_counter_queue;
  logic                   read_listed;
  logic [31:0]            read_value;

  logic                   write_request;
  logic                   write_allowed;
  logic [4*CLASSES-1:0]   alpha_written;

  // main side blocked, seen by the AXI side
  always_ff @(posedge clk) begin
    main_blocked <= main_fence;
  end

  // the ready registers leave the reset with the logic behind them, so each port is also
  // gated with the reset itself and is low in the cycle before the reset's first edge
  assign s_axi_arready = ar_ready & axi_reset_n;
  assign s_axi_awready = aw_ready & axi_reset_n;
  assign s_axi_wready = w_ready & axi_reset_n;

  // AXI read channel
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      ar_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
      read_wait <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        ar_ready <= 1'b0;
        read_wait <= 1'b1;
        read_toggle <= ~read_toggle;
      end else if (read_wait && main_blocked) begin
        read_wait <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= '0;
        s_axi_rresp <= RESP_SLVERR;
      end else if (read_wait && read_served == read_toggle) begin
        read_wait <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_result;
        s_axi_rresp <= read_result_resp;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        ar_ready <= ~main_fence;
      end else if (!read_wait && !s_axi_rvalid) begin
        ar_ready <= ~main_fence;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // AXI write channels
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_wait <= 1'b0;
      write_toggle <= 1'b0;
      write_cut <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
        aw_ready <= 1'b0;
      end else if (!aw_held) begin
        aw_ready <= ~main_fence;
      end

      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
        w_ready <= 1'b0;
      end else if (!w_held) begin
        w_ready <= ~main_fence;
      end

      // a main reset between the address and the data cuts the transfer
      if (main_blocked && (aw_held || w_held) && !s_axi_bvalid) begin
        write_cut <= 1'b1;
      end

      if (aw_held && w_held && !write_wait && !s_axi_bvalid) begin
        if (write_cut || main_blocked) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESP_SLVERR;
        end else begin
          write_wait <= 1'b1;
          write_toggle <= ~write_toggle;
        end
      end else if (write_wait && main_blocked) begin
        write_wait <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_SLVERR;
      end else if (write_wait && write_served == write_toggle) begin
        write_wait <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_result_resp;
      end else if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        aw_held <= 1'b0;
        w_held <= 1'b0;
        write_cut <= 1'b0;
        aw_ready <= ~main_fence;
        w_ready <= ~main_fence;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // status inputs from the banks and the selector
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      parity_seen <= '0;
      overflow_seen <= '0;
    end else begin
      parity_seen <= parity_error;
      overflow_seen <= overflow_error;
    end
  end

  always_ff @(posedge clk) begin
    free_cells_seen <= free_cells;
  end

  always_comb begin
    parity_added = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      parity_added = parity_added + 32'(parity_seen[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      parity_count <= '0;
      overflow_sticky <= 1'b0;
    end else begin
      parity_count <= parity_count + parity_added;
      overflow_sticky <= overflow_sticky | (|overflow_seen);
    end
  end

  // cells pushed out of every queue
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      pushout_seen <= 1'b0;
      pushout_total <= '0;
    end else begin
      pushout_seen <= pushout_event;
      pushout_total <= pushout_total + 32'(pushout_seen);
    end
  end

  // read decode
  assign read_request = (read_toggle != read_served) & ~read_busy;
  assign read_is_counter = (read_address[15:12] == 4'h1) & (read_address[11:10] != 2'd3)
                         & (read_address[1:0] == 2'd0) & ({1'b0, read_address[9:2]} < 9'(QUEUES));
  assign read_counter_source = read_address[11:10];
  assign read_counter_queue = read_address[2 +: QUEUE_BITS];

  always_comb begin
    read_listed = 1'b1;
    read_value = '0;
    case (read_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CONTROL:     read_value = 32'(pushout_enable);
      ADDRESS_HEADROOM:    read_value = 32'(headroom);
      ADDRESS_ALPHA:       read_value = alpha;
      ADDRESS_STATUS:      read_value = {30'd0, overflow_sticky, clear_running};
      ADDRESS_FREE_CELLS:  read_value = 32'(free_cells_seen);
      ADDRESS_PARITY_ERRS: read_value = parity_count;
      ADDRESS_INJECT:      read_value = '0;
      ADDRESS_PUSHOUTS_ALL: read_value = pushout_total;
      default:             read_listed = 1'b0;
    endcase
  end

  // read service
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      read_served <= 1'b0;
      read_busy <= 1'b0;
      counter_read_request <= 1'b0;
    end else if (main_fence) begin
      read_served <= read_toggle;
      read_busy <= 1'b0;
      counter_read_request <= 1'b0;
    end else begin
      counter_read_request <= 1'b0;
      if (read_request && read_is_counter) begin
        read_busy <= 1'b1;
        counter_read_request <= 1'b1;
      end else if (read_request) begin
        read_served <= read_toggle;
      end else if (read_busy && counter_read_done) begin
        read_busy <= 1'b0;
        read_served <= read_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request && !read_is_counter) begin
      read_result <= read_listed ? read_value : '0;
      read_result_resp <= read_listed ? RESP_OKAY : RESP_SLVERR;
    end else if (read_busy && counter_read_done) begin
      read_result <= counter_read_data;
      read_result_resp <= RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    counter_read_source <= read_counter_source;
    counter_read_queue <= read_counter_queue;
  end

  // write decode
  assign write_request = (write_toggle != write_served) & ~main_fence & axi_reset_n;

  // read-only and unlisted addresses both answer SLVERR
  always_comb begin
    case (write_address)
      ADDRESS_CONTROL,
      ADDRESS_HEADROOM,
      ADDRESS_ALPHA,
      ADDRESS_INJECT: write_allowed = 1'b1;
      default:        write_allowed = 1'b0;
    endcase
  end

  // an ALPHA field above 9 is stored as 9
  for (genvar field = 0; field < CLASSES; field++) begin : g_alpha
    logic [3:0] written;

    assign written = write_strobe[field / 2] ? write_data[4*field +: 4] : alpha[4*field +: 4];
    assign alpha_written[4*field +: 4] = written > 4'd9 ? 4'd9 : written;
  end

  // write service
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      write_served <= 1'b0;
    end else if (main_fence) begin
      write_served <= write_toggle;
    end else if (write_request) begin
      write_served <= write_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_result_resp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      pushout_enable <= 1'b1;
      headroom <= ENTRY_BITS'(32);
      alpha <= 32'h66666666;
      inject_parity <= '0;
    end else begin
      inject_parity <= '0;
      if (write_request) begin
        case (write_address)
          ADDRESS_CONTROL: begin
            if (write_strobe[0]) begin
              pushout_enable <= write_data[0];
            end
          end
          ADDRESS_HEADROOM: begin
            if (write_strobe[0]) begin
              headroom[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              headroom[ENTRY_BITS-1:8] <= write_data[ENTRY_BITS-1:8];
            end
          end
          ADDRESS_ALPHA: begin
            alpha <= alpha_written;
          end
          ADDRESS_INJECT: begin
            if (write_strobe[0]) begin
              inject_parity <= write_data[BANKS-1:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
