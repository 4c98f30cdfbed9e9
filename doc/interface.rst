Cornetfish-MMU interface
========================

This is what the block does at its ports and registers. Every port is
registered right at the die edge. Cycle n means the clock period that starts
at ``clk`` edge n, and a request is accepted in the cycle in which its valid
and ready are both high.

Clocks and resets
-----------------

============  ====  =========================================================
Port          Dir   Description
============  ====  =========================================================
``clk``       in    main clock, 851 ps
``rst_n``     in    main reset, active low; may change at any time, and both
                    edges pass through a two-stage synchronizer on ``clk``
``aclk``      in    AXI clock, ``clk`` divided by two outside the block; each
                    rising edge is aligned with a rising edge of ``clk``
``aresetn``   in    AXI reset, active low; may change at any time, and both
                    edges pass through a two-stage synchronizer on ``aclk``
============  ====  =========================================================

Count the first edge that samples a reset low as edge 1 and the first that
samples it high again as edge 1'. After ``rst_n``, the link readies fall at
``clk`` edge 4 and rise at edge 133', and the AXI readies fall at the first
``aclk`` edge from ``clk`` edge 3 on and rise at the first ``aclk`` edge from
``clk`` edge 133' on. After ``aresetn``, the AXI readies fall at ``aclk`` edge
2 and rise at edge 3'. Every ready is low in the cycle before each edge at
which the logic behind it is reset, whatever the pulse width.

Ingress links (west edge)
-------------------------

Two links, ``ing0_`` and ``ing1_``, each a request and a response.

=====================  ====  =====  ==========================================
Port                   Dir   Bits   Description
=====================  ====  =====  ==========================================
``ingN_req_valid``     in    1      a cell to enqueue
``ingN_req_ready``     out   1      the block accepts a cell
``ingN_req_queue``     in    8      queue; class = queue mod 8
``ingN_req_start``     in    1      first cell of a packet
``ingN_req_end``       in    1      last cell of a packet
``ingN_rsp_valid``     out   1      response, exactly 10 cycles after the
                                    request was accepted
``ingN_rsp_admit``     out   1      the cell was linked; 0 when dropped
``ingN_rsp_cell``      out   13     buffer cell (bits 12:11 bank, bits 10:0
                                    entry); 0 when dropped
=====================  ====  =====  ==========================================

A packet is its start cell, any middle cells and its end cell, in order, on
one link and for one queue. A start cell with end set is a one-cell packet.
No other cell for that queue may arrive between the start and the end. A cell
that breaks this rule is dropped and counted and changes no list.

``ingN_req_ready`` is low during a main reset, during the counter clear after
it, and while a bank holds ingress. A request with a queue number at or above
``QUEUES`` is dropped and counted nowhere.

Egress links (east edge)
------------------------

==========================  ====  =======  ====================================
Port                        Dir   Bits     Description
==========================  ====  =======  ====================================
``egrN_req_valid``          in    1        a dequeue request
``egrN_req_ready``          out   1        the block accepts a request
``egrN_req_queue``          in    8        queue
``egrN_rsp_valid``          out   1        response, exactly 9 cycles after the
                                           request was accepted
``egrN_rsp_empty``          out   1        the queue had no dequeueable cell
``egrN_rsp_cell``           out   13       head cell of the queue, now free
``egrN_rsp_start``          out   1        the cell starts a packet
``egrN_rsp_end``            out   1        the cell ends a packet
``egrN_rsp_error``          out   1        the cell ends a truncated packet,
                                           or its link data failed parity
``egr_nonempty``            out   QUEUES   bit q: queue q is dequeueable
==========================  ====  =======  ====================================

A dequeued cell is free from that moment and may be handed to an ingress link
in a later cycle than the egress response that returned it.
``egrN_req_ready`` is low during a main reset, during the counter clear, and
while a bank holds egress. The specification (Dequeue credits) gives the
dequeue rate for each spread of the dequeues over the banks.

Queue q is dequeueable when it holds a cell that may leave (the newest cell
of an unfinished packet may not) and its bank has that cell's pointer ready.
``egr_nonempty`` may therefore be low while a queue holds cells. With both
links dequeuing one queue back to back and no other traffic it is low for 8
cycles at a time (7 with one link), and one cycle longer for each cycle that a
refill read waits in the bank. A directed stress kept it low for 33 cycles
(run N1). No upper bound is derived, because the landing of a cancelled
refill can be held back for as long as operations on its queue reach the
bank. A cell linked into an empty queue by a request in cycle 0 is returned
by a dequeue requested from cycle 8 on, and ``egr_nonempty`` shows the queue
from cycle 10. A held cell that a request in cycle 0 releases (by a later
cell of its packet) is returned from cycle 4, and shown from cycle 6.

A request to a queue that is not dequeueable, or whose number is at or above
``QUEUES``, is answered with ``rsp_empty``, and cell, start, end and error 0.

AXI4-Lite slave (north edge)
----------------------------

AXI4-Lite with a 16-bit address and 32-bit data on ``aclk`` (``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata``, ``s_axi_rresp``). ``awprot`` and ``arprot`` are ignored. One
write and one read may be outstanding.

The slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low
while ``aresetn`` or the main reset is asserted and while the counter clear
runs. Otherwise each ready is high while its channel has no transfer in
progress. It answers every transfer it accepted. A transfer that a main reset
cut is answered with SLVERR, and a write cut in this way leaves its register at
the reset value. A read response comes at most 8 ``aclk`` cycles after
the read address was accepted, counters included.

Registers
---------

Configuration registers are clocked by ``clk`` and reset by the main reset
only. Writes honour ``s_axi_wstrb``. An access to an address not listed, or a
write to a read-only register, is answered with SLVERR and changes nothing; a
read then returns 0.

A write changes its register at a ``clk`` edge n before ``s_axi_bvalid`` is
raised, and a read of it returns the new value from then on. CONTROL,
HEADROOM, ALPHA and INJECT pass through one more register at the top and then
the input register of the selector or bank, which therefore holds the new
value from edge n + 2. This can be one ``clk`` cycle after ``s_axi_bvalid``
rises.

==============  ============  ======  ========  ================================
Offset          Name          Access  Reset     Content
==============  ============  ======  ========  ================================
0x0000          ID            RO      434D4D55  block identifier
0x0004          CONTROL       RW      1         bit 0: pushout enable
0x0008          HEADROOM      RW      32        bits 10:0: free entries per bank
                                                at or below which pushout runs
0x000C          ALPHA         RW      66666666  bits 4c+3:4c: k for class c,
                                                alpha = 2^(k - 6), k from 0 to 9
0x0010          STATUS        RO      0         bit 0: counter clear running;
                                                bit 1: a bank write queue
                                                overflowed since reset
0x0014          FREE_CELLS    RO      8192      free cells in the buffer
0x0018          PARITY_ERRS   RO      0         link parity errors seen
0x001C          INJECT        WO      0         bit b: invert the parity bit of
                                                the next next field that a link
                                                or a mark writes in bank b;
                                                reads as 0
0x0020          PUSHOUTS_ALL  RO      0         cells pushed out of every queue
0x1000 + 4q     DROPS0[q]     RO      0         cells of queue q dropped on
                                                ingress link 0
0x1400 + 4q     DROPS1[q]     RO      0         cells of queue q dropped on
                                                ingress link 1
0x1800 + 4q     PUSHOUTS[q]   RO      0         cells of queue q pushed out
==============  ============  ======  ========  ================================

DROPS0, DROPS1 and PUSHOUTS exist for q from 0 to ``QUEUES`` - 1 only, and
their other offsets are not listed. Bits that the table does not name read as
0 and ignore writes. Counters are 32 bits and wrap. An ALPHA field above 9 is
stored as 9.

A parity error injected through INJECT is seen only when the corrupted field
is read again (by a refill or a free-list pop), so a field that is overwritten
first is never counted.

Scan (south edge)
-----------------

============  ====  ===============  ==========================================
Port          Dir   Bits             Description
============  ====  ===============  ==========================================
``scan_en``   in    1                shift enable, also the clock gates' test
                                     enable
``scan_in``   in    ``SCAN_CHAINS``  chain inputs
``scan_out``  out   ``SCAN_CHAINS``  chain outputs
============  ====  ===============  ==========================================

In shift mode both clocks run at 10 ns.

When requests meet
------------------

=============================================  =================================
Case                                           Outcome
=============================================  =================================
both ingress links carry cells of one queue    link 0's cell is ordered first
in one cycle
both egress links dequeue one queue in one     link 0 gets the earlier cell;
cycle                                          link 1 gets the next one, or
                                               ``rsp_empty``
enqueue and dequeue of one queue in one cycle  the dequeue sees the queue
                                               before the enqueue
a cell is dequeued from a queue under          only cells ahead of the claimed
pushout                                        packet can leave; a claim is
                                               refused if any of its cells was
                                               issued for dequeue
a start cell arrives for a queue under         the packet is dropped
pushout
a start cell arrives during the queue's        the walk ends, and the queue's
length walk                                    tail length is unknown until its
                                               next end cell
a cell dropped for lack of an entry            its packet ends at the last
                                               linked cell, with end and
                                               ``rsp_error``; later cells of
                                               the packet are dropped
an AXI read of a counter while an event        the value before or after the
counts                                         event; the order is free
an AXI write and read of one register in one   the order is free
cycle
=============================================  =================================
