package mmu_tb_pkg;
  import mmu_pkg::*;

  class packet_record;
    int queue;
    int cells[$];
    bit complete;
    bit truncated;
    bit removed;
    int dequeued;
  endclass

  class conflict_record;
    int buffer_cell;
    packet_record previous;
    packet_record current;
  endclass

  class queue_record;
    packet_record packets[$];
    int open_link;
    int open_state;
    packet_record open_packet;
    int dequeueable;
    int empty_since;
    int enqueue_bank;
    int drops[2];
    int pushed;
    int admitted;
    int delivered;

    function new(int queue, int cycle);
      open_link = -1;
      open_state = 0;
      open_packet = null;
      dequeueable = 0;
      empty_since = cycle;
      enqueue_bank = queue % BANKS;
      drops[0] = 0;
      drops[1] = 0;
      pushed = 0;
      admitted = 0;
      delivered = 0;
    endfunction
  endclass

  class mmu_model;
    localparam int OPEN_LINKING = 0;
    localparam int OPEN_DROPPED = 1;
    localparam int OPEN_TRUNCATED = 2;

    queue_record queues[QUEUES];
    packet_record owner[CELLS];
    int bank_used[BANKS];
    conflict_record conflicts[$];

    // set by the running test
    bit allow_pushout;
    bit expect_admit;
    bit strict_bank;
    int parity_allowance;

    int parity_seen;
    int truncations;
    int now;
    int errors;

    // With no request on any link and no pushout able to run, an allocation hold must fall within
    // SETTLE_CYCLES of the last request and the ingress readies then stay high. The last request is
    // linked at edge 6, the chains then spill at most one entry every 4 cycles until 24 are ready, and
    // the bank's hold reaches the readies 4 cycles after its ready count. Pushout is left out, because
    // its unlinks and walks read the macros ahead of the free list.
    localparam int LINK_EDGE = 6;
    localparam int READY_LEVEL = 24;
    localparam int SPILL_CYCLES = 4;
    localparam int HOLD_LATENCY = 4;
    localparam int SETTLE_CYCLES = LINK_EDGE + READY_LEVEL * SPILL_CYCLES + HOLD_LATENCY;
    int idle_since;
    int idle_low;
    bit idle_failed;

    function new();
      allow_pushout = 0;
      expect_admit = 0;
      strict_bank = 0;
      errors = 0;
      reset(0);
    endfunction

    function void reset(int cycle);
      foreach (queues[q]) begin
        queues[q] = new(q, cycle);
      end
      foreach (owner[c]) begin
        owner[c] = null;
      end
      foreach (bank_used[b]) begin
        bank_used[b] = 0;
      end
      conflicts.delete();
      parity_allowance = 0;
      parity_seen = 0;
      truncations = 0;
      idle_since = -1;
      idle_low = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", now, text);
    endfunction

    function int held_count(packet_record packet);
      if (packet.complete) begin
        return 0;
      end
      return 1;
    endfunction

    function void recount(int queue, int cycle);
      queue_record record = queues[queue];
      int count = 0;
      foreach (record.packets[k]) begin
        int left = record.packets[k].cells.size() - record.packets[k].dequeued - held_count(record.packets[k]);
        if (left > 0) begin
          count += left;
        end
      end
      if (record.dequeueable > 0 && count == 0) begin
        record.empty_since = cycle;
      end
      record.dequeueable = count;
    endfunction

    // ingress readies while every link is idle
    function void idle_readies(bit idle, bit ready, int cycle);
      if (!idle || allow_pushout) begin
        idle_since = -1;
        idle_failed = 0;
        return;
      end
      if (idle_since < 0) begin
        idle_since = cycle;
      end
      if (!ready) begin
        idle_low++;
        if (cycle - idle_since > SETTLE_CYCLES && !idle_failed) begin
          fail($sformatf("ingress ready low %0d cycles into an idle stretch, above the settle bound of %0d",
                         cycle - idle_since, SETTLE_CYCLES));
          idle_failed = 1;
        end
      end
    endfunction

    // cell ownership
    function void take(int buffer_cell, packet_record packet);
      queue_record record = queues[packet.queue];
      int bank = buffer_cell >> ENTRY_BITS;
      if (strict_bank && bank != record.enqueue_bank) begin
        fail($sformatf("queue %0d: cell %0d linked in bank %0d, enqueue bank pointer is %0d",
                       packet.queue, buffer_cell, bank, record.enqueue_bank));
      end
      record.enqueue_bank = (record.enqueue_bank + 1) % BANKS;
      if (owner[buffer_cell] != null) begin
        conflict_record conflict = new;
        conflict.buffer_cell = buffer_cell;
        conflict.previous = owner[buffer_cell];
        conflict.current = packet;
        conflicts.push_back(conflict);
      end
      owner[buffer_cell] = packet;
      bank_used[bank]++;
    endfunction

    function void release_cell(int buffer_cell, packet_record packet);
      if (owner[buffer_cell] == packet) begin
        owner[buffer_cell] = null;
      end
      bank_used[buffer_cell >> ENTRY_BITS]--;
    endfunction

    function bit holds(packet_record packet, int buffer_cell);
      if (packet.removed) begin
        return 0;
      end
      for (int k = packet.dequeued; k < packet.cells.size(); k++) begin
        if (packet.cells[k] == buffer_cell) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void mark_pushed(packet_record packet, string how, int cycle);
      queue_record record = queues[packet.queue];
      string where = $sformatf("queue %0d packet of %0d cells from cell %0d (%s)",
                               packet.queue, packet.cells.size(), packet.cells[0], how);
      if (!allow_pushout) begin
        fail({"cells lost while no pushout can run: ", where});
      end
      if (!packet.complete) begin
        fail({"open packet pushed out: ", where});
      end
      if (packet.dequeued != 0) begin
        fail($sformatf("packet pushed out after %0d of its cells left: %s", packet.dequeued, where));
      end
      if (packet.queue % CLASSES == CLASSES - 1) begin
        fail({"packet of the highest class pushed out: ", where});
      end
      foreach (record.packets[k]) begin
        if (record.packets[k] == packet) begin
          record.packets.delete(k);
          break;
        end
      end
      for (int k = packet.dequeued; k < packet.cells.size(); k++) begin
        release_cell(packet.cells[k], packet);
      end
      packet.removed = 1;
      record.pushed += packet.cells.size() - packet.dequeued;
      recount(packet.queue, cycle);
    endfunction

    // a cell handed out again while owned is explained only by a pushout
    function void resolve_conflicts(int cycle);
      foreach (conflicts[k]) begin
        conflict_record conflict = conflicts[k];
        if (holds(conflict.previous, conflict.buffer_cell)) begin
          mark_pushed(conflict.previous,
                      $sformatf("cell %0d handed to queue %0d", conflict.buffer_cell, conflict.current.queue), cycle);
        end
      end
      conflicts.delete();
    endfunction

    function void ingress(int link, int queue, bit start, bit last, bit admit, int buffer_cell, int cycle);
      queue_record record = queues[queue];
      bit violation;
      string what = $sformatf("ingress %0d queue %0d start %0d end %0d", link, queue, start, last);

      if (!admit) begin
        record.drops[link]++;
        if (buffer_cell != 0) begin
          fail($sformatf("%s: dropped cell reports cell %0d", what, buffer_cell));
        end
      end

      if (start) begin
        violation = record.open_link != -1;
      end else begin
        violation = record.open_link != link;
      end
      if (violation) begin
        if (admit) begin
          fail({what, ": cell breaking the packet rule was linked"});
        end
        return;
      end

      if (start) begin
        if (admit) begin
          packet_record packet = new;
          packet.queue = queue;
          packet.cells.push_back(buffer_cell);
          packet.complete = last;
          record.packets.push_back(packet);
          record.admitted++;
          take(buffer_cell, packet);
          if (!last) begin
            record.open_link = link;
            record.open_state = OPEN_LINKING;
            record.open_packet = packet;
          end
        end else begin
          if (expect_admit) begin
            fail({what, ": packet dropped with room for it"});
          end
          if (!last) begin
            record.open_link = link;
            record.open_state = OPEN_DROPPED;
            record.open_packet = null;
          end
        end
      end else if (record.open_state == OPEN_LINKING) begin
        packet_record packet = record.open_packet;
        if (admit) begin
          packet.cells.push_back(buffer_cell);
          record.admitted++;
          take(buffer_cell, packet);
          if (last) begin
            packet.complete = 1;
          end
        end else begin
          if (expect_admit) begin
            fail({what, ": cell dropped with room for it"});
          end
          packet.complete = 1;
          packet.truncated = 1;
          truncations++;
          record.open_state = OPEN_TRUNCATED;
        end
        if (last) begin
          record.open_link = -1;
          record.open_packet = null;
        end
      end else begin
        if (admit) begin
          fail({what, ": cell of a dropped or truncated packet was linked"});
        end
        if (last) begin
          record.open_link = -1;
          record.open_packet = null;
        end
      end
      recount(queue, cycle);
    endfunction

    function void egress(int link, int queue, bit empty, int buffer_cell, bit start, bit last, bit error, int cycle);
      queue_record record = queues[queue];
      packet_record packet;
      int position;
      bit want_start;
      bit want_end;
      bit want_error;
      string what = $sformatf("egress %0d queue %0d cell %0d", link, queue, buffer_cell);

      if (empty) begin
        return;
      end
      if (record.packets.size() == 0) begin
        fail({what, ": cell returned from a queue that holds none"});
        return;
      end

      packet = record.packets[0];
      if (packet.dequeued > 0) begin
        if (packet.cells[packet.dequeued] != buffer_cell) begin
          fail($sformatf("%s: expected cell %0d", what, packet.cells[packet.dequeued]));
          return;
        end
      end else begin
        int found = -1;
        foreach (record.packets[k]) begin
          if (record.packets[k].cells[0] == buffer_cell) begin
            found = k;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("%s: expected cell %0d", what, packet.cells[0]));
          return;
        end
        for (int k = 0; k < found; k++) begin
          mark_pushed(record.packets[0], $sformatf("skipped by egress %0d", link), cycle);
        end
        packet = record.packets[0];
      end

      position = packet.dequeued;
      if (!packet.complete && position == packet.cells.size() - 1) begin
        fail({what, ": newest cell of an unfinished packet returned"});
      end
      want_start = position == 0;
      want_end = packet.complete && position == packet.cells.size() - 1;
      want_error = packet.truncated && want_end;
      if (start != want_start || last != want_end) begin
        fail($sformatf("%s: flags start %0d end %0d, expected %0d %0d", what, start, last, want_start, want_end));
      end
      if (error != want_error) begin
        if (error && parity_allowance > 0) begin
          parity_allowance--;
          parity_seen++;
        end else begin
          fail($sformatf("%s: error %0d, expected %0d", what, error, want_error));
        end
      end

      packet.dequeued++;
      release_cell(buffer_cell, packet);
      record.delivered++;
      if (packet.complete && packet.dequeued == packet.cells.size()) begin
        void'(record.packets.pop_front());
      end
      recount(queue, cycle);
    endfunction

    // what is left after a drain can only have been pushed out
    function void finish_drain(bit [QUEUES-1:0] mask, int cycle);
      for (int q = 0; q < QUEUES; q++) begin
        if (mask[q]) begin
          queue_record record = queues[q];
          if (record.open_link != -1) begin
            fail($sformatf("queue %0d still has a packet open on link %0d after the drain", q, record.open_link));
          end
          while (record.packets.size() > 0) begin
            packet_record packet = record.packets[0];
            if (packet.dequeued > 0) begin
              fail($sformatf("queue %0d: %0d cells of a packet in transmission never returned",
                             q, packet.cells.size() - packet.dequeued));
              void'(record.packets.pop_front());
            end else begin
              mark_pushed(packet, "not returned by the drain", cycle);
            end
          end
        end
      end
    endfunction

    function int next_cell(int queue);
      queue_record record = queues[queue];
      if (record.packets.size() == 0) begin
        return -1;
      end
      return record.packets[0].cells[record.packets[0].dequeued];
    endfunction

    function int cell_at(int queue, int index);
      queue_record record = queues[queue];
      foreach (record.packets[k]) begin
        int left = record.packets[k].cells.size() - record.packets[k].dequeued;
        if (index < left) begin
          return record.packets[k].cells[record.packets[k].dequeued + index];
        end
        index -= left;
      end
      return -1;
    endfunction

    function int cells_held(int queue);
      int count = 0;
      foreach (queues[queue].packets[k]) begin
        count += queues[queue].packets[k].cells.size() - queues[queue].packets[k].dequeued;
      end
      return count;
    endfunction

    function int cells_used();
      int count = 0;
      foreach (bank_used[b]) begin
        count += bank_used[b];
      end
      return count;
    endfunction
  endclass

endpackage
