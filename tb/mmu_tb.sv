`timescale 1ns/1ps

module mmu_tb;
  import mmu_pkg::*;
  import mmu_tb_pkg::*;

  localparam int INGRESS_LATENCY = 10;
  localparam int EGRESS_LATENCY = 9;
  localparam int READ_BOUND = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int NONEMPTY_DELAY = 6;
  localparam int STUCK_LIMIT = 400;
  localparam int HEADROOM_RESET = 32;

  // rst_n passes two synchronizer stages and the top's registered copy, and each partition registers it once
  // more, so outputs and responses are judged again only six cycles after rst_n falls
  localparam int RESET_SETTLE = 6;
  localparam int RESET_CUT = 5;
  localparam int AXI_RESET_SETTLE = 3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_HEADROOM = 16'h0008;
  localparam logic [15:0] ADDR_ALPHA = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_FREE_CELLS = 16'h0014;
  localparam logic [15:0] ADDR_PARITY_ERRS = 16'h0018;
  localparam logic [15:0] ADDR_INJECT = 16'h001C;
  localparam logic [15:0] ADDR_PUSHOUTS_ALL = 16'h0020;
  localparam logic [15:0] ADDR_DROPS0 = 16'h1000;
  localparam logic [15:0] ADDR_DROPS1 = 16'h1400;
  localparam logic [15:0] ADDR_PUSHOUTS = 16'h1800;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic                    clk;
  logic                    rst_n;
  logic                    aclk;
  logic                    aresetn;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    ing0_req_valid;
  logic                    ing0_req_ready;
  logic [7:0]              ing0_req_queue;
  logic                    ing0_req_start;
  logic                    ing0_req_end;
  logic                    ing0_rsp_valid;
  logic                    ing0_rsp_admit;
  logic [CELL_BITS-1:0]    ing0_rsp_cell;
  logic                    ing1_req_valid;
  logic                    ing1_req_ready;
  logic [7:0]              ing1_req_queue;
  logic                    ing1_req_start;
  logic                    ing1_req_end;
  logic                    ing1_rsp_valid;
  logic                    ing1_rsp_admit;
  logic [CELL_BITS-1:0]    ing1_rsp_cell;
  logic                    egr0_req_valid;
  logic                    egr0_req_ready;
  logic [7:0]              egr0_req_queue;
  logic                    egr0_rsp_valid;
  logic                    egr0_rsp_empty;
  logic [CELL_BITS-1:0]    egr0_rsp_cell;
  logic                    egr0_rsp_start;
  logic                    egr0_rsp_end;
  logic                    egr0_rsp_error;
  logic                    egr1_req_valid;
  logic                    egr1_req_ready;
  logic [7:0]              egr1_req_queue;
  logic                    egr1_rsp_valid;
  logic                    egr1_rsp_empty;
  logic [CELL_BITS-1:0]    egr1_rsp_cell;
  logic                    egr1_rsp_start;
  logic                    egr1_rsp_end;
  logic                    egr1_rsp_error;
  logic [QUEUES-1:0]       egr_nonempty;
  logic                    s_axi_awvalid;
  logic                    s_axi_awready;
  logic [15:0]             s_axi_awaddr;
  logic [2:0]              s_axi_awprot;
  logic                    s_axi_wvalid;
  logic                    s_axi_wready;
  logic [31:0]             s_axi_wdata;
  logic [3:0]              s_axi_wstrb;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid;
  logic                    s_axi_arready;
  logic [15:0]             s_axi_araddr;
  logic [2:0]              s_axi_arprot;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;

  mmu_top dut (.*);

  mmu_model model;
  string test_name;
  int seed;
  int max_errors;
  int cycle_limit;
  int now;

  // clocks
  real period_ns;
  real high_ns;

  initial begin
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 0;
    aclk = 0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      aclk = ~aclk;
      #(high_ns);
      clk = 0;
    end
  end

  // random numbers, the same in every simulator
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit is_class7(int queue);
    return queue % CLASSES == CLASSES - 1;
  endfunction

  // highest-class queue k of a link: link 0 takes even ports, link 1 odd ones
  function automatic int top_queue(int link, int k);
    int ports = QUEUES / CLASSES / 2;
    return CLASSES * (2 * (k % ports) + link) + CLASSES - 1;
  endfunction

  // ingress links
  typedef struct packed {
    logic       gap;
    logic [7:0] queue;
    logic       start;
    logic       last;
  } ingress_item_t;

  typedef struct packed {
    int            cycle;
    ingress_item_t item;
  } ingress_pending_t;

  ingress_item_t    ingress_fifo0[$];
  ingress_item_t    ingress_fifo1[$];
  ingress_pending_t ingress_pending0[$];
  ingress_pending_t ingress_pending1[$];
  int ingress_stall[2];
  int ingress_accepted[2];

  // egress links
  localparam int EGRESS_LIST = 0;
  localparam int EGRESS_NONEMPTY = 1;
  localparam int EGRESS_DRAIN = 2;
  localparam int EGRESS_SWEEP = 3;
  localparam int EGRESS_FIXED = 4;

  typedef struct packed {
    logic       gap;
    logic [7:0] queue;
  } egress_item_t;

  typedef struct packed {
    int         cycle;
    logic [7:0] queue;
  } egress_pending_t;

  egress_item_t    egress_fifo0[$];
  egress_item_t    egress_fifo1[$];
  egress_pending_t egress_pending0[$];
  egress_pending_t egress_pending1[$];
  int              egress_mode[2];
  logic [QUEUES-1:0] egress_mask[2];
  int              egress_pointer[2];
  int              egress_fixed[2];
  bit              egress_holding[2];
  logic [7:0]      egress_held[2];
  int              egress_stall[2];
  int              egress_accepted[2];
  int              egress_cells;
  int              last_cell_cycle;
  int              latency_max;
  int              latency_bank_max[BANKS];
  bit              latency_bank_seen[BANKS];

  // measurement window
  bit window_open;
  int window_start;
  int window_ingress;
  int window_egress;
  int window_cells;
  int window_ready_low;

  // reset tracking
  bit last_rst_n;
  bit last_aresetn;
  int reset_fall;
  int reset_rise;
  int axi_reset_fall;
  int axi_reset_rise;
  int ignore_until;

  // acceptance cycles of requests that a main reset may cut (ingress 0 and 1, egress 0 and 1): those in
  // flight when rst_n falls and those taken before the readies fall. each is answered at its latency or never
  int cut_cycles[4][$];

  // egr_nonempty history, indexed by cycle
  logic [QUEUES-1:0] nonempty_history[32];

  // AXI master
  int          acycle;
  bit          aw_pending;
  bit          w_pending;
  int          aw_delay;
  int          w_delay;
  logic [15:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  bit          write_busy;
  bit          write_outstanding;
  bit          write_done;
  logic [1:0]  write_response;
  int          write_start;
  bit          ar_pending;
  logic [15:0] ar_address;
  bit          read_busy;
  bit          read_outstanding;
  bit          read_done;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          read_accept;
  int          read_accept_cycle;
  int          read_accepts;
  bit          read_valid_seen;
  int          write_accepts;
  int          write_accept_cycle;
  bit          axi_random_ready;
  int          stray_until;

  // drop counter bounds taken around a counter read
  int          bound_link;
  int          bound_queue;
  int          bound_low;
  int          bound_high;

  function automatic void fail(string text);
    model.now = now;
    model.fail(text);
  endfunction

  function automatic int pending_to(int link, int queue);
    int count = 0;
    if (link == 0) begin
      foreach (ingress_pending0[k]) count += (ingress_pending0[k].item.queue == queue);
    end else begin
      foreach (ingress_pending1[k]) count += (ingress_pending1[k].item.queue == queue);
    end
    return count;
  endfunction

  function automatic bit cut_answered(int index, int latency, logic valid);
    while (cut_cycles[index].size() > 0 && now - cut_cycles[index][0] > latency) begin
      void'(cut_cycles[index].pop_front());
    end
    if (valid === 1'b1 && cut_cycles[index].size() > 0 && now - cut_cycles[index][0] == latency) begin
      void'(cut_cycles[index].pop_front());
      return 1;
    end
    return 0;
  endfunction

  // The link readies fall at the fourth edge from the one that first samples rst_n low, so a
  // request taken before then may be cut even where rst_n was high again (one-cycle pulse). One
  // cycle of margin covers a late synchronizer.
  function automatic bit reset_cut();
    return rst_n !== 1'b1 || now - reset_fall < RESET_CUT;
  endfunction

  function automatic bit in_main_reset(int margin);
    if (!rst_n) begin
      return now >= reset_fall + margin;
    end
    return now >= reset_fall + margin && now < reset_rise + CLEAR_CYCLES;
  endfunction

  // ingress monitor
  function automatic void ingress_monitor(int link);
    logic valid = link == 0 ? ing0_rsp_valid : ing1_rsp_valid;
    logic admit = link == 0 ? ing0_rsp_admit : ing1_rsp_admit;
    int buffer_cell = link == 0 ? int'(ing0_rsp_cell) : int'(ing1_rsp_cell);
    int size = link == 0 ? ingress_pending0.size() : ingress_pending1.size();
    ingress_pending_t oldest;

    if (cut_answered(link, INGRESS_LATENCY, valid)) begin
      return;
    end
    if (size > 0) begin
      oldest = link == 0 ? ingress_pending0[0] : ingress_pending1[0];
    end
    if (valid !== 1'b1) begin
      if (size > 0 && now - oldest.cycle >= INGRESS_LATENCY) begin
        fail($sformatf("ingress %0d: no response %0d cycles after the request of cycle %0d (queue %0d)",
                       link, now - oldest.cycle, oldest.cycle, oldest.item.queue));
        if (link == 0) void'(ingress_pending0.pop_front());
        else void'(ingress_pending1.pop_front());
      end
      return;
    end
    if (now < ignore_until) begin
      return;
    end
    if (size == 0) begin
      fail($sformatf("ingress %0d: response without a request", link));
      return;
    end
    if (link == 0) void'(ingress_pending0.pop_front());
    else void'(ingress_pending1.pop_front());
    if (now - oldest.cycle != INGRESS_LATENCY) begin
      fail($sformatf("ingress %0d: response %0d cycles after the request of cycle %0d",
                     link, now - oldest.cycle, oldest.cycle));
    end
    if ($isunknown({admit, buffer_cell})) begin
      fail($sformatf("ingress %0d: unknown response fields", link));
      return;
    end
    model.now = now;
    if (oldest.item.queue >= QUEUES) begin
      if (admit || buffer_cell != 0) begin
        fail($sformatf("ingress %0d: cell for queue %0d, which does not exist, was linked", link, oldest.item.queue));
      end
      return;
    end
    model.ingress(link, oldest.item.queue, oldest.item.start, oldest.item.last, admit, buffer_cell, oldest.cycle);
  endfunction

  // egress monitor
  function automatic void egress_monitor(int link);
    logic valid = link == 0 ? egr0_rsp_valid : egr1_rsp_valid;
    logic empty = link == 0 ? egr0_rsp_empty : egr1_rsp_empty;
    int buffer_cell = link == 0 ? int'(egr0_rsp_cell) : int'(egr1_rsp_cell);
    logic start = link == 0 ? egr0_rsp_start : egr1_rsp_start;
    logic last = link == 0 ? egr0_rsp_end : egr1_rsp_end;
    logic error = link == 0 ? egr0_rsp_error : egr1_rsp_error;
    int size = link == 0 ? egress_pending0.size() : egress_pending1.size();
    egress_pending_t oldest;
    int latency;
    int bank;

    if (cut_answered(2 + link, EGRESS_LATENCY, valid)) begin
      return;
    end
    if (size > 0) begin
      oldest = link == 0 ? egress_pending0[0] : egress_pending1[0];
    end
    if (valid !== 1'b1) begin
      if (size > 0 && now - oldest.cycle >= EGRESS_LATENCY) begin
        fail($sformatf("egress %0d: no response %0d cycles after the request of cycle %0d (queue %0d)",
                       link, now - oldest.cycle, oldest.cycle, oldest.queue));
        if (link == 0) void'(egress_pending0.pop_front());
        else void'(egress_pending1.pop_front());
      end
      return;
    end
    if (now < ignore_until) begin
      return;
    end
    if (size == 0) begin
      fail($sformatf("egress %0d: response without a request", link));
      return;
    end
    if (link == 0) void'(egress_pending0.pop_front());
    else void'(egress_pending1.pop_front());
    latency = now - oldest.cycle;
    if (latency != EGRESS_LATENCY) begin
      fail($sformatf("egress %0d: response %0d cycles after the request of cycle %0d", link, latency, oldest.cycle));
    end
    if ($isunknown(empty) || (!empty && $isunknown({buffer_cell, start, last, error}))) begin
      fail($sformatf("egress %0d: unknown response fields", link));
      return;
    end
    if (!empty) begin
      bank = buffer_cell >> ENTRY_BITS;
      latency_bank_seen[bank] = 1;
      if (latency > latency_bank_max[bank]) latency_bank_max[bank] = latency;
      if (latency > latency_max) latency_max = latency;
      egress_cells++;
      last_cell_cycle = now;
      if (window_open) window_cells++;
    end
    model.now = now;
    if (oldest.queue >= QUEUES) begin
      if (!empty) begin
        fail($sformatf("egress %0d: cell returned for queue %0d, which does not exist", link, oldest.queue));
      end
      return;
    end
    model.egress(link, oldest.queue, empty, buffer_cell, start, last, error, oldest.cycle);
  endfunction

  // a queue that the model has held empty long enough must not show as dequeueable
  function automatic void nonempty_check();
    int sampled = now - INGRESS_LATENCY;
    logic [QUEUES-1:0] sample;
    nonempty_history[now % 32] = egr_nonempty;
    if (sampled < 0 || rst_n !== 1'b1 || in_main_reset(0)) begin
      return;
    end
    if (sampled < reset_rise + CLEAR_CYCLES) begin
      return;
    end
    sample = nonempty_history[sampled % 32];
    for (int q = 0; q < QUEUES; q++) begin
      if (sample[q] === 1'b1 && model.queues[q].dequeueable == 0 &&
          model.queues[q].empty_since <= sampled - NONEMPTY_DELAY) begin
        fail($sformatf("egr_nonempty[%0d] high in cycle %0d, queue empty since cycle %0d",
                       q, sampled, model.queues[q].empty_since));
        break;
      end
    end
  endfunction

  function automatic void ingress_drive(int link);
    int size = link == 0 ? ingress_fifo0.size() : ingress_fifo1.size();
    logic ready = link == 0 ? ing0_req_ready : ing1_req_ready;
    ingress_item_t item;
    ingress_pending_t entry;
    bit drive = 0;

    if (size > 0) begin
      item = link == 0 ? ingress_fifo0[0] : ingress_fifo1[0];
      if (item.gap) begin
        if (link == 0) void'(ingress_fifo0.pop_front());
        else void'(ingress_fifo1.pop_front());
      end else begin
        drive = 1;
      end
    end
    if (link == 0) begin
      ing0_req_valid = drive;
      ing0_req_queue = item.queue;
      ing0_req_start = item.start;
      ing0_req_end = item.last;
    end else begin
      ing1_req_valid = drive;
      ing1_req_queue = item.queue;
      ing1_req_start = item.start;
      ing1_req_end = item.last;
    end
    if (!drive) begin
      ingress_stall[link] = 0;
      return;
    end
    if (ready === 1'b1) begin
      entry.cycle = now;
      entry.item = item;
      if (link == 0) begin
        void'(ingress_fifo0.pop_front());
        if (!reset_cut()) ingress_pending0.push_back(entry);
      end else begin
        void'(ingress_fifo1.pop_front());
        if (!reset_cut()) ingress_pending1.push_back(entry);
      end
      if (reset_cut()) cut_cycles[link].push_back(now);
      ingress_accepted[link]++;
      ingress_stall[link] = 0;
      if (window_open) window_ingress++;
    end else if (rst_n === 1'b1 && !in_main_reset(0)) begin
      ingress_stall[link]++;
      if (ingress_stall[link] == STUCK_LIMIT) begin
        fail($sformatf("ingress %0d: request held %0d cycles without ready", link, STUCK_LIMIT));
      end
    end
  endfunction

  function automatic bit egress_candidate(int link, int queue);
    if (!egress_mask[link][queue]) return 0;
    case (egress_mode[link])
      EGRESS_NONEMPTY: return egr_nonempty[queue] === 1'b1;
      EGRESS_DRAIN: return egr_nonempty[queue] === 1'b1 || model.queues[queue].dequeueable > 0;
      default: return 1;
    endcase
  endfunction

  function automatic void egress_drive(int link, int other_choice, output int choice);
    logic ready = link == 0 ? egr0_req_ready : egr1_req_ready;
    bit drive = 0;
    logic [7:0] queue = 0;
    egress_pending_t entry;

    choice = -1;
    if (egress_holding[link]) begin
      drive = 1;
      queue = egress_held[link];
    end else if (egress_mode[link] == EGRESS_LIST) begin
      int size = link == 0 ? egress_fifo0.size() : egress_fifo1.size();
      if (size > 0) begin
        egress_item_t item = link == 0 ? egress_fifo0[0] : egress_fifo1[0];
        if (link == 0) void'(egress_fifo0.pop_front());
        else void'(egress_fifo1.pop_front());
        drive = !item.gap;
        queue = item.queue;
      end
    end else if (egress_mode[link] == EGRESS_FIXED) begin
      drive = 1;
      queue = egress_fixed[link];
    end else begin
      int fallback = -1;
      for (int k = 0; k < QUEUES; k++) begin
        int q = (egress_pointer[link] + k) % QUEUES;
        if (egress_candidate(link, q)) begin
          if (q != other_choice) begin
            choice = q;
            break;
          end else if (fallback < 0) begin
            fallback = q;
          end
        end
      end
      if (choice < 0) choice = fallback;
      if (choice >= 0) begin
        drive = 1;
        queue = choice;
        egress_pointer[link] = (choice + 1) % QUEUES;
      end
    end

    if (link == 0) begin
      egr0_req_valid = drive;
      egr0_req_queue = queue;
    end else begin
      egr1_req_valid = drive;
      egr1_req_queue = queue;
    end
    if (!drive) begin
      egress_stall[link] = 0;
      return;
    end
    if (ready === 1'b1) begin
      entry.cycle = now;
      entry.queue = queue;
      if (!reset_cut() && link == 0) egress_pending0.push_back(entry);
      if (!reset_cut() && link == 1) egress_pending1.push_back(entry);
      if (reset_cut()) cut_cycles[2 + link].push_back(now);
      egress_holding[link] = 0;
      egress_accepted[link]++;
      egress_stall[link] = 0;
      if (window_open) window_egress++;
    end else begin
      egress_holding[link] = 1;
      egress_held[link] = queue;
      if (rst_n === 1'b1 && !in_main_reset(0)) begin
        egress_stall[link]++;
        if (egress_stall[link] == STUCK_LIMIT) begin
          fail($sformatf("egress %0d: request held %0d cycles without ready", link, STUCK_LIMIT));
        end
      end
    end
  endfunction

  // AXI master, one step per aclk cycle
  function automatic void axi_step();
    acycle++;

    if (aresetn !== last_aresetn) begin
      last_aresetn = aresetn;
      if (!aresetn) begin
        axi_reset_fall = acycle;
        stray_until = acycle + AXI_RESET_SETTLE;
        aw_pending = 0;
        w_pending = 0;
        ar_pending = 0;
        if (write_outstanding) begin
          write_outstanding = 0;
          write_response = 2'bxx;
          write_done = 1;
        end
        if (read_outstanding) begin
          read_outstanding = 0;
          read_response = 2'bxx;
          read_done = 1;
        end
      end else begin
        axi_reset_rise = acycle;
      end
    end

    // readies fenced by either reset and the counter clear
    if ((!aresetn && acycle >= axi_reset_fall + AXI_RESET_SETTLE) ||
        (aresetn && acycle <= axi_reset_rise && acycle >= axi_reset_fall + AXI_RESET_SETTLE) ||
        in_main_reset(RESET_SETTLE)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        fail($sformatf("AXI readies %b during a reset or the counter clear",
                       {s_axi_awready, s_axi_wready, s_axi_arready}));
      end
    end

    // response readies for this cycle, then the handshakes they make
    if (axi_random_ready) begin
      s_axi_bready = random_below(4) != 0;
      s_axi_rready = random_below(4) != 0;
    end else begin
      s_axi_bready = 1;
      s_axi_rready = 1;
    end

    // write response
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (write_outstanding && !aw_pending && !w_pending) begin
        write_outstanding = 0;
        write_response = s_axi_bresp;
        write_done = 1;
      end else if (acycle > stray_until) begin
        fail("BVALID without an accepted write");
      end
    end
    if (write_outstanding && !aw_pending && !w_pending && acycle - write_start > 200) begin
      fail("write never answered");
      write_outstanding = 0;
      write_response = 2'bxx;
      write_done = 1;
    end

    // read response, bounded from the address handshake to the first RVALID
    if (s_axi_rvalid === 1'b1 && read_outstanding && !ar_pending && !read_valid_seen) begin
      read_valid_seen = 1;
      if (acycle - read_accept > READ_BOUND) begin
        fail($sformatf("RVALID %0d aclk cycles after the read address of 0x%04h", acycle - read_accept, ar_address));
      end
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (read_outstanding && !ar_pending) begin
        read_outstanding = 0;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        read_done = 1;
        if (bound_queue >= 0) begin
          bound_high = model.queues[bound_queue].drops[bound_link] + pending_to(bound_link, bound_queue);
        end
      end else if (acycle > stray_until) begin
        fail("RVALID without an accepted read");
      end
    end
    if (read_outstanding && !ar_pending && !read_valid_seen && acycle - read_accept > READ_BOUND) begin
      fail($sformatf("no RVALID %0d aclk cycles after the read address of 0x%04h", acycle - read_accept, ar_address));
      read_outstanding = 0;
      read_response = 2'bxx;
      read_done = 1;
    end

    // request channels, each after its own delay. valids stay low in the AXI reset and rise at the
    // earliest after the first edge that samples aresetn high (AMBA AXI, A3.1.2)
    if (aw_pending && aw_delay > 0) aw_delay--;
    if (w_pending && w_delay > 0) w_delay--;
    s_axi_awvalid = aresetn && acycle > axi_reset_rise && aw_pending && aw_delay == 0;
    s_axi_awaddr = aw_address;
    s_axi_wvalid = aresetn && acycle > axi_reset_rise && w_pending && w_delay == 0;
    s_axi_wdata = w_data;
    s_axi_wstrb = w_strobe;
    s_axi_arvalid = aresetn && acycle > axi_reset_rise && ar_pending;
    s_axi_araddr = ar_address;
    if (s_axi_awvalid && s_axi_awready === 1'b1) aw_pending = 0;
    if (s_axi_wvalid && s_axi_wready === 1'b1) w_pending = 0;
    if ((s_axi_awvalid || s_axi_wvalid) && !aw_pending && !w_pending && write_outstanding) begin
      write_accepts++;
      write_accept_cycle = now;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_pending = 0;
      read_valid_seen = 0;
      read_accepts++;
      read_accept = acycle;
      read_accept_cycle = now;
      if (bound_queue >= 0) begin
        bound_low = model.queues[bound_queue].drops[bound_link];
      end
    end
  endfunction

  function automatic void check_unknown();
    if (now < 12) return;
    if ($isunknown({ing0_req_ready, ing1_req_ready, egr0_req_ready, egr1_req_ready,
                    ing0_rsp_valid, ing1_rsp_valid, egr0_rsp_valid, egr1_rsp_valid}) ||
        $isunknown(egr_nonempty) ||
        $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("unknown value on a control output");
    end
  endfunction

  function automatic void finish_run();
    // round trip, to every bank
    if (latency_max > 0) begin
      $display("FIGURE dequeue_latency_cycles %0d", latency_max);
      for (int b = 0; b < BANKS; b++) begin
        if (!latency_bank_seen[b]) begin
          fail($sformatf("no cell returned from bank %0d, round trip unmeasured there", b));
        end else begin
          $display("round trip to bank %0d: %0d cycles", b, latency_bank_max[b]);
        end
      end
    end
    $display("cycles %0d, ingress accepted %0d %0d, egress accepted %0d %0d, cells returned %0d",
             now, ingress_accepted[0], ingress_accepted[1], egress_accepted[0], egress_accepted[1], egress_cells);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", model.errors);
    end
    $finish;
  endfunction

  // per-cycle step at the falling edge, where every output is settled
  always @(negedge clk) begin
    int choice0;
    int choice1;
    bit links_idle;
    now++;
    model.now = now;

    if (rst_n !== last_rst_n) begin
      last_rst_n = rst_n;
      if (!rst_n) begin
        reset_fall = now;
        ignore_until = now + RESET_SETTLE;
        model.reset(now);
        foreach (ingress_pending0[k]) cut_cycles[0].push_back(ingress_pending0[k].cycle);
        foreach (ingress_pending1[k]) cut_cycles[1].push_back(ingress_pending1[k].cycle);
        foreach (egress_pending0[k]) cut_cycles[2].push_back(egress_pending0[k].cycle);
        foreach (egress_pending1[k]) cut_cycles[3].push_back(egress_pending1[k].cycle);
        ingress_pending0.delete();
        ingress_pending1.delete();
        egress_pending0.delete();
        egress_pending1.delete();
      end else begin
        reset_rise = now;
      end
    end

    if (in_main_reset(RESET_SETTLE)) begin
      if ({ing0_req_ready, ing1_req_ready, egr0_req_ready, egr1_req_ready} !== 4'b0000) begin
        fail($sformatf("link readies %b during the main reset or the counter clear",
                       {ing0_req_ready, ing1_req_ready, egr0_req_ready, egr1_req_ready}));
      end
    end
    check_unknown();

    // a cell handed out again must have been freed by a dequeue requested no later than its own request
    ingress_monitor(0);
    ingress_monitor(1);
    model.resolve_conflicts(now - INGRESS_LATENCY);
    egress_monitor(0);
    egress_monitor(1);
    nonempty_check();

    ingress_drive(0);
    ingress_drive(1);
    egress_drive(0, -1, choice0);
    egress_drive(1, choice0, choice1);
    if (aclk) axi_step();
    links_idle = !(ing0_req_valid || ing1_req_valid || egr0_req_valid || egr1_req_valid);
    model.idle_readies(rst_n === 1'b1 && !in_main_reset(0) && links_idle,
                       ing0_req_ready === 1'b1 && ing1_req_ready === 1'b1, now);

    if (window_open && {ing0_req_ready, ing1_req_ready, egr0_req_ready, egr1_req_ready} !== 4'b1111) begin
      if (window_ready_low == 0) begin
        $display("cycle %0d: readies ing0 ing1 egr0 egr1 = %b inside the window", now,
                 {ing0_req_ready, ing1_req_ready, egr0_req_ready, egr1_req_ready});
      end
      window_ready_low++;
    end

    if (now >= cycle_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
    end
    if (model.errors >= max_errors) begin
      finish_run();
    end
  end

  // runs and the tasks they share, kept as class methods so that each compiles as its own function
  class bench_runs;

    // stimulus and waiting
    task idle(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task send_cell(int link, int queue, bit start, bit last);
      ingress_item_t item;
      item.gap = 0;
      item.queue = queue;
      item.start = start;
      item.last = last;
      if (link == 0) ingress_fifo0.push_back(item);
      else ingress_fifo1.push_back(item);
    endtask

    task send_packet(int link, int queue, int length);
      for (int k = 0; k < length; k++) begin
        send_cell(link, queue, k == 0, k == length - 1);
      end
    endtask

    task send_gap(int link, int cycles);
      ingress_item_t item;
      item = '0;
      item.gap = 1;
      repeat (cycles) begin
        if (link == 0) ingress_fifo0.push_back(item);
        else ingress_fifo1.push_back(item);
      end
    endtask

    task dequeue(int link, int queue);
      egress_item_t item;
      item.gap = 0;
      item.queue = queue;
      if (link == 0) egress_fifo0.push_back(item);
      else egress_fifo1.push_back(item);
    endtask

    task dequeue_gap(int link, int cycles);
      egress_item_t item;
      item.gap = 1;
      item.queue = 0;
      repeat (cycles) begin
        if (link == 0) egress_fifo0.push_back(item);
        else egress_fifo1.push_back(item);
      end
    endtask

    task wait_ingress();
      while (ingress_fifo0.size() > 0 || ingress_fifo1.size() > 0 ||
             ingress_pending0.size() > 0 || ingress_pending1.size() > 0) begin
        @(posedge clk);
      end
    endtask

    task wait_ingress_room(int link, int items);
      while ((link == 0 ? ingress_fifo0.size() : ingress_fifo1.size()) > items) begin
        @(posedge clk);
      end
    endtask

    task wait_egress();
      while (egress_fifo0.size() > 0 || egress_fifo1.size() > 0 || egress_holding[0] || egress_holding[1] ||
             egress_pending0.size() > 0 || egress_pending1.size() > 0) begin
        @(posedge clk);
      end
    endtask

    task wait_quiet();
      wait_ingress();
      wait_egress();
      idle(16);
    endtask

    task egress_list();
      egress_mode[0] = EGRESS_LIST;
      egress_mode[1] = EGRESS_LIST;
    endtask

    task egress_auto(int mode, logic [QUEUES-1:0] mask);
      egress_mask[0] = mask;
      egress_mask[1] = mask;
      egress_mode[0] = mode;
      egress_mode[1] = mode;
    endtask

    // dequeue until nothing more comes back; what the model still holds was pushed out
    task drain(logic [QUEUES-1:0] mask);
      wait_ingress();
      egress_auto(EGRESS_DRAIN, mask);
      last_cell_cycle = now;
      idle(EGRESS_LATENCY + 2);
      while (now - last_cell_cycle < 64 || (egr_nonempty & mask) != 0) begin
        @(posedge clk);
      end
      egress_list();
      wait_egress();
      idle(4);
      model.now = now;
      model.finish_drain(mask, now);
    endtask

    // AXI tasks
    task axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
      while (write_busy) @(posedge clk);
      write_busy = 1;
      write_done = 0;
      aw_address = address;
      w_data = data;
      w_strobe = strobe;
      write_start = acycle;
      write_outstanding = 1;
      aw_delay = axi_random_ready ? random_below(3) : 0;
      w_delay = axi_random_ready ? random_below(3) : 0;
      aw_pending = 1;
      w_pending = 1;
      while (!write_done) @(posedge clk);
      response = write_response;
      write_busy = 0;
    endtask

    task axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      while (read_busy) @(posedge clk);
      read_busy = 1;
      read_done = 0;
      ar_address = address;
      read_outstanding = 1;
      ar_pending = 1;
      while (!read_done) @(posedge clk);
      data = read_data;
      response = read_response;
      read_busy = 0;
    endtask

    task reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      axi_write(address, data, strobe, response);
      if (response !== OKAY) begin
        fail($sformatf("write of 0x%08h to 0x%04h answered %b", data, address, response));
      end
    endtask

    task reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== OKAY) begin
        fail($sformatf("read of 0x%04h answered %b", address, response));
      end else if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
      end
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== OKAY) begin
        fail($sformatf("read of 0x%04h answered %b", address, response));
      end
    endtask

    task check_write_error(logic [15:0] address, logic [31:0] data);
      logic [1:0] response;
      axi_write(address, data, 4'hF, response);
      if (response !== SLVERR) begin
        fail($sformatf("write to 0x%04h answered %b, expected SLVERR", address, response));
      end
    endtask

    task check_read_error(logic [15:0] address);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== SLVERR || data !== 32'd0) begin
        fail($sformatf("read of 0x%04h answered %b with 0x%08h, expected SLVERR and 0", address, response, data));
      end
    endtask

    function logic [15:0] counter_address(logic [15:0] base, int queue);
      return base + 16'(4 * queue);
    endfunction

    task check_counters(logic [QUEUES-1:0] mask);
      for (int q = 0; q < QUEUES; q++) begin
        if (mask[q]) begin
          reg_check(counter_address(ADDR_DROPS0, q), model.queues[q].drops[0]);
          reg_check(counter_address(ADDR_DROPS1, q), model.queues[q].drops[1]);
          reg_check(counter_address(ADDR_PUSHOUTS, q), model.queues[q].pushed);
        end
      end
    endtask

    task check_free_cells();
      reg_check(ADDR_FREE_CELLS, CELLS - model.cells_used());
    endtask

    function logic [31:0] alpha_word(int low, int high, int split);
      logic [31:0] word;
      for (int c = 0; c < CLASSES; c++) begin
        word[4 * c +: 4] = c < split ? 4'(low) : 4'(high);
      end
      return word;
    endfunction

    task main_reset(int cycles);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 0;
      repeat (cycles) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1;
    endtask

    task wait_ready();
      int waited = 0;
      while (ing0_req_ready !== 1'b1 || ing1_req_ready !== 1'b1 || egr0_req_ready !== 1'b1 ||
             egr1_req_ready !== 1'b1 || s_axi_arready !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited == 2 * CLEAR_CYCLES) begin
          fail("readies still low long after the reset and the counter clear");
        end
      end
    endtask

    task start_bench(int limit);
      cycle_limit = limit;
      rst_n = 0;
      aresetn = 0;
      idle(20);
      #(period_ns / 4.0);
      rst_n = 1;
      aresetn = 1;
      idle(CLEAR_CYCLES + 2);
      wait_ready();
      idle(2);
    endtask

    task open_window();
      window_open = 1;
      window_start = now;
      window_ingress = 0;
      window_egress = 0;
      window_cells = 0;
      window_ready_low = 0;
    endtask

    task close_window(output int cycles);
      window_open = 0;
      cycles = now - window_start;
    endtask

    // bring both bank pointers of every queue in the mask to one bank
    task align_queues(logic [QUEUES-1:0] mask, int bank);
      int link = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (mask[q]) begin
          int steps = (bank - enqueue_pointer(q) + BANKS) % BANKS;
          for (int k = 0; k < steps; k++) begin
            send_packet(link, q, 1);
            link ^= 1;
          end
        end
      end
      wait_ingress();
      idle(16);
      drain(mask);
    endtask

    task stop_ingress();
      int keep;
      keep = 0;
      while (keep < ingress_fifo0.size() && !(ingress_fifo0[keep].start && !ingress_fifo0[keep].gap)) keep++;
      while (ingress_fifo0.size() > keep) void'(ingress_fifo0.pop_back());
      keep = 0;
      while (keep < ingress_fifo1.size() && !(ingress_fifo1[keep].start && !ingress_fifo1[keep].gap)) keep++;
      while (ingress_fifo1.size() > keep) void'(ingress_fifo1.pop_back());
    endtask

    function logic [QUEUES-1:0] class_mask(int low, int high);
      logic [QUEUES-1:0] mask = '0;
      for (int q = 0; q < QUEUES; q++) begin
        mask[q] = q % CLASSES >= low && q % CLASSES <= high;
      end
      return mask;
    endfunction

    function real rate(int count, int cycles);
      return real'(count) / real'(cycles);
    endfunction

    // every read of the total is sampled at the same distance from its address handshake, so two
    // reads give the exact count between their handshakes
    task read_pushouts(output longint total, output int sampled);
      logic [31:0] data;
      reg_read(ADDR_PUSHOUTS_ALL, data);
      total = data;
      sampled = read_accept_cycle;
    endtask

    function int tails_left(packet_record tails[$]);
      int left = 0;
      foreach (tails[k]) left += !tails[k].removed;
      return left;
    endfunction

    // Dequeues and links in stretches of eight cycles to one bank: both sides go round robin over the
    // queues in the order 0, 4, ..., 60, 1, 5, ..., 63, link 0 taking one queue and link 1 the next,
    // each request held until it is accepted. Every queue has 24 one-cell packets first, and is
    // dequeued and linked once every 32 cycles, so none runs dry. Both sides must take two a cycle.
    task bank_stretches();
      localparam int ROUNDS = 130;
      int order[QUEUES];
      int cycles;
      int stretch_low;
      real dequeue_rate;
      real enqueue_rate;

      cycle_limit = now + 8000;
      main_reset(10);
      idle(CLEAR_CYCLES + 4);
      wait_ready();
      reg_write(ADDR_CONTROL, 0);
      reg_write(ADDR_ALPHA, 32'h9999_9999);
      idle(4);
      model.expect_admit = 1;
      for (int k = 0; k < 24; k++) begin
        for (int q = 0; q < QUEUES; q++) send_packet(q % 2, q, 1);
      end
      wait_ingress();
      idle(32);
      for (int k = 0; k < QUEUES; k++) order[k] = BANKS * (k % (QUEUES / BANKS)) + k / (QUEUES / BANKS);
      egress_list();
      for (int r = 0; r < ROUNDS; r++) begin
        for (int j = 0; j < QUEUES / 2; j++) begin
          send_packet(0, order[2 * j], 1);
          send_packet(1, order[2 * j + 1], 1);
          dequeue(0, order[2 * j]);
          dequeue(1, order[2 * j + 1]);
        end
      end
      idle(500);
      open_window();
      stretch_low = 0;
      while (now - window_start < 3500) begin
        @(posedge clk);
        if (egr0_req_ready !== 1'b1 || egr1_req_ready !== 1'b1) stretch_low++;
      end
      close_window(cycles);
      enqueue_rate = rate(window_ingress, cycles);
      dequeue_rate = rate(window_egress, cycles);
      $display("stretches of eight cycles to one bank: %0d cycles from cycle %0d, enqueue rate %.3f, dequeue rate %.3f, egress readies low in %0d cycles",
               cycles, window_start, enqueue_rate, dequeue_rate, stretch_low);
      $display("FIGURE stretch_dequeue_rate %.3f", dequeue_rate);
      if (ingress_fifo0.size() == 0 || egress_fifo0.size() == 0) begin
        fail("the stretches ran out of requests inside the window");
      end
      if (window_ingress != 2 * cycles || window_egress != 2 * cycles) begin
        fail($sformatf("stretches to one bank: %.3f enqueues and %.3f dequeues a cycle, not 2.000",
                       enqueue_rate, dequeue_rate));
      end
      wait_ingress();
      wait_egress();
      model.expect_admit = 0;
      drain('1);
      check_free_cells();
      reg_check(ADDR_STATUS, 0, 32'h3);
    endtask

    // Every dequeue of a stretch of 32 cycles to one bank: 64 one-cell packets a queue, the dequeue
    // pointers of all queues brought to bank 3, then both egress links round robin over the queues with
    // no ingress. The rate is reported against the floor that the specification gives.
    task one_bank_stretches(real floor);
      localparam int ROUNDS = 60;
      int cycles;
      real dequeue_rate;

      cycle_limit = now + 10000;
      reg_write(ADDR_CONTROL, 0);
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, 32'h9999_9999);
      idle(4);
      model.expect_admit = 1;
      for (int k = 0; k < 64; k++) begin
        for (int q = 0; q < QUEUES; q++) send_packet(q % 2, q, 1);
      end
      wait_ingress();
      model.expect_admit = 0;
      idle(32);
      egress_list();
      for (int step = 0; step < BANKS - 1; step++) begin
        int link = 0;
        for (int q = 0; q < QUEUES; q++) begin
          if (q % BANKS <= step) begin
            dequeue(link, q);
            link = 1 - link;
          end
        end
      end
      wait_egress();
      idle(32);
      for (int r = 0; r < ROUNDS; r++) begin
        for (int j = 0; j < QUEUES / 2; j++) begin
          dequeue(0, 2 * j);
          dequeue(1, 2 * j + 1);
        end
      end
      idle(200);
      open_window();
      while (now - window_start < 1500 && egress_fifo0.size() > 0) @(posedge clk);
      close_window(cycles);
      dequeue_rate = rate(window_egress, cycles);
      $display("stretches of 32 cycles to one bank: %0d cycles from cycle %0d, dequeue rate %.3f", cycles,
               window_start, dequeue_rate);
      $display("FIGURE one_bank_dequeue_rate %.3f", dequeue_rate);
      if (cycles < 1500) fail("the one-bank stretches ran out of dequeues inside the window");
      if (dequeue_rate < floor) begin
        fail($sformatf("stretches of 32 cycles to one bank: %.3f dequeues a cycle, below %.2f", dequeue_rate, floor));
      end
      wait_egress();
      drain('1);
      check_free_cells();
      reg_check(ADDR_STATUS, 0, 32'h3);
    endtask

    task run_workload();
      localparam int VICTIM_CELLS = 8;
      localparam int VICTIM_DEPTH = 128;
      localparam int TOP_PACKETS = 4000;
      localparam int TAIL_LIMIT = 4000;
      localparam int SETTLE_LIMIT = 3000;
      localparam int SETTLE_SAMPLE = 64;
      logic [QUEUES-1:0] class7 = class_mask(CLASSES - 1, CLASSES - 1);
      logic [QUEUES-1:0] checked = '0;
      int victim_list[$];
      packet_record known_tails[$];
      int victim_cells = VICTIM_CELLS;
      int victim_packets;
      int top_packets;
      int headroom_cycle;
      int settle_start;
      longint settle_total;
      int settle_sampled;
      logic [31:0] free_cells;
      int cycles;
      longint pushed_before;
      longint pushed_after;
      int sampled_before;
      int sampled_after;
      real pushout_rate;
      longint pushed_total;
      logic [31:0] counter_value;

      start_bench(16000);
      model.allow_pushout = 1;
      void'($value$plusargs("victim_cells=%d", victim_cells));
      if (victim_cells < 1 || victim_cells > VICTIM_DEPTH) begin
        fail($sformatf("victim packets of %0d cells", victim_cells));
        return;
      end
      victim_packets = VICTIM_DEPTH / victim_cells;

      // victims: classes 0 to 6 of ports 0 to 7, queue 6 left empty for the idle egress link
      for (int q = 0; q < 64; q++) begin
        if (!is_class7(q) && q != 6) begin
          victim_list.push_back(q);
        end
      end

      // fill to a little above the headroom, victims with complete packets, while every threshold is high
      top_packets = (CELLS - BANKS * (HEADROOM_RESET + 16) - victim_packets * victim_cells * victim_list.size())
                    / (QUEUES / CLASSES) / 4;
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      model.expect_admit = 1;
      for (int round = 0; round < victim_packets || round < top_packets; round++) begin
        foreach (victim_list[k]) begin
          if (round < victim_packets) send_packet(k % 2, victim_list[k], victim_cells);
        end
        for (int q = CLASSES - 1; q < QUEUES; q += CLASSES) begin
          if (round < top_packets) send_packet((q / CLASSES) % 2, q, 4);
        end
      end
      wait_ingress();
      idle(20);
      model.expect_admit = 0;
      foreach (victim_list[k]) begin
        known_tails.push_back(model.queues[victim_list[k]].packets[$]);
      end

      // low classes become victims, high-class packets keep arriving
      reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));
      egress_mask[0] = class7;
      egress_mode[0] = EGRESS_NONEMPTY;
      egress_fixed[1] = 6;
      egress_mode[1] = EGRESS_FIXED;
      for (int k = 0; k < TOP_PACKETS; k++) begin
        send_packet(0, top_queue(0, k), 2);
        send_packet(1, top_queue(1, k), 2);
      end

      // pushout starts once the buffer is down to the headroom
      for (int k = 0; k < 100; k++) begin
        reg_read(ADDR_FREE_CELLS, free_cells);
        if (free_cells <= BANKS * (HEADROOM_RESET + 8)) break;
        idle(10);
      end
      if (free_cells > BANKS * (HEADROOM_RESET + 8)) begin
        fail($sformatf("the workload never filled the buffer, %0d cells free", free_cells));
      end
      headroom_cycle = now;

      // The selector knows the length of each victim's tail packet from its end cell, and of no packet
      // behind it. The window therefore opens only once every one of those tails has been pushed out, so
      // that each victim inside it had its length walked.
      while (tails_left(known_tails) > 0 && now - headroom_cycle < TAIL_LIMIT) @(posedge clk);
      if (tails_left(known_tails) > 0) begin
        fail($sformatf("%0d victim tails of known length still linked %0d cycles after the buffer filled",
                       tails_left(known_tails), TAIL_LIMIT));
      end
      $display("victim packets of %0d cells, buffer at the headroom in cycle %0d, known tails pushed out by cycle %0d",
               victim_cells, headroom_cycle, now);

      // Walks that ended while those tails went out leave victims of walked length waiting, and these go out
      // back to back at first. The window therefore opens once pushout has waited for a walk, seen as fewer
      // cells pushed out than three quarters of the cycles in a sample, or after SETTLE_LIMIT cycles.
      settle_start = now;
      read_pushouts(settle_total, settle_sampled);
      while (now - settle_start < SETTLE_LIMIT) begin
        longint total;
        int sampled;
        idle(SETTLE_SAMPLE);
        read_pushouts(total, sampled);
        if (4 * (total - settle_total) < 3 * (sampled - settle_sampled)) break;
        settle_total = total;
        settle_sampled = sampled;
      end
      $display("pushout settled in cycle %0d", now);

      // measured window, pushout total read at its start and its end; entry numbering keeps every ready high
      open_window();
      read_pushouts(pushed_before, sampled_before);
      while (now - window_start < 2500) @(posedge clk);
      close_window(cycles);
      read_pushouts(pushed_after, sampled_after);
      pushout_rate = real'(pushed_after - pushed_before) / real'(sampled_after - sampled_before);
      $display("%0d cells pushed out in %0d cycles", pushed_after - pushed_before, sampled_after - sampled_before);
      $display("window of %0d cycles from cycle %0d", cycles, window_start);
      $display("FIGURE enqueue_rate %.3f", rate(window_ingress, cycles));
      $display("FIGURE dequeue_rate %.3f", rate(window_egress, cycles));
      $display("FIGURE pushout_rate %.4f", pushout_rate);
      $display("FIGURE dequeued_cell_rate %.3f", rate(window_cells, cycles));
      if (ingress_fifo0.size() == 0 || ingress_fifo1.size() == 0) begin
        fail("the workload ran out of ingress traffic inside the window");
      end

      stop_ingress();
      wait_ingress();
      egress_list();
      wait_egress();
      for (int k = 0; k < 8; k++) begin
        checked[victim_list[7 * k]] = 1;
      end
      drain(checked);
      check_counters(checked);

      // the total against the queues' counters, once pushout has stopped
      reg_write(ADDR_CONTROL, 0);
      idle(200);
      pushed_total = 0;
      for (int q = 0; q < QUEUES; q++) begin
        reg_read(counter_address(ADDR_PUSHOUTS, q), counter_value);
        pushed_total += counter_value;
      end
      reg_check(ADDR_PUSHOUTS_ALL, 32'(pushed_total));
      reg_check(ADDR_STATUS, 0, 32'h3);
      if (window_ready_low != 0) begin
        fail($sformatf("a link ready was low in %0d cycles of the workload window", window_ready_low));
      end

      bank_stretches();
      one_bank_stretches(1.0);
    endtask

    // heads of many queues in one bank macro, then one of them hammered by both links. A lane of 0 or 1
    // takes the macro from the lower or upper four, whose refills land in that lane
    task macro_round(int bank, int lane = -1);
      int count[MACROS];
      int best = -1;
      int chosen[$];
      for (int m = 0; m < MACROS; m++) count[m] = 0;
      for (int q = 0; q < QUEUES; q++) begin
        int head = model.next_cell(q);
        int later = model.cell_at(q, BANKS);
        if (head >= 0 && later >= 0 && head >> ENTRY_BITS == bank && later >> ENTRY_BITS == bank) begin
          count[later % MACROS]++;
        end
      end
      for (int m = 0; m < MACROS; m++) begin
        if ((lane < 0 || m / 4 == lane) && (best < 0 || count[m] > count[best])) best = m;
      end
      for (int q = 0; q < QUEUES && chosen.size() < 8; q++) begin
        int head = model.next_cell(q);
        int later = model.cell_at(q, BANKS);
        if (head >= 0 && later >= 0 && head >> ENTRY_BITS == bank && later >> ENTRY_BITS == bank &&
            later % MACROS == best) begin
          chosen.push_back(q);
        end
      end
      if (chosen.size() < 2) begin
        fail($sformatf("no queues share a macro in bank %0d", bank));
        return;
      end
      foreach (chosen[k]) begin
        dequeue(k % 2, chosen[k]);
      end
      for (int k = 0; k < 12; k++) begin
        dequeue(0, chosen[1]);
        dequeue(1, chosen[1]);
      end
      wait_egress();
      idle(6);
    endtask

    task run_collide();
      logic [QUEUES-1:0] all = '1;
      logic [QUEUES-1:0] checked = '0;

      start_bench(14000);
      model.expect_admit = 1;
      model.strict_bank = 1;
      reg_write(ADDR_CONTROL, 0);

      // twelve one-cell packets in every queue, in queue order
      for (int round = 0; round < 12; round++) begin
        for (int q = 0; q < QUEUES; q += 2) begin
          send_packet(0, q, 1);
          send_packet(1, q + 1, 1);
        end
      end
      wait_ingress();
      idle(20);

      // late refill and stale head
      for (int round = 0; round < 8; round++) begin
        macro_round(round % BANKS);
      end
      for (int round = 0; round < 2 * BANKS; round++) begin
        macro_round(round % BANKS, round / BANKS);
      end

      // both ingress links on one queue, dequeued by both egress links in the same cycles
      for (int k = 0; k < 40; k++) begin
        send_packet(0, 5, 1);
        send_packet(1, 5, 1);
      end
      for (int k = 0; k < 50; k++) begin
        dequeue(0, 5);
        dequeue(1, 5);
      end
      wait_ingress();
      wait_egress();

      // Three deep queues take a cell on each ingress link and give one to each egress link every cycle,
      // each link naming them in turn, in short bursts from idle. A refill landing then often meets an
      // operation on its own queue in two cycles running while the next landing of its lane arrives, so
      // landings are held two deep, in a different bank and lane from one burst to the next
      for (int k = 0; k < 120; k++) begin
        send_packet(0, 21 + k % 3, 1);
        send_packet(1, 21 + (k + 1) % 3, 1);
      end
      wait_ingress();
      idle(20);
      for (int burst = 0; burst < 12; burst++) begin
        for (int k = 0; k < 37; k++) begin
          send_packet(0, 21 + k % 3, 1);
          send_packet(1, 21 + (k + 1) % 3, 1);
          dequeue(0, 21 + k % 3);
          dequeue(1, 21 + (k + 2) % 3);
        end
        wait_ingress();
        wait_egress();
        idle(20);
      end

      // cells of link 1 inside a packet of link 0 break the rule and are dropped
      send_packet(0, 9, 4);
      send_packet(1, 9, 1);
      send_packet(1, 9, 1);
      send_packet(1, 9, 1);
      send_packet(1, 9, 1);
      wait_ingress();

      // a packet arriving slowly while both links dequeue its queue every cycle
      for (int k = 0; k < 8; k++) begin
        send_cell(1, 13, k == 0, k == 7);
        send_gap(1, 6);
      end
      for (int k = 0; k < 70; k++) begin
        dequeue(0, 13);
        dequeue(1, 13);
      end
      wait_ingress();
      wait_egress();

      drain(all);
      checked[0] = 1;
      checked[5] = 1;
      checked[9] = 1;
      checked[13] = 1;
      checked[21] = 1;
      checked[22] = 1;
      checked[23] = 1;
      checked[QUEUES - 1] = 1;
      check_counters(checked);
      check_free_cells();
      reg_check(ADDR_STATUS, 0, 32'h3);

      queue_rows();
    endtask

    task run_pushout();
      logic [QUEUES-1:0] touched = '0;
      logic [QUEUES-1:0] class7 = class_mask(CLASSES - 1, CLASSES - 1);
      int drops_seen;
      int drops_before;

      start_bench(28000);
      model.allow_pushout = 1;
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      reg_write(ADDR_HEADROOM, 1536);

      // victims filled while thresholds are high
      for (int k = 0; k < 60; k++) send_packet(0, 8, 6);
      send_packet(0, 8, 130);
      for (int k = 0; k < 40; k++) send_packet(1, 17, 5);
      send_packet(1, 2, 160);
      send_packet(0, 40, 120);
      send_packet(1, 48, 120);
      for (int k = 0; k < 6; k++) begin
        send_packet(0, 7, 10);
        send_packet(1, 15, 10);
        send_packet(0, 23, 10);
        send_packet(1, 31, 10);
      end
      wait_ingress();

      // open tail packet chosen as victim, on each link
      send_cell(1, 40, 1, 0);
      send_cell(1, 40, 0, 0);
      send_cell(0, 48, 1, 0);
      send_cell(0, 48, 0, 0);
      wait_ingress();
      touched[2] = 1;
      touched[8] = 1;
      touched[17] = 1;
      touched[40] = 1;
      touched[48] = 1;
      touched[7] = 1;
      touched[15] = 1;
      touched[23] = 1;
      touched[31] = 1;

      // in-transmission skip: queue 2 is being dequeued before it can be chosen
      for (int k = 0; k < 200; k++) begin
        dequeue(0, 2);
        dequeue_gap(0, 4);
      end
      idle(20);
      reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));

      // high-class arrivals, with the open packets creeping along between them; new packets for
      // queue 17 meet its pushouts and length walks
      for (int k = 0; k < 260; k++) begin
        send_packet(0, top_queue(0, k), 4);
        send_packet(1, top_queue(1, k), 4);
        if (k % 6 == 5 && k < 240) begin
          send_cell(1, 40, 0, k >= 234);
          send_cell(0, 48, 0, k >= 234);
        end
        if (k % 10 == 3) begin
          send_packet(1, 17, 3);
        end
      end
      touched |= class7;
      wait_ingress();
      wait_egress();
      idle(50);

      drain(touched | class7);
      check_counters(touched);
      check_free_cells();

      // pushout without an arriving packet: only the highest class arrives at headroom
      drops_before = 0;
      for (int q = CLASSES - 1; q < QUEUES; q += CLASSES) begin
        drops_before += model.queues[q].drops[0] + model.queues[q].drops[1];
      end
      reg_write(ADDR_HEADROOM, 1900);
      for (int k = 0; k < 340; k++) begin
        send_packet(0, top_queue(0, k), 4);
        send_packet(1, top_queue(1, k), 4);
      end
      wait_ingress();
      drops_seen = 0;
      for (int q = CLASSES - 1; q < QUEUES; q += CLASSES) begin
        drops_seen += model.queues[q].drops[0] + model.queues[q].drops[1];
      end
      if (drops_seen == drops_before) begin
        fail("the highest class never reached the headroom");
      end
      idle(50);
      drain(class7);
      check_counters(class7);
      check_free_cells();

      // queue never a victim again
      if (model.queues[8].pushed < 60) begin
        fail($sformatf("queue 8 lost only %0d cells to pushout, it stopped being a victim", model.queues[8].pushed));
      end
      if (model.queues[2].pushed != 0) begin
        fail("a packet in transmission was pushed out");
      end
      $display("pushed out: queue 8 %0d, 17 %0d, 40 %0d, 48 %0d", model.queues[8].pushed, model.queues[17].pushed,
               model.queues[40].pushed, model.queues[48].pushed);

      pushout_cases();
    endtask

    // every queue below the highest class becomes a victim in turn, so that pushout and the length walk
    // run on each queue's own state; the buffer is held near the headroom by the highest class
    task run_victims();
      localparam int VICTIM_QUEUES = QUEUES / CLASSES * (CLASSES - 1);
      localparam int VICTIM_HEADROOM = 256;
      logic [QUEUES-1:0] victims = class_mask(0, CLASSES - 2);
      logic [31:0] free_cells;
      int reached;

      start_bench(20000);
      model.allow_pushout = 1;
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));

      // two packets in every victim queue, so that a walk after each pushout finds the start of the one below
      for (int q = 0; q < QUEUES; q++) begin
        if (victims[q]) begin
          send_packet(q % 2, q, 4 + (5 * q) % 9);
          send_packet(q % 2, q, 2 + q % 4);
        end
      end
      wait_ingress();
      for (int k = 0; k < 250; k++) begin
        send_packet(0, top_queue(0, k % 3), 16);
        send_packet(1, top_queue(1, k % 3), 16);
      end
      wait_ingress();
      idle(20);
      reg_read(ADDR_FREE_CELLS, free_cells);
      $display("victims: %0d cells free after the fill", free_cells);

      // one highest-class packet for each pushout, about as long as the packets it pushes out, into
      // queues that the fill left empty so that their own threshold admits them
      reg_write(ADDR_HEADROOM, VICTIM_HEADROOM);
      reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));
      idle(10);
      for (int k = 0; k < 150; k++) begin
        send_packet(k % 2, top_queue(k % 2, 3), 6);
        send_gap(k % 2, 6);
      end
      wait_ingress();
      idle(100);

      drain(victims);
      check_counters(victims);
      reached = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (victims[q] && model.queues[q].pushed > 0) reached++;
      end
      $display("victims: %0d of %0d queues lost cells to pushout", reached, VICTIM_QUEUES);
      if (reached < VICTIM_QUEUES) begin
        fail($sformatf("only %0d queues lost cells to pushout", reached));
      end

      leftover_requests();
      mark_behind_tail();
      mark_during_refill();
      mark_patches_refill();
    endtask

    function int last_cell_in(int queue, int bank);
      queue_record record = model.queues[queue];
      for (int k = record.packets.size() - 1; k >= 0; k--) begin
        for (int c = record.packets[k].cells.size() - 1; c >= record.packets[k].dequeued; c--) begin
          if (record.packets[k].cells[c] >> ENTRY_BITS == bank) return record.packets[k].cells[c];
        end
      end
      return -1;
    endfunction

    // each pushed out cell stepped its queue's pointer back
    function int enqueue_pointer(int queue);
      return (queue + model.queues[queue].admitted - model.queues[queue].pushed) % BANKS;
    endfunction

    // packets on the given queues, each ending in the bank, until no entry of it is left
    task fill_bank(int bank, logic [QUEUES-1:0] mask);
      int pointer[QUEUES];
      int left;

      // Each queue is stepped to the bank and drained first, so that its first packet is one cell there.
      // Every later packet also takes an entry in each other bank, and with HEADROOM at 0 a bank that runs
      // out first drops all later start cells. The step leaves the other banks a margin of one entry per
      // queue.
      align_queues(mask, bank);
      left = ENTRIES - model.bank_used[bank];
      foreach (pointer[q]) pointer[q] = enqueue_pointer(q);
      for (int round = 0; round < 64 * BANKS && left > 0; round++) begin
        for (int q = 0; q < QUEUES && left > 0; q++) begin
          if (mask[q] && (bank - pointer[q] + BANKS) % BANKS == round % BANKS) begin
            send_packet(q % 2, q, round % BANKS + 1);
            pointer[q] = (bank + 1) % BANKS;
            left--;
          end
        end
      end
      wait_ingress();
      if (model.bank_used[bank] != ENTRIES) begin
        fail($sformatf("bank %0d holds %0d cells, not full (cells in banks 0 to 3: %0d %0d %0d %0d)", bank,
                       model.bank_used[bank], model.bank_used[0], model.bank_used[1], model.bank_used[2],
                       model.bank_used[3]));
      end
    endtask

    // A truncation mark on a queue with a long sub-list in the bank of its last linked cell writes the
    // next field of the entry before that cell, from the prev pointer of the queue's row. The bank is
    // chosen so that bit 6 of that entry is 0. Queues below the highest class then fill the next bank,
    // whose free count the packet's end cell finds at zero.
    task mark_behind_tail();
      localparam int MARKED = 47;
      logic [QUEUES-1:0] lower = class_mask(0, CLASSES - 2);
      logic [QUEUES-1:0] marked = '0;
      int full;
      int truncations;

      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));

      // another queue of the highest class gives up head cells, until the queue is well under its threshold
      while (model.cells_held(MARKED) + 200 >= 8 * (CELLS - model.cells_used())) begin
        dequeue(0, CLASSES - 1);
        dequeue(1, CLASSES - 1);
        wait_egress();
      end
      idle(20);

      // the last entries handed out all have bit 6 set, so single cells take freed ones until the bank
      // that the pointer names has such a tail
      for (int k = 0; k < 4 * BANKS && last_cell_in(MARKED, model.queues[MARKED].enqueue_bank) % 128 >= 64; k++) begin
        send_packet(1, MARKED, 1);
        wait_ingress();
      end
      send_cell(1, MARKED, 1, 0);
      wait_ingress();

      full = (model.queues[MARKED].enqueue_bank) % BANKS;
      fill_bank(full, lower);

      truncations = model.truncations;
      send_cell(1, MARKED, 0, 1);
      wait_ingress();
      if (model.truncations != truncations + 1) begin
        fail($sformatf("queue %0d: the end cell at full bank %0d truncated no packet", MARKED, full));
      end
      marked[MARKED] = 1;
      marked[CLASSES - 1] = 1;
      drain(lower | marked);
      check_counters(marked);
      check_free_cells();
    endtask

    // A mark on a sub-list with two or more entries outside the ready slots must leave a refill in
    // flight alone. Queue 37 gets a long sub-list in bank 0, ending in the start cell of an open packet
    // linked from enqueue slot 0, and bank 1 is then filled. A dequeue in bank 0 puts a refill in
    // flight, and the end cell that bank 1 drops two cycles later marks that start cell.
    task mark_during_refill();
      localparam int PATCHED = 37;
      localparam int PATCHED_BANK = 0;
      localparam int PATCH_DELAY = 2;
      logic [QUEUES-1:0] lower = class_mask(0, CLASSES - 2);
      logic [QUEUES-1:0] patched = '0;
      int full = (PATCHED_BANK + 1) % BANKS;
      int truncations;

      for (int k = 0; k < 6 * BANKS; k++) send_packet(0, PATCHED, 1);
      wait_ingress();
      for (int k = 0; k < BANKS && enqueue_pointer(PATCHED) != PATCHED_BANK; k++) begin
        send_packet(0, PATCHED, 1);
        wait_ingress();
      end
      send_cell(0, PATCHED, 1, 0);
      wait_ingress();
      idle(20);
      for (int k = 0; k < BANKS && model.next_cell(PATCHED) >> ENTRY_BITS != PATCHED_BANK; k++) begin
        dequeue(0, PATCHED);
        wait_egress();
        idle(12);
      end
      if (model.next_cell(PATCHED) >> ENTRY_BITS != PATCHED_BANK) begin
        fail($sformatf("queue %0d: dequeue pointer never reached bank %0d", PATCHED, PATCHED_BANK));
      end

      patched[PATCHED] = 1;
      fill_bank(full, lower & ~patched);

      truncations = model.truncations;
      dequeue(0, PATCHED);
      send_gap(0, PATCH_DELAY);
      send_cell(0, PATCHED, 0, 1);
      wait_ingress();
      wait_egress();
      if (model.truncations != truncations + 1) begin
        fail($sformatf("queue %0d: the end cell at full bank %0d truncated no packet", PATCHED, full));
      end
      drain(lower);
      check_counters(patched);
      check_free_cells();
    endtask

    // A mark on a sub-list whose only entry outside the ready slots is the one that a refill in flight
    // will deliver must have that refill land the entry marked as a truncated end. After a main reset,
    // four queues whose bank pointers start at bank 2 get 8 one-cell packets each from link 0, and then
    // the start cell of an open packet from the link of their case, so that each sub-list in bank 2 holds
    // two ready cells and that start cell. Bank 3 is then filled. For each queue a dequeue puts in flight
    // the refill that delivers the start cell, and the end cell that bank 3 drops marks it while the
    // refill is in flight. Two queues take the mark through enqueue slot 1 and two through slot 0, one of
    // each pair with the end cell sent with the dequeue and one a cycle later, which moves the mark a
    // cycle against the refill.
    task mark_patches_refill();
      localparam int PATCHED_BANK = 2;
      localparam int CASES = 4;
      localparam int PATCHED[CASES] = '{46, 42, 38, 34};
      localparam int LINK[CASES] = '{1, 1, 0, 0};
      localparam int DELAY[CASES] = '{0, 1, 0, 1};
      logic [QUEUES-1:0] lower = class_mask(0, CLASSES - 2);
      logic [QUEUES-1:0] patched = '0;
      int full = (PATCHED_BANK + 1) % BANKS;
      int truncations;

      cycle_limit = now + 12000;
      main_reset(10);
      idle(CLEAR_CYCLES + 4);
      wait_ready();
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      idle(4);
      for (int c = 0; c < CASES; c++) begin
        patched[PATCHED[c]] = 1;
        for (int k = 0; k < 2 * BANKS; k++) send_packet(0, PATCHED[c], 1);
      end
      wait_ingress();
      for (int c = 0; c < CASES; c++) send_cell(LINK[c], PATCHED[c], 1, 0);
      wait_ingress();
      idle(20);
      for (int c = 0; c < CASES; c++) begin
        if (model.cells_held(PATCHED[c]) != 2 * BANKS + 1 || model.next_cell(PATCHED[c]) >> ENTRY_BITS != PATCHED_BANK
            || enqueue_pointer(PATCHED[c]) != full) begin
          fail($sformatf("queue %0d: %0d cells, head in bank %0d, enqueue pointer %0d", PATCHED[c],
                         model.cells_held(PATCHED[c]), model.next_cell(PATCHED[c]) >> ENTRY_BITS,
                         enqueue_pointer(PATCHED[c])));
        end
      end

      fill_bank(full, lower & ~patched);

      for (int c = 0; c < CASES; c++) begin
        truncations = model.truncations;
        dequeue(LINK[c], PATCHED[c]);
        if (DELAY[c] > 0) send_gap(LINK[c], DELAY[c]);
        send_cell(LINK[c], PATCHED[c], 0, 1);
        wait_ingress();
        wait_egress();
        if (model.truncations != truncations + 1) begin
          fail($sformatf("queue %0d: the end cell at full bank %0d truncated no packet", PATCHED[c], full));
        end
        idle(20);
      end
      drain(lower | patched);
      check_counters(patched);
      check_free_cells();
      reg_check(ADDR_STATUS, 0, 32'h3);
    endtask

    // Requests left when pushout is disabled. Queue 0 is the only victim while the arrivals come, and the
    // other queues below the highest class hold open packets. Once pushout is off those packets close over
    // the smallest threshold, so that every such queue would be a victim, and no queue may be claimed.
    task leftover_requests();
      localparam int LONG = 20;
      localparam int FREE_LEFT = 90;
      logic [QUEUES-1:0] lower = class_mask(0, CLASSES - 2);
      logic [31:0] total_before;
      int filler;

      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      idle(20);
      send_packet(0, 0, LONG);
      for (int q = 1; q < QUEUES; q++) begin
        if (lower[q]) send_cell(q % 2, q, 1, 0);
      end
      wait_ingress();
      filler = CELLS - model.cells_used() - FREE_LEFT;
      for (int k = 0; k < filler; k++) send_packet(k % 2, top_queue(k % 2, 3), 1);
      wait_ingress();
      $display("victims: %0d cells free before the leftover requests", CELLS - model.cells_used());

      reg_write(ADDR_ALPHA, 32'h9000_0000);
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      idle(20);
      reg_read(ADDR_PUSHOUTS_ALL, total_before);
      model.expect_admit = 0;
      for (int k = 0; k < 8; k++) begin
        send_packet(0, top_queue(0, 3), 1);
        send_packet(1, top_queue(1, 3), 1);
      end
      wait_ingress();
      idle(10);
      reg_write(ADDR_CONTROL, 0);
      idle(10);
      for (int q = 1; q < QUEUES; q++) begin
        if (lower[q]) send_cell(q % 2, q, 0, 1);
      end
      wait_ingress();
      idle(300);
      reg_check(ADDR_PUSHOUTS_ALL, total_before + LONG);

      reg_write(ADDR_HEADROOM, 0);
      idle(20);
      reg_write(ADDR_CONTROL, 1);
      drain(lower);
      check_counters(lower & class_mask(0, 1));
      check_free_cells();

      // every bank still answers walks: queue 0 loses its tail packet, and after a walk the packet before it
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      send_packet(0, 0, 6);
      send_packet(0, 0, 8);
      send_packet(0, 0, 4);
      wait_ingress();
      reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      idle(20);
      reg_read(ADDR_PUSHOUTS_ALL, total_before);
      for (int k = 0; k < 2; k++) begin
        send_packet(k, top_queue(k, 3), 1);
        wait_ingress();
        idle(200);
      end
      reg_check(ADDR_PUSHOUTS_ALL, total_before + 12);
      reg_write(ADDR_HEADROOM, 0);
      drain(lower);

      // a victim that holds only its tail packet is claimed while egress link 0 asks for the next queue
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      send_packet(0, 2, 12);
      wait_ingress();
      reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      idle(20);
      reg_read(ADDR_PUSHOUTS_ALL, total_before);
      egress_fixed[0] = 3;
      egress_mode[0] = EGRESS_FIXED;
      send_packet(1, top_queue(1, 3), 1);
      wait_ingress();
      idle(100);
      egress_list();
      wait_egress();
      reg_check(ADDR_PUSHOUTS_ALL, total_before + 12);
      reg_write(ADDR_HEADROOM, 0);
      drain(lower);
      check_counters(lower & class_mask(0, 0));
    endtask

    task run_headroom();
      localparam int FULL_BANK = 2;
      localparam int TARGET = CLASSES - 1;
      localparam int GRABBER = QUEUES - 1;
      logic [QUEUES-1:0] all = '1;
      logic [QUEUES-1:0] class7 = class_mask(CLASSES - 1, CLASSES - 1);
      logic [QUEUES-1:0] checked = '0;
      logic [QUEUES-1:0] target_mask = '0;
      int quota[QUEUES];
      int per_queue;
      int extra_queues;
      int extra;
      int cells_before;
      int linked_before;
      int delivered_before;

      start_bench(16000);
      model.expect_admit = 1;
      model.strict_bank = 1;
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));

      // skewed fill: every queue starts in one bank, which fills to one free entry
      target_mask[TARGET] = 1;
      align_queues(all & ~target_mask, FULL_BANK);
      align_queues(target_mask, (FULL_BANK + BANKS - 1) % BANKS);
      per_queue = (ENTRIES - 1) / (QUEUES - 1);
      extra_queues = ENTRIES - 1 - per_queue * (QUEUES - 1);
      extra = 0;
      for (int q = 0; q < QUEUES; q++) begin
        quota[q] = BANKS * per_queue - 3;
        if (q == TARGET) begin
          quota[q] = 0;
        end else if (q == GRABBER) begin
          quota[q] = BANKS * per_queue;
        end else if (extra < extra_queues) begin
          quota[q] = BANKS * per_queue + 1;
          extra++;
        end
      end
      for (int round = 0; round < BANKS * per_queue + 1; round++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (round < quota[q]) send_packet(q % 2, q, 1);
        end
      end
      wait_ingress();
      idle(20);
      if (model.bank_used[FULL_BANK] != ENTRIES - 1) begin
        fail($sformatf("skewed fill left %0d cells in bank %0d", model.bank_used[FULL_BANK], FULL_BANK));
      end

      // truncation after the last linked cell left: both egress links poll the queue every cycle, so the start
      // cell would leave at once if it were not held, and link 1 takes the entry that the second cell needs
      for (int k = 0; k < 40; k++) begin
        dequeue(0, TARGET);
        dequeue(1, TARGET);
      end
      idle(4);
      model.expect_admit = 0;
      linked_before = model.queues[TARGET].admitted;
      delivered_before = model.queues[TARGET].delivered;
      send_packet(0, TARGET, 3);
      send_packet(1, GRABBER, 1);
      wait_ingress();
      wait_egress();
      if (model.queues[TARGET].drops[0] != 2 || model.queues[TARGET].admitted != linked_before + 1 ||
          model.truncations != 1) begin
        fail($sformatf("truncation case: queue %0d dropped %0d cells and linked %0d, %0d truncations",
                       TARGET, model.queues[TARGET].drops[0], model.queues[TARGET].admitted - linked_before,
                       model.truncations));
      end
      if (model.queues[GRABBER].drops[1] != 0) begin
        fail("the cell taking the last entry was dropped");
      end
      if (model.queues[TARGET].delivered != delivered_before + 1) begin
        fail("the truncated packet never reached the egress");
      end

      // headroom drain: the full bank takes no start cell, and ingress keeps flowing
      for (int k = 0; k < 100; k++) begin
        send_packet(0, (2 * k) % QUEUES, 1);
        send_packet(1, (2 * k + 1) % QUEUES, 1);
      end
      wait_ingress();
      for (int q = QUEUES / 4; q < QUEUES / 2; q++) begin
        dequeue(q % 2, q);
        dequeue(q % 2, q);
      end
      wait_egress();

      // headroom drain: long high-class packets into the full buffer, victims of one cell each
      model.strict_bank = 0;
      model.allow_pushout = 1;
      reg_write(ADDR_HEADROOM, 32);
      reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));
      egress_mask[0] = class7;
      egress_mode[0] = EGRESS_NONEMPTY;
      cells_before = egress_cells;
      for (int k = 0; k < 24; k++) begin
        send_packet(0, top_queue(0, k), 36);
        send_packet(1, top_queue(1, k), 36);
      end
      wait_ingress();
      egress_list();
      wait_egress();
      if (egress_cells - cells_before < 200) begin
        fail($sformatf("egress returned only %0d cells while the buffer was full", egress_cells - cells_before));
      end
      $display("headroom: %0d truncated packets, %0d cells returned while full", model.truncations,
               egress_cells - cells_before);

      for (int q = 0; q < 16; q++) begin
        checked[q * 13 % QUEUES] = 1;
      end
      checked[TARGET] = 1;
      checked[GRABBER] = 1;
      drain(checked | class7);
      check_counters(checked);
    endtask

    task run_free_list();
      localparam int ONE_BANK = 1;
      logic [QUEUES-1:0] all = '1;
      int cycles;
      int sent;
      int stream_macros[$] = '{2, 3, 4, 5, 0};

      start_bench(40000);
      model.expect_admit = 1;
      model.strict_bank = 1;

      // write-queue overflow: one cell per queue, all in one bank, then class 7 drained fast
      align_queues(all, ONE_BANK);
      for (int q = 0; q < QUEUES; q += 2) begin
        send_packet(0, q, 1);
        send_packet(1, q + 1, 1);
      end
      wait_ingress();
      for (int q = CLASSES - 1; q < QUEUES; q += 2 * CLASSES) begin
        dequeue(0, q);
        dequeue(1, q + CLASSES);
      end
      wait_egress();
      idle(30);
      reg_check(ADDR_STATUS, 0, 32'h2);
      drain(all);
      reg_check(ADDR_STATUS, 0, 32'h2);

      // free list rate: single cells over every queue, two a cycle, past the never-used entries
      sent = ingress_accepted[0] + ingress_accepted[1];
      for (int k = 0; sent + 2 * k < CELLS + 2048 + 256; k++) begin
        send_packet(0, (2 * k) % QUEUES, 1);
        send_packet(1, (2 * k + 1) % QUEUES, 1);
      end
      egress_mask[0] = '0;
      egress_mask[1] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        egress_mask[q % 2][q] = 1;
      end
      egress_pointer[0] = 0;
      egress_pointer[1] = 0;
      idle(QUEUES / 4);
      egress_mode[0] = EGRESS_SWEEP;
      egress_mode[1] = EGRESS_SWEEP;
      while (ingress_accepted[0] + ingress_accepted[1] < CELLS) @(posedge clk);
      open_window();
      while (ingress_accepted[0] + ingress_accepted[1] < CELLS + 2048) @(posedge clk);
      close_window(cycles);
      $display("FIGURE free_list_enqueue_rate %.3f", rate(window_ingress, cycles));
      if (rate(window_ingress, cycles) < 1.9) begin
        fail($sformatf("ingress rate %.3f past the first %0d enqueues", rate(window_ingress, cycles), CELLS));
      end
      stop_ingress();
      wait_ingress();
      egress_list();
      wait_egress();
      drain(all);
      check_free_cells();
      reg_check(ADDR_STATUS, 0, 32'h3);

      single_macro_burst();
      allocation_hold_burst();
      last_entries_in_prefetch();
      single_macro_stream();
      foreach (stream_macros[i]) macro_stream_with_frees(stream_macros[i]);
      drain(all);
      check_free_cells();
      reg_check(ADDR_STATUS, 0, 32'h3);
    endtask

    // single cells through the other banks, until each enqueue pointer names bank 0
    task bring_to_bank0(int queue_list[$]);
      foreach (queue_list[i]) begin
        int steps = (BANKS - model.queues[queue_list[i]].enqueue_bank) % BANKS;
        for (int k = 0; k < steps; k++) send_packet(i % 2, queue_list[i], 1);
      end
      wait_ingress();
    endtask

    // After a reset a bank hands out its entries in order. In each round of the fill below queue q
    // puts one cell into bank (q + round) mod 4, as the (q / 4)-th of the 16 cells that bank takes,
    // so the queues with q / 4 mod 8 = 7 own every entry of macro 7. Bank 0 is filled to its last
    // entry, and dequeues on those queues then free only entries of macro 7 there. Links into bank
    // 0 then have no other entry to take, and the next link of such a queue writes its old tail in
    // macro 7. The burst below puts the writes of both enqueue slots into macro 7, and the last link
    // of enqueue slot 0 must still land within its 16 entries.
    task single_macro_burst();
      localparam int MACRO = MACROS - 1;
      localparam int ROUNDS = ENTRIES * BANKS / QUEUES;
      localparam int FREED = 30;
      localparam int OTHER = 0;
      logic [QUEUES-1:0] owners = '0;
      int owner_list[$];
      int misplaced = 0;

      main_reset(10);
      idle(CLEAR_CYCLES + 4);
      wait_ready();
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      for (int q = 0; q < QUEUES; q++) begin
        owners[q] = (q / BANKS) % MACROS == MACRO;
        if (owners[q]) owner_list.push_back(q);
      end

      // fill, whose last round also brings queue 0 to bank 0
      for (int round = 0; round < ROUNDS; round++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (round < ROUNDS - 1 || (q + round) % BANKS == 0 || q == OTHER) send_packet(q % 2, q, 1);
        end
      end
      wait_ingress();
      if (model.bank_used[0] != ENTRIES) begin
        fail($sformatf("fill left %0d cells in bank 0", model.bank_used[0]));
      end
      for (int q = 0; q < QUEUES; q++) begin
        foreach (model.queues[q].packets[k]) begin
          int placed = model.queues[q].packets[k].cells[0];
          misplaced += placed >> ENTRY_BITS == 0 && (placed % MACROS == MACRO) != owners[q];
        end
      end
      if (misplaced > 0) begin
        fail($sformatf("%0d cells of bank 0 outside the expected macro", misplaced));
      end

      // free entries of macro 7, bring the owners to bank 0, and let the recycle fifo settle
      for (int k = 0; k < FREED; k++) begin
        foreach (owner_list[i]) dequeue(i % 2, owner_list[i]);
      end
      wait_egress();
      idle_after_frees();
      bring_to_bank0(owner_list);
      idle(200);

      // burst into bank 0
      send_packet(0, owner_list[0], 1);
      send_packet(1, OTHER, 1);
      for (int i = 1; i < 4; i++) begin
        send_packet(0, owner_list[i], 1);
        send_packet(1, owner_list[i + 4], 1);
      end
      send_packet(0, owner_list[4], 1);
      wait_ingress();
      idle(20);
      reg_check(ADDR_STATUS, 0, 32'h3);
    endtask

    // Case H1 of the design review (Review of the ingress allocation hold). The dequeues above leave every
    // free entry of bank 0 on the chain of macro 7 or in the recycle fifo, about 20 there once the chain
    // has taken the rest behind its full prefetch. No link then has a request, and the readies must settle
    // within the model's bound and stay high to the end of the window.
    task idle_after_frees();
      localparam int WINDOW = 400;
      int low = model.idle_low;

      idle(WINDOW);
      $display("idle after frees: ingress ready low in %0d of %0d cycles", model.idle_low - low, WINDOW);
      if (ing0_req_ready !== 1'b1 || ing1_req_ready !== 1'b1) begin
        fail("ingress readies low at the end of the idle window after the frees");
      end
    endtask

    // The case above leaves every free entry of bank 0 on the chain of macro 7, and after the settle
    // its prefetch is full with fewer than 24 entries ready, so the bank raises no ingress hold. Single
    // cells on 28 queues aligned to bank 0 then link there two a cycle, faster than that chain refills.
    task allocation_hold_burst();
      localparam int LINKS = 28;
      int burst_list[$];

      for (int q = 0; q < QUEUES && burst_list.size() < LINKS; q++) begin
        if ((q / BANKS) % MACROS != MACROS - 1) burst_list.push_back(q);
      end
      bring_to_bank0(burst_list);
      idle(200);

      $display("allocation hold: %0d links into bank 0 from cycle %0d", LINKS, now);
      foreach (burst_list[i]) send_packet(i % 2, burst_list[i], 1);
      wait_ingress();
      idle(20);
      reg_check(ADDR_STATUS, 0, 32'h3);
    endtask

    // Case H3 of the design review. After the burst above the free entries of bank 0 are still all of
    // macro 7. Single links, one at a time, take them from the recycle fifo while the hold spills the
    // chain into it, until two are left in the ready registers and four in the prefetch of macro 7, with
    // the chains and the recycle fifo empty. Three pairs of links then arrive in three cycles, each
    // within the selector's free count, and every one must be linked.
    task last_entries_in_prefetch();
      localparam int LEFT = 6;
      int queue_list[$];
      int free_entries = ENTRIES - model.bank_used[0];

      for (int steps = 0; steps < BANKS && queue_list.size() < free_entries; steps++) begin
        for (int q = 0; q < QUEUES && queue_list.size() < free_entries; q++) begin
          if ((BANKS - model.queues[q].enqueue_bank) % BANKS == steps) queue_list.push_back(q);
        end
      end
      bring_to_bank0(queue_list);
      idle(20);

      for (int i = 0; i < free_entries - LEFT; i++) begin
        send_packet(i % 2, queue_list[i], 1);
        wait_ingress();
      end
      idle(100);
      $display("last entries: %0d links into bank 0 in pairs from cycle %0d", LEFT, now);
      for (int i = free_entries - LEFT; i < free_entries; i++) send_packet(i % 2, queue_list[i], 1);
      wait_ingress();
      if (model.bank_used[0] != ENTRIES) begin
        fail($sformatf("bank 0 holds %0d cells after the last %0d links, not full", model.bank_used[0], LEFT));
      end
      idle(20);
      reg_check(ADDR_STATUS, 0, 32'h3);
    endtask

    // Bank 0 is full after the case above, and the owners of macro 7 now give up enough cells for three
    // passes, so every free entry of bank 0 lies in macro 7. Every queue that has linked into bank 0 since
    // the first frees has its tail there in macro 7 as well. Up to 32 of them are brought round to bank 0
    // and take one cell each, two a cycle, so that each batch writes both new entries and both old tails
    // in macro 7 while the allocation and write-queue holds lower and raise the ingress readies. No write
    // may be lost, and the drain at the end checks every list.
    task single_macro_stream();
      localparam int MACRO = MACROS - 1;
      localparam int STREAM = 32;
      localparam int PASSES = 3;
      localparam int OWNER_CELLS = 56;
      localparam int MARGIN = 8;
      logic [QUEUES-1:0] all = '1;
      int owner_list[$];
      int stream_list[$];
      int free_entries;

      // free entries of macro 7 in every bank
      for (int q = 0; q < QUEUES; q++) begin
        if ((q / BANKS) % MACROS == MACRO) owner_list.push_back(q);
      end
      for (int k = 0; k < OWNER_CELLS; k++) begin
        foreach (owner_list[i]) dequeue(i % 2, owner_list[i]);
      end
      wait_egress();
      idle(20);

      // queues whose tail in bank 0 lies in macro 7, as many as the free entries of every bank allow
      free_entries = ENTRIES;
      for (int b = 0; b < BANKS; b++) begin
        if (ENTRIES - model.bank_used[b] < free_entries) free_entries = ENTRIES - model.bank_used[b];
      end
      for (int q = 0; q < QUEUES && stream_list.size() < STREAM; q++) begin
        int tail = last_cell_in(q, 0);
        if (tail >= 0 && tail % MACROS == MACRO && PASSES * (stream_list.size() + 1) + MARGIN <= free_entries) begin
          stream_list.push_back(q);
        end
      end
      $display("macro stream: %0d entries free in bank 0, at least %0d in every bank, %0d queues with their tail in macro %0d",
               ENTRIES - model.bank_used[0], free_entries, stream_list.size(), MACRO);
      if (stream_list.size() < STREAM / 2) begin
        fail($sformatf("only %0d queues for the macro stream", stream_list.size()));
      end

      for (int pass = 0; pass < PASSES; pass++) begin
        int start;
        int low = 0;
        int falls = 0;
        bit ready = 1;

        bring_to_bank0(stream_list);
        idle(40);
        start = now;
        foreach (stream_list[i]) send_packet(i % 2, stream_list[i], 1);
        while (ingress_fifo0.size() > 0 || ingress_fifo1.size() > 0) begin
          @(posedge clk);
          if (ing0_req_ready !== 1'b1 || ing1_req_ready !== 1'b1) low++;
          if (ready && ing0_req_ready !== 1'b1) falls++;
          ready = ing0_req_ready === 1'b1;
        end
        wait_ingress();
        $display("macro stream pass %0d: %0d links into bank 0 in %0d cycles, ingress ready low in %0d, fell %0d times",
                 pass, stream_list.size(), now - start, low, falls);
        foreach (stream_list[i]) begin
          int tail = last_cell_in(stream_list[i], 0);
          if (tail < 0 || tail % MACROS != MACRO) begin
            fail($sformatf("macro stream: queue %0d linked cell %0d in bank 0 outside macro %0d", stream_list[i], tail,
                           MACRO));
          end
        end
      end
      idle(20);
      reg_check(ADDR_STATUS, 0, 32'h2);
    endtask

    // Bank 0 is full again after the stream above. The owners of one more macro give up cells, which
    // frees only entries of that macro in bank 0, and single cells then link there two a cycle while
    // the same owners keep dequeuing. Old tails and chain appends then meet in that macro's write
    // queue, and the drain at the end checks every list.
    task macro_stream_with_frees(int macro);
      localparam int STREAM = 20;
      localparam int OWNER_CELLS = 40;
      localparam int LATE_PASSES = 2;
      localparam int LATE_CELLS = 2;
      localparam int MARGIN = 4;
      int owner_list[$];
      int stream_list[$];
      int pass = 0;

      for (int q = 0; q < QUEUES; q++) begin
        if ((q / BANKS) % MACROS == macro) owner_list.push_back(q);
        else if (stream_list.size() < STREAM && (q / BANKS) % MACROS != MACROS - 1) stream_list.push_back(q);
      end
      for (int k = 0; k < OWNER_CELLS; k++) begin
        foreach (owner_list[i]) dequeue(i % 2, owner_list[i]);
      end
      wait_egress();
      idle(20);

      // passes until bank 0 is full again
      while (ENTRIES - model.bank_used[0] > MARGIN) begin
        int links = ENTRIES - model.bank_used[0] - MARGIN;
        int start;
        int pass_list[$];

        if (links > STREAM) links = STREAM;
        for (int i = 0; i < links; i++) pass_list.push_back(stream_list[i]);
        bring_to_bank0(pass_list);
        idle(40);
        start = now;
        foreach (pass_list[i]) send_packet(i % 2, pass_list[i], 1);
        if (pass < LATE_PASSES) begin
          for (int k = 0; k < LATE_CELLS; k++) begin
            foreach (owner_list[i]) dequeue(i % 2, owner_list[i]);
          end
        end
        wait_ingress();
        wait_egress();
        $display("macro %0d stream pass %0d: %0d links into bank 0 in %0d cycles, %0d entries free there", macro, pass,
                 links, now - start, ENTRIES - model.bank_used[0]);
        pass++;
      end
      idle(20);
      reg_check(ADDR_STATUS, 0, 32'h2);
    endtask

    // drop counter read during traffic, between the drops seen before it and those possibly decided after
    task bounded_drop_read(int link, int queue);
      logic [31:0] data;
      logic [1:0] response;
      bound_link = link;
      bound_queue = queue;
      axi_read(counter_address(link == 0 ? ADDR_DROPS0 : ADDR_DROPS1, queue), data, response);
      bound_queue = -1;
      if (response !== OKAY) begin
        fail($sformatf("drop counter read of queue %0d answered %b", queue, response));
      end else if (data < bound_low || data > bound_high) begin
        fail($sformatf("DROPS%0d[%0d] read %0d, outside %0d to %0d", link, queue, data, bound_low, bound_high));
      end
    endtask

    task run_registers();
      localparam int VICTIM = CLASSES + 1;
      logic [QUEUES-1:0] checked = '0;
      logic [QUEUES-1:0] storm = class_mask(0, 0);
      bit storm_running;
      int reads;

      start_bench(16000);

      // reset values
      reg_check(ADDR_ID, 32'h434D_4D55);
      reg_check(ADDR_CONTROL, 1, 32'h1);
      reg_check(ADDR_HEADROOM, 32, 32'h7FF);
      reg_check(ADDR_ALPHA, 32'h6666_6666);
      reg_check(ADDR_STATUS, 0, 32'h3);
      reg_check(ADDR_FREE_CELLS, CELLS);
      reg_check(ADDR_PARITY_ERRS, 0);
      checked[0] = 1;
      checked[1] = 1;
      checked[QUEUES / 2] = 1;
      checked[QUEUES - 1] = 1;
      check_counters(checked);

      // read and write, byte strobes
      reg_write(ADDR_CONTROL, 0);
      reg_check(ADDR_CONTROL, 0, 32'h1);
      reg_write(ADDR_CONTROL, 1);
      reg_check(ADDR_CONTROL, 1, 32'h1);
      reg_write(ADDR_HEADROOM, 32'h7FF);
      reg_check(ADDR_HEADROOM, 32'h7FF, 32'h7FF);
      reg_write(ADDR_HEADROOM, 32'h0000_0155, 4'b0001);
      reg_check(ADDR_HEADROOM, 32'h755, 32'h7FF);
      reg_write(ADDR_HEADROOM, 32'h0000_0200, 4'b0010);
      reg_check(ADDR_HEADROOM, 32'h255, 32'h7FF);
      reg_write(ADDR_HEADROOM, 32);
      reg_write(ADDR_ALPHA, 32'h1234_5678, 4'b0101);
      reg_check(ADDR_ALPHA, 32'h6634_6678);
      reg_write(ADDR_ALPHA, 32'h9876_5432);
      reg_check(ADDR_ALPHA, 32'h9876_5432);
      reg_write(ADDR_ALPHA, 32'h0000_0000, 4'b0000);
      reg_check(ADDR_ALPHA, 32'h9876_5432);
      reg_write(ADDR_ALPHA, 32'h6666_6666, 4'b1010);
      reg_check(ADDR_ALPHA, 32'h6676_6632);
      reg_write(ADDR_ALPHA, 32'h6666_6666);

      // a write and a read of one register in one cycle, either order
      fork
        reg_write(ADDR_HEADROOM, 100);
        begin
          logic [31:0] headroom;
          reg_read(ADDR_HEADROOM, headroom);
          if (headroom[10:0] != 32 && headroom[10:0] != 100) begin
            fail($sformatf("HEADROOM read %0d while 100 was written over 32", headroom[10:0]));
          end
        end
      join
      reg_check(ADDR_HEADROOM, 100, 32'h7FF);
      reg_write(ADDR_HEADROOM, 32);

      // read-only registers and unlisted addresses
      check_write_error(ADDR_ID, 0);
      check_write_error(ADDR_STATUS, 32'hFFFF_FFFF);
      check_write_error(ADDR_FREE_CELLS, 5);
      check_write_error(ADDR_PARITY_ERRS, 5);
      check_write_error(counter_address(ADDR_DROPS0, 3), 7);
      check_write_error(counter_address(ADDR_DROPS1, QUEUES - 3), 7);
      check_write_error(counter_address(ADDR_PUSHOUTS, QUEUES - 1), 7);
      check_write_error(ADDR_PUSHOUTS_ALL, 1);
      check_write_error(16'h0024, 1);
      check_write_error(16'h0FFC, 1);
      check_read_error(16'h0024);
      check_read_error(16'h0FFC);
      check_read_error(16'h0800);
      check_read_error(counter_address(ADDR_PUSHOUTS, QUEUES));
      check_read_error(16'hFFFC);
      reg_check(ADDR_ID, 32'h434D_4D55);
      reg_check(ADDR_FREE_CELLS, CELLS);
      reg_check(ADDR_PARITY_ERRS, 0);
      reg_check(ADDR_CONTROL, 1, 32'h1);
      reg_check(ADDR_HEADROOM, 32, 32'h7FF);
      checked[3] = 1;
      checked[QUEUES - 3] = 1;
      check_counters(checked);

      // cells breaking the packet rule are dropped and counted
      model.expect_admit = 1;
      send_cell(1, 20, 0, 0);
      send_cell(1, 20, 0, 1);
      send_cell(0, 21, 1, 0);
      send_cell(0, 21, 0, 0);
      send_cell(0, 21, 1, 1);
      send_cell(0, 21, 0, 0);
      send_gap(0, 2);
      send_cell(0, 21, 0, 1);
      send_gap(1, 2);
      send_cell(1, 21, 1, 0);
      send_cell(1, 21, 0, 0);
      send_cell(1, 21, 0, 1);
      wait_ingress();
      checked[20] = 1;
      checked[21] = 1;
      check_counters(checked);
      drain(checked);

      // queue numbers past the last queue are dropped and answered empty
      if (QUEUES < 256) begin
        send_packet(0, QUEUES, 1);
        send_packet(1, 255, 3);
        dequeue(0, QUEUES);
        dequeue(1, 255);
        wait_ingress();
        wait_egress();
        check_read_error(counter_address(ADDR_DROPS0, QUEUES));
        check_read_error(counter_address(ADDR_DROPS1, QUEUES));
      end

      // pushout enable: at headroom a high-class packet is dropped while pushout is off, and takes exactly
      // one victim packet once it is on
      model.allow_pushout = 1;
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      for (int k = 0; k < 14; k++) send_packet(1, VICTIM, 10);
      wait_ingress();
      model.expect_admit = 0;
      reg_write(ADDR_ALPHA, alpha_word(0, 9, 2));
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      reg_write(ADDR_CONTROL, 0);
      idle(10);
      send_packet(0, CLASSES - 1, 2);
      wait_ingress();
      if (model.queues[CLASSES - 1].admitted != 0) begin
        fail("a packet was admitted at headroom with pushout disabled");
      end
      reg_write(ADDR_CONTROL, 1);
      idle(10);
      send_packet(1, 2 * CLASSES - 1, 2);
      wait_ingress();
      idle(100);
      if (model.queues[2 * CLASSES - 1].admitted != 2) begin
        fail("a high-class packet was dropped at headroom with a victim below it");
      end
      reg_check(counter_address(ADDR_PUSHOUTS, VICTIM), 10);

      // a class-3 arrival finds the same victim through the classes below it
      send_packet(0, 3, 2);
      wait_ingress();
      idle(100);
      if (model.queues[3].admitted != 2) begin
        fail("a class-3 packet was dropped at headroom with a victim of class 1");
      end
      reg_check(counter_address(ADDR_PUSHOUTS, VICTIM), 20);
      checked[3] = 1;
      checked[CLASSES - 1] = 1;
      checked[2 * CLASSES - 1] = 1;
      checked[VICTIM] = 1;

      // counter storm: one-cell packets to every class-0 queue, all dropped at headroom
      for (int round = 0; round < 24; round++) begin
        for (int q = 0; q < QUEUES; q += CLASSES) begin
          send_packet(0, q, 1);
          send_packet(1, (q + QUEUES / 2) % QUEUES, 1);
        end
      end
      storm_running = 1;
      reads = 0;
      fork
        begin
          wait_ingress();
          storm_running = 0;
        end
        begin
          while (storm_running) begin
            bounded_drop_read(reads % 2, (reads * 8 * 5) % QUEUES);
            reads++;
          end
        end
      join
      $display("storm: %0d counter reads during %0d dropped cells", reads, 2 * 24 * QUEUES / CLASSES);
      for (int q = 0; q < QUEUES; q += CLASSES) begin
        if (model.queues[q].admitted != 0) begin
          fail($sformatf("queue %0d linked a cell in the storm", q));
        end
      end
      check_counters(storm);

      // below the headroom again, class 0 is admitted
      reg_write(ADDR_HEADROOM, 32);
      send_packet(0, 0, 2);
      wait_ingress();
      if (model.queues[0].admitted != 2) begin
        fail("class 0 still dropped after the headroom was lowered");
      end
      drain(checked | storm);
      check_counters(checked);
      check_free_cells();

      threshold_probes();
    endtask

    // packets of one to four cells, link 0 on even queues and link 1 on odd ones
    task light_traffic(int queues, int packets);
      for (int k = 0; k < packets; k++) begin
        for (int link = 0; link < 2; link++) begin
          send_packet(link, 2 * random_below(queues / 2) + link, 1 + random_below(4));
          if (random_below(3) == 0) send_gap(link, 1 + random_below(3));
        end
      end
    endtask

    // traffic around short resets
    bit axi_looping;
    int settled_from;
    int late_reads;
    int late_writes;
    logic [31:0] headroom_last;

    // both ingress links at full rate, link 0 on even queues and link 1 on odd ones
    task full_traffic(int queues, int cells);
      for (int link = 0; link < 2; link++) begin
        int sent = 0;
        while (sent < cells) begin
          int length = 1 + random_below(4);
          send_packet(link, 2 * random_below(queues / 2) + link, length);
          sent += length;
        end
      end
    endtask

    // SLVERR is a valid answer only for a transfer that a main reset cut
    function bit main_reset_cut(int accepted);
      return accepted < reset_fall || rst_n !== 1'b1 || accepted < reset_rise + CLEAR_CYCLES;
    endfunction

    // reads of ID back to back. a transfer in progress when aresetn falls is abandoned, and one whose
    // answer never came has failed already
    task axi_read_loop();
      logic [31:0] data;
      logic [1:0] response;
      int fall;
      while (axi_looping) begin
        fall = axi_reset_fall;
        axi_read(ADDR_ID, data, response);
        if (axi_reset_fall != fall || !read_valid_seen) begin
          continue;
        end
        if (response === OKAY) begin
          if (data !== 32'h434D_4D55) begin
            fail($sformatf("read of ID accepted in cycle %0d gave 0x%08h", read_accept_cycle, data));
          end
          if (read_accept_cycle >= settled_from) late_reads++;
        end else if (response !== SLVERR || !main_reset_cut(read_accept_cycle)) begin
          fail($sformatf("read of ID accepted in cycle %0d answered %b", read_accept_cycle, response));
        end
      end
    endtask

    task axi_write_loop(logic [31:0] base);
      logic [31:0] value;
      logic [1:0] response;
      int fall;
      for (int k = 0; axi_looping; k++) begin
        value = base + 32'(k % 32);
        fall = axi_reset_fall;
        axi_write(ADDR_HEADROOM, value, 4'hF, response);
        if (axi_reset_fall != fall) begin
          continue;
        end
        if (response === OKAY) begin
          headroom_last = value;
          if (write_accept_cycle >= settled_from) late_writes++;
        end else if (response !== SLVERR || !main_reset_cut(write_accept_cycle)) begin
          fail($sformatf("write to HEADROOM accepted in cycle %0d answered %b", write_accept_cycle, response));
        end
      end
    endtask

    // every port busy around a main reset of the given width. requests held through the reset are
    // taken in the first cycles after the clear, and every one of them is admitted
    task main_reset_in_traffic(int width, int lead);
      logic [QUEUES-1:0] all = '1;
      axi_looping = 1;
      settled_from = cycle_limit;
      late_reads = 0;
      late_writes = 0;
      full_traffic(QUEUES, lead + 2 * RESET_SETTLE);
      egress_auto(EGRESS_SWEEP, all);
      fork
        axi_read_loop();
        axi_write_loop(HEADROOM_RESET);
        begin
          idle(lead);
          main_reset(width);
          idle(1);
          settled_from = reset_rise + CLEAR_CYCLES;
          while (now < reset_fall + RESET_SETTLE) @(posedge clk);
          ingress_fifo0.delete();
          ingress_fifo1.delete();
          model.expect_admit = 1;
          full_traffic(QUEUES, 8);
          wait_ready();
          while (late_reads < 2 || late_writes < 2) @(posedge clk);
          axi_looping = 0;
        end
      join
      wait_ingress();
      model.expect_admit = 0;
      drain(all);
      reg_check(ADDR_HEADROOM, headroom_last, 32'h7FF);
      check_free_cells();
      $display("main reset of %0d cycles in traffic: done at cycle %0d", width, now);
    endtask

    // every bank filled through one open packet a queue; one cell more for every queue then finds no
    // entry, so it is dropped and its packet truncated. four queues are drained to see the marks
    task fill_past_full();
      logic [QUEUES-1:0] probe = '0;
      reg_write(ADDR_CONTROL, 0);
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, 32'h9999_9999);
      idle(4);
      model.expect_admit = 1;
      for (int k = 0; k < CELLS / QUEUES; k++) begin
        for (int q = 0; q < QUEUES; q++) send_cell(q % 2, q, k == 0, 0);
      end
      wait_ingress();
      model.expect_admit = 0;
      if (model.cells_used() != CELLS) begin
        fail($sformatf("%0d of %0d cells linked by the fill", model.cells_used(), CELLS));
      end
      check_free_cells();

      for (int q = 0; q < QUEUES; q++) send_cell(q % 2, q, 0, 0);
      for (int q = 0; q < QUEUES; q++) send_cell(q % 2, q, 0, 1);
      wait_ingress();
      for (int q = 0; q < QUEUES; q++) begin
        if (model.queues[q].packets.size() != 1 || !model.queues[q].packets[0].truncated) begin
          fail($sformatf("queue %0d: packet not truncated with the buffer full", q));
          break;
        end
      end
      check_free_cells();
      for (int q = 0; q < BANKS; q++) probe[q] = 1;
      drain(probe);
      check_free_cells();
    endtask

    // every port busy around an AXI reset of the given width
    task axi_reset_in_traffic(int width, int lead, logic [QUEUES-1:0] used, logic [31:0] base);
      axi_looping = 1;
      settled_from = cycle_limit;
      late_reads = 0;
      late_writes = 0;
      full_traffic(32, lead + 4 * width + 40);
      egress_auto(EGRESS_SWEEP, used);
      fork
        axi_read_loop();
        axi_write_loop(base);
        begin
          idle(lead);
          @(posedge aclk);
          #(period_ns / 4.0);
          aresetn = 0;
          repeat (width) @(posedge aclk);
          #(period_ns / 4.0);
          aresetn = 1;
          settled_from = now;
          while (late_reads < 2 || late_writes < 2) @(posedge clk);
          axi_looping = 0;
        end
      join
      reg_check(ADDR_HEADROOM, headroom_last, 32'h7FF);
    endtask

    task run_main_reset();
      logic [QUEUES-1:0] used = '0;
      logic [1:0] write_result;
      logic [1:0] read_result;
      logic [31:0] read_value;
      bit in_flight;
      int finished;
      int accepts;

      start_bench(16000);
      for (int q = 0; q < 32; q++) used[q] = 1;
      used[40] = 1;
      used[41] = 1;
      reg_write(ADDR_HEADROOM, 300);
      reg_write(ADDR_ALPHA, 32'h5555_5555);
      reg_write(ADDR_CONTROL, 0);

      // traffic with counted drops on two queues
      light_traffic(32, 150);
      for (int k = 0; k < 3; k++) send_cell(1, 40, 0, 0);
      for (int k = 0; k < 2; k++) send_cell(0, 41, 0, 1);
      light_traffic(32, 150);
      egress_auto(EGRESS_NONEMPTY, used);
      while (model.queues[41].drops[0] < 2 || model.queues[40].drops[1] < 3) @(posedge clk);
      reg_check(counter_address(ADDR_DROPS1, 40), 3);

      // AXI fenced from main reset: a write and a read in flight when it arrives
      in_flight = 0;
      finished = 0;
      accepts = read_accepts + write_accepts;
      fork
        begin
          axi_write(ADDR_HEADROOM, 500, 4'hF, write_result);
          finished++;
        end
        begin
          axi_read(counter_address(ADDR_DROPS1, 40), read_value, read_result);
          finished++;
        end
        begin
          while (read_accepts + write_accepts < accepts + 2) @(posedge clk);
          in_flight = 1;
          main_reset(12);
        end
      join_none
      while (!in_flight || rst_n) @(posedge clk);
      ingress_fifo0.delete();
      ingress_fifo1.delete();
      egress_list();
      egress_fifo0.delete();
      egress_fifo1.delete();
      egress_holding[0] = 0;
      egress_holding[1] = 0;

      // requests held through the reset are taken in the first cycle after the clear
      idle(8);
      send_packet(0, 3, 1);
      send_packet(1, 4, 1);
      for (int k = 0; k < 12; k++) begin
        dequeue(0, 3);
        dequeue(1, 4);
      end
      fork
        begin
          reg_check(counter_address(ADDR_DROPS0, 41), 0);
          finished++;
        end
      join_none
      while (finished < 3) @(posedge clk);
      if (write_result !== OKAY && write_result !== SLVERR) begin
        fail($sformatf("write cut by the main reset answered %b", write_result));
      end
      if (read_result !== OKAY && read_result !== SLVERR) begin
        fail($sformatf("read cut by the main reset answered %b", read_result));
      end
      $display("main reset: cut write answered %b, cut read answered %b", write_result, read_result);
      wait_ingress();
      wait_egress();

      // everything back at reset values
      reg_check(ADDR_HEADROOM, 32, 32'h7FF);
      reg_check(ADDR_ALPHA, 32'h6666_6666);
      reg_check(ADDR_CONTROL, 1, 32'h1);
      reg_check(ADDR_STATUS, 0, 32'h3);
      reg_check(ADDR_PARITY_ERRS, 0);
      reg_check(counter_address(ADDR_DROPS1, 40), 0);
      reg_check(counter_address(ADDR_PUSHOUTS, 8), 0);

      // traffic again after the reset
      light_traffic(32, 150);
      egress_auto(EGRESS_NONEMPTY, used);
      wait_ingress();
      drain(used);
      check_counters(used);
      check_free_cells();

      // a reset while every queue holds cells in every bank, then every queue again
      for (int q = 0; q < QUEUES; q++) send_packet(q % 2, q, 5);
      wait_ingress();
      main_reset(10);
      idle(CLEAR_CYCLES + 4);
      wait_ready();
      for (int q = 0; q < QUEUES; q++) send_packet((q + 1) % 2, q, 5);
      wait_ingress();
      drain('1);
      check_free_cells();

      // main resets of one to three cycles and a longer one, each in traffic on every port
      main_reset_in_traffic(1, 300);
      fill_past_full();
      main_reset_in_traffic(2, 40);
      main_reset_in_traffic(3, 40);
      main_reset_in_traffic(8, 40);
    endtask

    task run_axi_reset();
      logic [QUEUES-1:0] used = '0;
      logic [1:0] write_result;
      logic [1:0] read_result;
      logic [31:0] read_value;
      logic [31:0] alpha;
      bit in_flight;
      int accepts;

      start_bench(6000);
      for (int q = 0; q < 32; q++) used[q] = 1;
      used[40] = 1;

      // AXI reset of one cycle on an idle block, then a read and a write from the first cycle allowed
      @(posedge aclk);
      #(period_ns / 4.0);
      aresetn = 0;
      @(posedge aclk);
      #(period_ns / 4.0);
      aresetn = 1;
      fork
        reg_check(ADDR_ID, 32'h434D_4D55);
        reg_write(ADDR_HEADROOM, 77);
      join
      reg_check(ADDR_HEADROOM, 77, 32'h7FF);

      reg_write(ADDR_HEADROOM, 700);
      reg_write(ADDR_ALPHA, 32'h7777_7777);

      light_traffic(32, 250);
      for (int k = 0; k < 3; k++) send_cell(1, 40, 0, 0);
      light_traffic(32, 100);
      egress_auto(EGRESS_NONEMPTY, used);
      while (model.queues[40].drops[1] < 3) @(posedge clk);

      // AXI reset alone, with a read in flight
      in_flight = 0;
      accepts = read_accepts;
      fork
        axi_read(counter_address(ADDR_DROPS1, 40), read_value, read_result);
        axi_write(ADDR_ALPHA, 32'h1212_1212, 4'hF, write_result);
        begin
          while (read_accepts == accepts) @(posedge clk);
          in_flight = 1;
          @(posedge aclk);
          #(period_ns / 4.0);
          aresetn = 0;
          repeat (6) @(posedge aclk);
          #(period_ns / 4.0);
          aresetn = 1;
        end
      join

      // first cycle after: a read and a write together
      fork
        reg_check(ADDR_HEADROOM, 700, 32'h7FF);
        reg_write(ADDR_CONTROL, 0);
      join
      reg_check(ADDR_CONTROL, 0, 32'h1);
      reg_read(ADDR_ALPHA, alpha);
      if (alpha !== 32'h7777_7777 && alpha !== 32'h1212_1212) begin
        fail($sformatf("ALPHA reads 0x%08h after a write cut by the AXI reset", alpha));
      end
      reg_check(counter_address(ADDR_DROPS1, 40), 3);
      reg_write(ADDR_CONTROL, 1);

      // AXI resets of one to three cycles and a longer one, with reads, writes and link traffic
      axi_reset_in_traffic(1, 17, used, 680);
      axi_reset_in_traffic(2, 22, used, 680);
      axi_reset_in_traffic(3, 27, used, 680);
      axi_reset_in_traffic(6, 40, used, 680);

      wait_ingress();
      drain(used);
      check_counters(used);
      check_free_cells();
    endtask

    task run_parity();
      logic [QUEUES-1:0] mask;
      logic [31:0] count;

      start_bench(6000);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank > 0) begin
          main_reset(10);
          idle(CLEAR_CYCLES + 4);
          wait_ready();
        end
        model.expect_admit = 1;
        model.strict_bank = 1;

        // three entries in the sub-list, then the next link write of that bank carries bad parity
        for (int k = 0; k < 12; k++) send_packet(k % 2, bank, 1);
        wait_ingress();
        idle(30);
        reg_write(ADDR_INJECT, 1 << bank);
        idle(10);
        for (int k = 0; k < 4; k++) send_packet(k % 2, bank, 1);
        wait_ingress();
        idle(30);

        model.parity_allowance = 1;
        mask = '0;
        mask[bank] = 1;
        drain(mask);
        if (model.parity_seen != 1) begin
          fail($sformatf("bank %0d: %0d cells returned with a parity error, expected 1", bank, model.parity_seen));
        end
        reg_read(ADDR_PARITY_ERRS, count);
        if (count != 1) begin
          fail($sformatf("bank %0d: PARITY_ERRS reads %0d after one injected error", bank, count));
        end
      end

      // a main reset recovers the lists and clears the count
      main_reset(10);
      idle(CLEAR_CYCLES + 4);
      wait_ready();
      reg_check(ADDR_PARITY_ERRS, 0);
      for (int k = 0; k < 20; k++) send_packet(k % 2, k % 8, 1 + k % 3);
      wait_ingress();
      mask = '0;
      for (int q = 0; q < 8; q++) mask[q] = 1;
      drain(mask);
      check_counters(mask);
      reg_check(ADDR_PARITY_ERRS, 0);
    endtask

    task random_source(int link, int cycles, int queue_list[$]);
      int stop = now + cycles;
      while (now < stop) begin
        int pick = random_below(queue_list.size() / 2) * 2 + link;
        wait_ingress_room(link, 8);
        if (random_below(50) == 0) begin
          send_cell(link, queue_list[(pick + 1) % queue_list.size()], 0, random_below(2));
        end else begin
          send_packet(link, queue_list[pick], random_below(10) == 0 ? 1 + random_below(20) : 1 + random_below(6));
        end
        if (random_below(4) == 0) send_gap(link, 1 + random_below(4));
      end
    endtask

    task random_sink(int cycles, int queue_list[$], logic [QUEUES-1:0] served);
      int stop = now + cycles;
      while (now < stop) begin
        int choice = random_below(3);
        if (choice == 0) begin
          egress_auto(EGRESS_NONEMPTY, served);
          idle(50 + random_below(100));
        end else begin
          egress_list();
          for (int k = 0; k < 100; k++) begin
            for (int link = 0; link < 2; link++) begin
              if (random_below(4) == 0) dequeue_gap(link, 1);
              else if (random_below(8) == 0) dequeue(link, random_below(256));
              else dequeue(link, queue_list[random_below(queue_list.size() / 2)]);
            end
          end
          while (egress_fifo0.size() > 0 || egress_fifo1.size() > 0) @(posedge clk);
          if (choice == 2) idle(random_below(100));
        end
      end
      egress_list();
    endtask

    // low classes get small thresholds, so that they become victims of the high ones
    function logic [31:0] random_alpha();
      logic [31:0] alpha;
      for (int c = 0; c < CLASSES; c++) begin
        alpha[4 * c +: 4] = c < CLASSES / 2 ? 4'(random_below(2)) : 4'(4 + random_below(6));
      end
      return alpha;
    endfunction

    task random_registers(int cycles, int queue_list[$]);
      int stop = now + cycles;
      logic [31:0] alpha;
      while (now < stop) begin
        case (random_below(6))
          0: begin
            alpha = random_alpha();
            reg_write(ADDR_ALPHA, alpha);
            reg_check(ADDR_ALPHA, alpha);
          end
          1: begin
            int headroom = 1500 + random_below(300);
            reg_write(ADDR_HEADROOM, headroom);
            reg_check(ADDR_HEADROOM, headroom, 32'h7FF);
          end
          2: reg_check(ADDR_ID, 32'h434D_4D55);
          default: begin
            int q = queue_list[random_below(queue_list.size())];
            bounded_drop_read(random_below(2), q);
          end
        endcase
        idle(random_below(20));
      end
    endtask

    // a single-cell packet whose admission is known from the threshold alone
    task probe_admission(int link, int queue, bit admit, string reason);
      int linked = model.queues[queue].admitted;
      int dropped = model.queues[queue].drops[link];
      send_packet(link, queue, 1);
      wait_ingress();
      if (admit && model.queues[queue].admitted != linked + 1) begin
        fail($sformatf("queue %0d: probe dropped, %s", queue, reason));
      end
      if (!admit && model.queues[queue].drops[link] != dropped + 1) begin
        fail($sformatf("queue %0d: probe linked, %s", queue, reason));
      end
    endtask

    // every queue takes a packet on each link with gaps between its cells, so that its own rows in the
    // selector and the banks carry the packet from cell to cell
    task queue_rows();
      localparam int LENGTH = 6;
      logic [QUEUES-1:0] all = '1;

      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      // cells of one queue arrive 32 cycles apart, long after the previous one reached the rows
      for (int turn = 0; turn < 2; turn++) begin
        for (int k = 0; k < LENGTH; k++) begin
          for (int q = 0; q < QUEUES; q++) begin
            send_cell((q + turn) % 2, q, k == 0, k == LENGTH - 1);
          end
        end
      end
      wait_ingress();
      idle(20);
      for (int q = 0; q < QUEUES; q++) begin
        if (model.cells_held(q) != 2 * LENGTH) begin
          fail($sformatf("queue %0d holds %0d cells, expected %0d", q, model.cells_held(q), 2 * LENGTH));
        end
      end
      drain(all);
      check_free_cells();

      // with one cell in the buffer and the headroom just below a full bank, every packet is dropped
      // whole and the rows keep it dropped from cell to cell
      model.expect_admit = 0;
      send_packet(0, 0, 1);
      wait_ingress();
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      idle(20);
      for (int turn = 0; turn < 2; turn++) begin
        for (int k = 0; k < 4; k++) begin
          for (int q = 0; q < QUEUES; q++) begin
            send_cell((q + turn) % 2, q, k == 0, k == 3);
          end
        end
      end
      wait_ingress();
      check_counters(all);

      // the end cell of a dropped packet on link 0 closes it for a start cell on link 1 in the same cycle
      send_cell(0, 12, 1, 0);
      wait_ingress();
      reg_write(ADDR_HEADROOM, 0);
      idle(20);
      begin
        int linked = model.queues[12].admitted;
        send_cell(0, 12, 0, 1);
        send_packet(1, 12, 1);
        wait_ingress();
        if (model.queues[12].admitted != linked + 1) begin
          fail("a start cell on link 1 was dropped behind the end of a dropped packet on link 0");
        end
      end
      drain(all);
      model.expect_admit = 1;
      reg_write(ADDR_HEADROOM, HEADROOM_RESET);
    endtask

    // one queue of each class probed far above and below its threshold, then just below it
    task threshold_probes();
      localparam int FILL = 200;
      localparam int STEP = 8;
      int probe[CLASSES] = '{40, 57, 10, 27, 52, 5, 38, 23};
      logic [QUEUES-1:0] all = '1;
      logic [QUEUES-1:0] probed = '0;

      reg_write(ADDR_CONTROL, 0);
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      drain(all);
      model.expect_admit = 1;

      // fill with thresholds out of the way
      for (int c = 0; c < CLASSES; c++) begin
        probed[probe[c]] = 1;
        for (int k = 0; k < FILL / 40; k++) send_packet(c % 2, probe[c], 40);
      end
      wait_ingress();
      idle(20);
      model.expect_admit = 0;

      // alpha 1/64 puts every probe queue at least 5 cells past its threshold, and alpha 1/4 at least
      // 8 cells short of it. Each step adds 8 cells, so the distance to the threshold takes several
      // values in its low bits
      for (int step = 0; step < 4; step++) begin
        reg_write(ADDR_ALPHA, alpha_word(0, 0, 0));
        idle(20);
        for (int c = 0; c < CLASSES; c++) begin
          int free = CELLS - model.cells_used();
          int held = model.cells_held(probe[c]);
          if (held < free / 64 + 5) begin
            fail($sformatf("queue %0d holds %0d cells, too few for a threshold of %0d", probe[c], held, free / 64));
          end
          probe_admission(c % 2, probe[c], 0, $sformatf("%0d cells over a threshold of %0d", held, free / 64));
        end
        reg_write(ADDR_ALPHA, alpha_word(2, 2, 0));
        idle(20);
        for (int c = 0; c < CLASSES; c++) begin
          int free = CELLS - model.cells_used();
          int held = model.cells_held(probe[c]);
          if (held + 8 > free / 16) begin
            fail($sformatf("queue %0d holds %0d cells, too many for a threshold of %0d", probe[c], held, free / 16));
          end
          probe_admission((c + 1) % 2, probe[c], 1, $sformatf("%0d cells under a threshold of %0d", held, free / 16));
        end
        reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
        idle(20);
        for (int c = 0; c < CLASSES; c++) begin
          send_packet(c % 2, probe[c], STEP - 1);
        end
        wait_ingress();
      end

      // each probe queue in turn filled to three cells under its threshold at alpha 1/4, inside the
      // window where the rows compare the low bits
      for (int c = 0; c < CLASSES; c++) begin
        int held = model.cells_held(probe[c]);
        int free = CELLS - model.cells_used();
        int target = held;
        while (target + 4 <= (free - (target + 1 - held)) / 16) target++;
        reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
        send_packet(c % 2, probe[c], target - held);
        wait_ingress();
        reg_write(ADDR_ALPHA, alpha_word(2, 2, 0));
        idle(20);
        free = CELLS - model.cells_used();
        probe_admission(c % 2, probe[c], 1, $sformatf("%0d cells under a threshold of %0d", target, free / 16));
      end
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));

      drain(probed);
      check_counters(probed);
      check_free_cells();


      // link 0 takes bank 3 down to the headroom, and a start cell on link 1 in the same cycle sees it
      begin
        int first = -1;
        int second = -1;
        int filled = 0;
        int linked;
        int dropped;
        reg_write(ADDR_HEADROOM, 0);
        for (int q = 0; q < QUEUES; q++) begin
          if (model.queues[q].enqueue_bank == BANKS - 1 && filled < 8) begin
            send_packet(filled % 2, q, 1);
            filled++;
          end
        end
        wait_ingress();
        if (model.bank_used[BANKS - 1] != filled) begin
          fail($sformatf("bank %0d holds %0d cells after %0d were sent to it", BANKS - 1, model.bank_used[BANKS - 1], filled));
        end
        for (int q = 0; q < QUEUES; q++) begin
          if (model.queues[q].enqueue_bank == BANKS - 1 && first < 0) first = q;
          if (model.queues[q].enqueue_bank == 0 && second < 0) second = q;
        end
        reg_write(ADDR_HEADROOM, ENTRIES - model.bank_used[BANKS - 1] - 1);
        idle(20);
        linked = model.queues[first].admitted;
        dropped = model.queues[second].drops[1];
        send_packet(0, first, 1);
        send_packet(1, second, 1);
        wait_ingress();
        if (model.queues[first].admitted != linked + 1 || model.queues[second].drops[1] != dropped + 1) begin
          fail($sformatf("bank %0d at the headroom after link 0: queue %0d on link 0 linked %0d, queue %0d on link 1 dropped %0d",
                         BANKS - 1, first, model.queues[first].admitted - linked, second,
                         model.queues[second].drops[1] - dropped));
        end
        drain(all);
        check_free_cells();
      end
    endtask

    // pushout counter of a queue since the last call of pushout_base
    int pushout_before[QUEUES];

    task pushout_base();
      logic [31:0] data;
      for (int q = 0; q < QUEUES; q++) begin
        reg_read(counter_address(ADDR_PUSHOUTS, q), data);
        pushout_before[q] = data;
      end
    endtask

    task check_pushouts(int queue, int expected);
      logic [31:0] data;
      reg_read(counter_address(ADDR_PUSHOUTS, queue), data);
      if (data - pushout_before[queue] != expected) begin
        fail($sformatf("queue %0d: %0d cells pushed out, expected %0d", queue, data - pushout_before[queue], expected));
      end
    endtask

    task pushout_cases();
      logic [QUEUES-1:0] all = '1;

      reg_write(ADDR_HEADROOM, 0);
      drain(all);
      pushout_base();

      // a queue is pushed out, walked and pushed out again. Its walk follows the short walk of a higher
      // queue and is picked from below the turn, the start cell it must find lies in bank 3, and the
      // arrivals come on link 1 alone
      model.allow_pushout = 1;
      reg_write(ADDR_CONTROL, 1);
      for (int pair = 0; pair < 2; pair++) begin
        int higher = pair == 0 ? 44 : 36;
        int lower = pair == 0 ? 28 : 18;
        reg_write(ADDR_HEADROOM, 0);
        reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
        drain(all);
        send_packet(0, higher, 8);
        send_packet(0, higher, 200);
        send_packet(1, lower, 50);
        send_packet(1, lower, 50 + (BANKS - 1 - model.queues[lower].enqueue_bank + BANKS) % BANKS);
        send_packet(1, lower, 50);
        send_packet(1, lower, 10);
        wait_ingress();
        reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));
        reg_write(ADDR_HEADROOM, ENTRIES - 1);
        idle(20);
        for (int k = 0; k < 3; k++) begin
          int arrival = CLASSES * k + CLASSES - 1;
          int linked = model.queues[arrival].admitted;
          send_packet(1, arrival, 2);
          wait_ingress();
          idle(200);
          if (model.queues[arrival].admitted != linked + 2) begin
            fail($sformatf("queue %0d: highest-class packet dropped with a victim below it", arrival));
          end
        end
        check_pushouts(higher, 200);
        check_pushouts(lower, 60);
      end

      // of two victims in different classes the larger excess goes first and the other follows. Queue 0
      // is also the queue that link 0 names while idle
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      drain(all);
      for (int k = 0; k < 3; k++) send_packet(0, 0, 45);
      send_packet(1, 17, 100);
      send_packet(1, 17, 64);
      wait_ingress();
      reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      idle(20);
      send_packet(1, CLASSES - 1, 2);
      wait_ingress();
      idle(200);
      check_pushouts(17, 64);
      check_pushouts(0, 0);
      send_packet(1, 2 * CLASSES - 1, 2);
      wait_ingress();
      idle(200);
      check_pushouts(17, 64);
      check_pushouts(0, 45);

      // requests left over when pushout is disabled find a new victim, and nothing is claimed
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      drain(all);
      for (int k = 0; k < 14; k++) begin
        send_packet(0, 24, 10);
        send_packet(1, 25, 10);
      end
      wait_ingress();
      reg_write(ADDR_ALPHA, 32'h9999_9910);
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      idle(20);
      for (int k = 0; k < 3; k++) begin
        send_packet(0, CLASSES * k + CLASSES - 1, 1);
        send_packet(1, CLASSES * (k + 3) + CLASSES - 1, 1);
      end
      wait_ingress();
      idle(100);
      reg_write(ADDR_CONTROL, 0);
      idle(20);
      reg_write(ADDR_ALPHA, 32'h9999_9900);
      idle(200);
      check_pushouts(25, 0);
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_CONTROL, 1);

      // a tail packet longer than a bank keeps its length through a dropped start cell, and is pushed
      // out whole
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      drain(all);
      send_packet(0, 6, ENTRIES + 1);
      wait_ingress();
      reg_write(ADDR_ALPHA, alpha_word(0, 9, CLASSES - 1));
      idle(20);
      probe_admission(1, 6, 0, "a tail packet far over the threshold");
      reg_write(ADDR_HEADROOM, ENTRIES - ENTRIES / 4);
      idle(20);
      send_packet(0, 2 * CLASSES - 1, 2);
      wait_ingress();
      idle(ENTRIES + 200);
      check_pushouts(6, ENTRIES + 1);
      reg_write(ADDR_HEADROOM, 0);
      drain(all);
      check_counters(all);
      check_free_cells();
    endtask

    // While no entry has been freed since the reset, a bank hands out its entries in order, so
    // the next cell linked into a bank takes the entry equal to the bank's cell count. Padding
    // on a queue of the highest class brings that count to the residue, and the queue then gets
    // a packet of 8 cells starting at that entry and a tail packet of 4 behind it.
    task place_packets(int link, int queue, int base, int bank, int residue, int modulus);
      localparam int PAD = QUEUES - 1;
      int steps = (bank - (model.queues[queue].enqueue_bank + base) % BANKS + BANKS) % BANKS;
      int needed;
      int start_cell;

      send_packet(link, queue, base + steps);
      wait_ingress();
      needed = (residue - model.bank_used[bank] % modulus + modulus) % modulus;
      if (needed > 0) begin
        send_packet(link, PAD, (bank - model.queues[PAD].enqueue_bank + BANKS) % BANKS + 1 + BANKS * (needed - 1));
        wait_ingress();
      end
      send_packet(link, queue, 8);
      send_packet(link, queue, 4);
      wait_ingress();
      start_cell = model.cell_at(queue, base + steps);
      if (start_cell >> ENTRY_BITS != bank || start_cell % ENTRIES % modulus != residue) begin
        fail($sformatf("queue %0d: packet starts at cell %0d, not at an entry of bank %0d that is %0d mod %0d",
                       queue, start_cell, bank, residue, modulus));
      end
    endtask

    // single-cell packets on a queue every other cycle until one is linked, then a packet of 40
    task link_during_walk(int link, int queue);
      int linked = model.queues[queue].admitted;
      while (model.queues[queue].admitted == linked) begin
        send_packet(link, queue, 1);
        send_gap(link, 1);
        wait_ingress_room(link, 0);
        if (now > cycle_limit - 1000) return;
      end
      send_packet(link, queue, 40);
      wait_ingress();
    endtask

    // Pushout and walks at chosen places. Two queues of class 1 each lose a long tail packet, fall
    // below their threshold and take new cells, which end their walks early. Then two victims lose
    // their tail packet and, after a walk, the packet before it. The first victim's start cell lies
    // one step deep in bank 3, in the upper half of macro 5, and the second's was linked through
    // enqueue slot 0 into macro 7. Egress link 0 asks for queue 9 while queue 8 is claimed.
    task run_walks();
      localparam int FIRST = 8;
      localparam int SECOND = 10;
      localparam int ARRIVAL = 15;
      localparam int PARITY_QUEUE = 30;
      localparam int CUT_WALK = 24;
      localparam int CUT_UNLINK = 32;
      int interrupted[2] = '{17, 25};
      int tail_length[2] = '{80, 78};
      logic [QUEUES-1:0] all = '1;
      logic [QUEUES-1:0] checked = '0;
      int linked;
      int parity_before;
      logic [31:0] count;

      start_bench(9000);
      model.allow_pushout = 1;
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));

      place_packets(1, FIRST, 200, BANKS - 1, 13, 16);
      place_packets(0, SECOND, 150, 1, 7, 8);
      for (int k = 0; k < 2; k++) begin
        send_packet(k, interrupted[k], 50);
        send_packet(k, interrupted[k], tail_length[k]);
      end
      wait_ingress();

      // class 1 alone over the threshold, and the headroom lowered once each arrival is decided
      reg_write(ADDR_ALPHA, 32'h9999_9909);
      idle(20);
      model.expect_admit = 0;
      for (int k = 0; k < 2; k++) begin
        reg_write(ADDR_HEADROOM, ENTRIES - 1);
        idle(10);
        send_packet(1, ARRIVAL, 2);
        wait_ingress();
        reg_write(ADDR_HEADROOM, 0);
        link_during_walk(0, interrupted[k]);
        idle(200);
        reg_check(counter_address(ADDR_PUSHOUTS, interrupted[k]), tail_length[k]);
      end

      // classes 0 and 2: five arrivals take the two packets of each victim, and the last finds none
      reg_write(ADDR_ALPHA, 32'h9999_9090);
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      idle(20);
      egress_fixed[0] = FIRST + 1;
      egress_mode[0] = EGRESS_FIXED;
      linked = model.queues[ARRIVAL].admitted;
      for (int k = 0; k < 5; k++) begin
        send_packet(1, ARRIVAL, 2);
        wait_ingress();
        idle(200);
      end
      egress_list();
      wait_egress();
      reg_check(counter_address(ADDR_PUSHOUTS, FIRST), 12);
      reg_check(counter_address(ADDR_PUSHOUTS, SECOND), 12);
      if (model.queues[ARRIVAL].admitted != linked + 8) begin
        fail($sformatf("%0d arrivals linked, expected 4 with a victim each", (model.queues[ARRIVAL].admitted - linked) / 2));
      end

      // a parity error on the refill that a slow dequeue starts into the second ready slot
      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      idle(20);
      reg_read(ADDR_PARITY_ERRS, count);
      parity_before = count;
      for (int k = 0; k < 2 * BANKS; k++) send_packet(0, PARITY_QUEUE, 1);
      wait_ingress();
      idle(30);
      reg_write(ADDR_INJECT, 1 << (PARITY_QUEUE % BANKS));
      idle(10);
      send_packet(0, PARITY_QUEUE, 1);
      wait_ingress();
      idle(30);
      model.parity_allowance = 1;
      for (int k = 0; k <= 2 * BANKS; k++) begin
        dequeue(0, PARITY_QUEUE);
        dequeue_gap(0, 30);
      end
      wait_egress();
      if (model.parity_seen != 1) begin
        fail($sformatf("queue %0d: %0d cells returned with a parity error, expected 1", PARITY_QUEUE, model.parity_seen));
      end
      reg_check(ADDR_PARITY_ERRS, parity_before + 1);

      walk_under_unlinks();

      drain(all);
      checked[CUT_WALK] = 1;
      checked[CUT_UNLINK] = 1;
      checked[FIRST] = 1;
      checked[FIRST + 1] = 1;
      checked[SECOND] = 1;
      checked[interrupted[0]] = 1;
      checked[interrupted[1]] = 1;
      checked[PARITY_QUEUE] = 1;
      checked[ARRIVAL] = 1;
      checked[QUEUES - 1] = 1;
      check_counters(checked);
      check_free_cells();
    endtask

    // Queue 24 loses its 4-cell tail packet and walks the 24-cell packet before it, whose start cell lies
    // five steps deep in bank 0. Queue 32 is claimed next, and its 40 unlinks reach bank 0 during that
    // walk. Unlinks carry no walk limit, so the walk must still find the start cell and queue 24 then
    // lose the 24 cells as well. Neither queue's first packet lies within the walk's reach of 64 cells.
    task walk_under_unlinks();
      localparam int WALKED = 24;
      localparam int UNLINKED = 32;
      localparam int ARRIVAL = 15;
      int steps;

      reg_write(ADDR_HEADROOM, 0);
      reg_write(ADDR_ALPHA, alpha_word(9, 9, 0));
      idle(20);
      steps = (BANKS - (model.queues[WALKED].enqueue_bank + 300) % BANKS) % BANKS;
      send_packet(0, WALKED, 300 + steps);
      send_packet(0, WALKED, 24);
      send_packet(0, WALKED, 4);
      send_packet(1, UNLINKED, 110);
      send_packet(1, UNLINKED, 40);
      wait_ingress();
      if (model.cell_at(WALKED, 300 + steps) >> ENTRY_BITS != 0) begin
        fail($sformatf("queue %0d: packet starts at cell %0d, outside bank 0", WALKED, model.cell_at(WALKED, 300 + steps)));
      end
      idle(20);

      // two arrivals of class 7 in a row claim both tails, and a third the packet that the walk found
      reg_write(ADDR_ALPHA, 32'h9999_9990);
      reg_write(ADDR_HEADROOM, ENTRIES - 1);
      idle(20);
      send_packet(1, ARRIVAL, 1);
      send_packet(1, ARRIVAL, 1);
      wait_ingress();
      idle(300);
      send_packet(1, ARRIVAL, 1);
      wait_ingress();
      idle(300);
      reg_write(ADDR_HEADROOM, 0);
      idle(20);
      reg_check(counter_address(ADDR_PUSHOUTS, WALKED), 28);
      reg_check(counter_address(ADDR_PUSHOUTS, UNLINKED), 40);
    endtask

    task run_random();
      int queue_list[$];
      logic [QUEUES-1:0] used = '0;
      logic [31:0] alpha;
      int linked;
      int dropped;
      int pushed;
      logic [QUEUES-1:0] served;

      start_bench(12000);
      model.allow_pushout = 1;
      axi_random_ready = 1;
      while (queue_list.size() < 40) begin
        int q = random_below(QUEUES);
        if (!used[q]) begin
          used[q] = 1;
          queue_list.push_back(q);
        end
      end
      alpha = random_alpha();
      reg_write(ADDR_ALPHA, alpha);
      served = used;
      reg_write(ADDR_HEADROOM, 1500 + random_below(300));
      for (int k = queue_list.size() / 2; k < queue_list.size(); k++) begin
        served[queue_list[k]] = 0;
      end

      fork
        random_source(0, 3000, queue_list);
        random_source(1, 3000, queue_list);
        random_sink(3000, queue_list, served);
        random_registers(3000, queue_list);
      join
      stop_ingress();
      wait_ingress();
      wait_egress();
      reg_write(ADDR_HEADROOM, 32);
      drain(used);
      check_counters(used);
      check_free_cells();
      linked = 0;
      dropped = 0;
      pushed = 0;
      for (int q = 0; q < QUEUES; q++) begin
        linked += model.queues[q].admitted;
        dropped += model.queues[q].drops[0] + model.queues[q].drops[1];
        pushed += model.queues[q].pushed;
      end
      $display("random: %0d cells linked, %0d dropped, %0d pushed out, %0d packets truncated", linked, dropped, pushed,
               model.truncations);
    endtask

  endclass

  bench_runs runs;

  initial begin
    model = new;
    max_errors = 1;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    cycle_limit = 1000;
    now = 0;
    // both resets are low from the start, and the first step takes that as an assertion like any later
    // one, because a gate-level start leaves random values in the output registers until the reset
    // reaches them
    last_rst_n = 1;
    last_aresetn = 1;
    reset_fall = 0;
    reset_rise = 0;
    axi_reset_fall = 0;
    axi_reset_rise = 0;
    ignore_until = RESET_SETTLE;
    stray_until = AXI_RESET_SETTLE;
    bound_queue = -1;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    aresetn = 0;
    ing0_req_valid = 0;
    ing1_req_valid = 0;
    egr0_req_valid = 0;
    egr1_req_valid = 0;
    ing0_req_queue = 0;
    ing1_req_queue = 0;
    ing0_req_start = 0;
    ing1_req_start = 0;
    ing0_req_end = 0;
    ing1_req_end = 0;
    egr0_req_queue = 0;
    egr1_req_queue = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 1;
    // every bench variable is set here, since gate runs start them at random
    for (int link = 0; link < 2; link++) begin
      ingress_stall[link] = 0;
      ingress_accepted[link] = 0;
      egress_mode[link] = EGRESS_LIST;
      egress_mask[link] = '0;
      egress_pointer[link] = 0;
      egress_fixed[link] = 0;
      egress_holding[link] = 0;
      egress_held[link] = 0;
      egress_stall[link] = 0;
      egress_accepted[link] = 0;
    end
    egress_cells = 0;
    last_cell_cycle = 0;
    window_open = 0;
    window_start = 0;
    window_ingress = 0;
    window_egress = 0;
    window_cells = 0;
    window_ready_low = 0;
    foreach (nonempty_history[k]) nonempty_history[k] = '0;
    acycle = 0;
    aw_pending = 0;
    w_pending = 0;
    aw_delay = 0;
    w_delay = 0;
    aw_address = 0;
    w_data = 0;
    w_strobe = 0;
    write_busy = 0;
    write_outstanding = 0;
    write_done = 0;
    write_response = 0;
    write_start = 0;
    ar_pending = 0;
    ar_address = 0;
    read_busy = 0;
    read_outstanding = 0;
    read_done = 0;
    read_data = 0;
    read_response = 0;
    read_accept = 0;
    read_accept_cycle = 0;
    read_accepts = 0;
    read_valid_seen = 0;
    write_accepts = 0;
    write_accept_cycle = 0;
    axi_random_ready = 0;
    bound_link = 0;
    bound_low = 0;
    bound_high = 0;
    latency_max = 0;
    for (int b = 0; b < BANKS; b++) begin
      latency_bank_max[b] = 0;
      latency_bank_seen[b] = 0;
    end

    runs = new;
    case (test_name)
      "workload": runs.run_workload();
      "collide": runs.run_collide();
      "pushout": runs.run_pushout();
      "headroom": runs.run_headroom();
      "free_list": runs.run_free_list();
      "registers": runs.run_registers();
      "main_reset": runs.run_main_reset();
      "axi_reset": runs.run_axi_reset();
      "parity": runs.run_parity();
      "victims": runs.run_victims();
      "random": runs.run_random();
      "walks": runs.run_walks();
      default: fail({"unknown test ", test_name});
    endcase
    runs.wait_quiet();
    finish_run();
  end

endmodule
