Cornetfish-MMU specification
============================

Cornetfish-MMU keeps the cell pointers of one switch pipe. The pipe's buffer
holds 8,192 cells of 256 bytes, and the cell data lives outside this block.
The block links buffered cells into ``QUEUES`` output queues (ports by 8
classes),
hands out free cells to two ingress links, returns queue heads to two egress
links, and pushes out tail packets of lower classes when the buffer fills. It
runs at 1.175 GHz (851 ps) on ASAP7.

The design has three levels. The top is ``mmu_top``. The link bank
``link_bank`` is hardened and placed four times (``u_bank0`` to ``u_bank3``).
The victim selector ``victim_select`` is hardened and placed once
(``u_select``). Ports, registers and the outcome of colliding requests are
given in the interface description (Cornetfish-MMU interface, all sections).

Sizes
-----

======================  ========  =============================================
Name                    Value     Note
======================  ========  =============================================
``QUEUES``              64        localparam in ``mmu_pkg``; see Sizing
``CLASSES``             8         queue q has class q mod 8 and port q / 8
cells                   8,192     cell number: bits 12:11 bank, bits 10:0 entry
entries per bank        2,048     entry = word (7), half (1), macro (3)
link macros per bank    8         ``fakeregfile_128x64``, one read and one
                                  write port, bit write mask
counter macros          3         at the top, one per event source
======================  ========  =============================================

Entry e of a bank lies in macro e[2:0], word e[10:4], half e[3]. Consecutive
entries therefore rotate over the eight macros.

A link entry is 32 bits, two to a macro word. Fields are written through the
write mask, alone or the next field together with the own fields, so each
carries its own even parity bit.

=========  =====  =========================================================
Field      Bits   Content
=========  =====  =========================================================
next       14:0   next entry of the sub-list (11), flags of that entry (3),
                  parity (1)
prev       26:15  previous entry of the sub-list (11), parity (1)
flags      30:27  own flags: start, then end and truncated written as 0
                  (3), parity (1)
(unused)   31     written as 0
=========  =====  =========================================================

Sizing
------

The requirements plan 256 queues and accept 128 to 256 once trial synthesis
gives the area, with an estimate of 310,000 cells for the whole design. The
sign-off command fits about 110,000 synthesized cells in one level on this
machine, and the sizing parameter may go below its range where a level needs
more. The first synthesis of every level at the slow corner gave these counts
(standard cells, macros apart; the bank is placed four times):

=======  ===========  ===============  =========  =========
QUEUES   link_bank    victim_select    mmu_top    all
=======  ===========  ===============  =========  =========
256      223,903      76,998           96,912     1,069,522
128      152,851      39,980           54,367     705,751
64       115,557      25,247           33,181     520,656
=======  ===========  ===============  =========  =========

The bank was over the per-level size at every value in the range, and its
macro scheduler, which does not scale with ``QUEUES``, took 75,094 of its
cells. The scheduler's read queues were then merged, one per half of the
macros, and the per-queue selects decoded once at the bank's input. The
synthesis of that RTL gave:

=======  ===========  ===============  =========  =========
QUEUES   link_bank    victim_select    mmu_top    all
=======  ===========  ===============  =========  =========
128      120,440      53,765           63,304     598,829
64       86,932       28,171           32,957     408,856
=======  ===========  ===============  =========  =========

At 128 the bank is still over the per-level size, and every smaller value
moves the whole design nearer the estimate of 310,000 cells. ``QUEUES`` is
therefore 64 (8 ports by 8 classes). Queue numbers at or above ``QUEUES``
are answered as dropped or empty.

Queues, sub-lists and bank pointers
-----------------------------------

Queue q is striped over the four banks. The selector keeps an enqueue bank
pointer for each queue and the top keeps a dequeue bank pointer; both start
at q mod 4 after reset, so that queues are spread over the banks from the
first cell. Each linked cell goes to the bank that the enqueue pointer names,
and the pointer then steps by one. Each dequeue takes the head of the bank that
the dequeue pointer names, and that pointer steps by one. A pushout unlink
takes the tail of bank (enqueue pointer - 1) and steps the enqueue pointer
back. Cell order within a queue is therefore the rotation order, and each bank
holds a doubly linked sub-list of every queue.

Each bank keeps, for every sub-list, in flip-flops:

* the entry count (0 to 2,048),
* up to two ready pointers: the head and the entry after it, each with its
  flags and a parity-error bit,
* the tail, the entry before the tail, and the tail's own flags, with its
  own fields (prev and start) until the next link writes them,
* whether a refill read is in flight, whether that refill must be marked as
  a truncated end on arrival (patch), and whether it was cancelled by an
  unlink of the entry it will deliver (cancel).

Dequeue credits
---------------

A dequeue response never waits for a macro. The top's queue table therefore
keeps, for every queue and bank, a credit count (0 to 2) of ready pointers,
and it issues a dequeue to a bank only against a credit. Issuing takes one
credit. A bank returns a credit whenever a pointer enters a ready slot. An
enqueue puts the new entry straight into a slot only when every entry of the
sub-list is already in a slot and no live refill is in flight (the enqueue
response says so); otherwise the entry is reached by the refill chain, so
cells never overtake one another. A refill puts the next entry into a slot
when it lands (a credit message). A pushout unlink that removes an entry from
a ready slot leaves the top one credit too many. The bank then records a
debt for the sub-list and withholds its next credit instead of sending it.
An unlink empties a ready slot only when every entry of the sub-list is in a
slot, so the next credit event of that sub-list is the next link, and the
excess credit can only be spent on that cell. Its dequeueable count reaches
the queue table at edge 4 of the enqueue pipeline, two cycles before the
link reaches the bank at edge 6, and a dequeue issued then needs three
cycles to reach the bank, so it always finds the cell in its slot. The top's
count saturates at 2 and needs no message back. The protocol model checks
this rule.

A queue is dequeueable when its dequeueable count is above zero and its
dequeue bank holds a credit. Otherwise a dequeue is answered with
``rsp_empty`` and ``egr_nonempty`` for the queue is low. Refills are serial
within a sub-list, so a single queue dequeued back to back by both links may
see ``rsp_empty`` while refills are in flight. Throughput over many queues is
two dequeues a cycle for dequeues spread over the banks, and for stretches of
8 cycles to one bank, 16 dequeues and 16 links each, the next stretch to the
next bank (Throughput). A stretch of dequeues to one bank gets at most one
refill read a cycle from each half of its macros (macros 0 to 3 and 4 to 7).
With no links into that bank, its freed entries leave the recycle FIFO only
by chain appends, at most one a cycle and one every two cycles for entries of
one macro, and the FIFO's hold (Bank) lowers both egress readies. Once the
FIFO has filled to that hold, a stretch to one bank with no links is paced
by the append rate: at least one dequeue every two cycles for every
placement of its entries, the rate of appends of one macro's entries.

Dequeueable count and held cells
--------------------------------

The top keeps, for each queue, the count of cells that may be dequeued. The
newest cell of an unfinished packet is held out of that count until its
successor is linked or it is marked as the end. So a cell that must later be
marked as a truncated end has never left. The selector computes each change
and sends it with its decision:

===================================  ============================
Decision                             Change of the count
===================================  ============================
link a start cell without end        0
link a start cell with end           +1
link a middle cell                   +1 (the held cell)
link an end cell                     +2 (the held cell and itself)
mark the held cell as truncated end  +1
===================================  ============================

The count falls by one for each dequeue issued, and by L when a pushout claim
of L cells is accepted.

Enqueue and admission
---------------------

The selector decides every cell in one cycle, link 0 before link 1. Link 1 is
decided against the state after link 0's decision, for one queue and for
the free count of a shared bank alike. It holds, per queue: the enqueue bank pointer, the
occupancy (linked cells not yet dequeued or pushed out), the open packet
(link, cells linked so far, whether it was admitted or truncated), and the
tail packet length with a known bit. Per bank it holds the free count, which
falls at each link decision and rises by the bank's reports of freed entries,
so it never exceeds what the bank has.

A start cell opens a packet. The packet is dropped whole when

* a packet is already open on the queue (a protocol violation: only the
  violating cell is dropped, and the open packet goes on),
* the queue is under pushout (claimed, being unlinked),
* the queue's occupancy is at or above its class threshold,
* the bank that the enqueue pointer names has no free entry, or
* the lowest per-bank free count is at or below the headroom and no queue of
  a lower class is a victim (always so while pushout is disabled).

A cell that continues an open packet is dropped when it arrives on the other
link or when no packet is open (violations), and when its bank's free count is
zero. In that last case the packet becomes truncated: the selector sends a
mark operation to the bank of the last linked cell, which sets end and
truncated on it, and every later cell of the packet is dropped. If no cell of
the packet was linked, nothing is marked. A violation never changes a list.

The class threshold is alpha times the free cells of the whole buffer, rounded
down to a whole cell, with alpha = 2^(k - 6) for the register value k (0 to 9:
1/64 to 8). Thresholds are computed from free counts three cycles old, so a
threshold lags a change of the free count by three cycles. The free counts
themselves may lag the banks by up to three entries per bank while frees are
being reported, which only makes admission more careful. FREE_CELLS is exact
once no link request has been accepted for 30 cycles.

The register file lies far from the partitions, so the top registers the
configuration (CONTROL, HEADROOM, ALPHA and INJECT) once more on its way to
the selector and the banks. This adds one cycle between a register write and
its effect (Cornetfish-MMU interface, Registers).

Pushout
-------

A queue is a victim when its tail packet is complete and its length known,
no packet of it is being linked, its occupancy exceeds its class threshold,
it is not under pushout or length walk, and pushout is enabled. A queue's
excess is its occupancy minus its class threshold. The excess tree ranks
victims by excess within each class and combines classes by
prefix, so the best victim of every class below c is ready each cycle,
three cycles behind the per-queue state. Ties go to the lower port within a
class and to the lower class across classes.

Each start cell admitted while the lowest bank free count is at or below the
headroom adds one pushout request of its class (up to 15 a class). Each
claim serves the highest class with a pending request, with a victim of a
class below it, and the request is removed when the claim is accepted; a
refused claim leaves it. The request of a claim still outstanding is not
offered to the next claim. Requests are cleared when
every bank is above the headroom, and pushout never runs without one. So a
packet is pushed out only for an arriving packet of a higher class, and one
arrival removes at most one victim packet.

The sequencer claims the victim's tail packet with its length L. At that
moment the queue's own state must still qualify (the tree's answer may be
stale), and the queue is under pushout from that cycle, so a start cell
decided in the same cycle is dropped. The queue table accepts the claim only
when the queue's dequeueable count is at least L, which proves that no cell
of the packet was issued for dequeue. Otherwise the claim is refused and the
queue's tail length becomes unknown until its next end cell is linked. After
acceptance the sequencer sends one unlink a cycle, from the tail back to the
start cell, each to bank (enqueue pointer - 1), and claims the next victim
while it unlinks. A claim's answer reaches the selector five cycles after
the claim is decided, so unlinks continue at one a cycle across packets of
five cells or more while the victims' lengths are known. Each unlinked cell is counted as pushed out. A claimed packet is unlinked whole,
whatever CONTROL and HEADROOM become meanwhile. A truncated packet is complete
from its mark, with the length of its linked cells.

When the unlinks end, the sequencer asks all four banks to walk the queue's
sub-list back from its tail, reading prev pointers and own flags, to the first
start cell. A walk request goes to a bank only in a cycle in which that bank
gets no unlink. Each bank answers with the depth of that cell, or that it met
none within 16 steps (depths 0 to 15) or within its entry count. The new
tail length is the nearest start cell in queue order: for bank b at depth d
it is 4d + ((e - 1 - b) mod 4) + 1, with e the queue's enqueue pointer. Once a
bank has reported a start cell, a bank still walking can only give a shorter
length at lower depths. The sequencer sends that bank a limit, the first depth
of no use, through its pushout slot, and the bank stops before that depth. A
walk therefore ends a few steps past the nearest start cell, also when every
start cell of the queue lies in the same banks. A new start cell on the queue
ends the walk early, a link on the sub-list ends that bank's walk, and a walk
that finds no start cell leaves the length unknown, so a tail packet longer
than 64 cells is never a victim again. One walk runs at a time, and the next
starts only after all four banks have answered.

A queue whose tail packet was pushed out is a victim again only when its walk
ends. Once every victim's length must come from a walk, pushout therefore
frees one packet a walk, which is well below one cell a cycle for short
packets. The sustained workload measured 0.266 cells a cycle with 8-cell
victim packets and 0.538 with 32-cell ones (runs W1 and W2), against the
target of 1.0 (Throughput).

Bank
----

A bank takes up to five operations a cycle in fixed slots: one pushout slot
(unlink, walk or walk limit), two dequeue slots and two enqueue slots (link or
mark). Operations on one sub-list in one cycle are applied in the order pushout,
dequeue 0, dequeue 1, enqueue 0, enqueue 1, each seeing the result of the
earlier ones.

Macro reads, by priority: the read of the new tail's prev after an unlink
(the next unlink of that sub-list is four cycles later), refill reads,
walk reads, and free-list pops. Writes wait in a per-macro queue and are
forwarded to later reads of the same field.

A link writes one entry, its old tail: the next field, together with the
tail's own fields (prev and start) while those are still in the sub-list row.
The new entry's own fields stay in the row until the next link of the
sub-list. A mark writes only the link flags in the next field of the entry
before the marked one. Unlinks, dequeues and walks write nothing, so a batch
writes at most two entries, whatever allocation had to choose from.

A read can be overtaken by the list it reads. The read after an unlink
carries the tail it was issued for, and its result is used only while that
entry is still the tail and the sub-list holds two or more entries. An
unlink of the entry that a pending refill will deliver sets the sub-list's
cancel bit, and a cancelled refill is dropped when it lands. An entry freed
while a read of it is in flight is neither reallocated nor put on a chain
until that read lands. A freed entry can be allocated in the next bank cycle
at the earliest, so a cell dequeued in one port cycle is handed to an
ingress link in a later one.

Allocation takes at most two entries a cycle, from the recycled entries first,
then the per-macro free chains' prefetch, then the watermark of never-used
entries, which hands them out in macro rotation. Both entries of a cycle may
come from one prefetch when no other prefetch holds one, so that the last free
entries of a bank still serve two links a cycle. The free list is eight chains,
one per macro, each with its own prefetch, so that pops in different macros
run in parallel.

The bank raises ``hold_ingress`` when fewer than 24 entries are ready to hand
out while a chain still holds entries, or when a write queue passes its
ingress level. Ready entries are those in the recycle FIFO and the prefetches,
and up to 24 of the watermark. While the allocation hold is up, one chain at a
time whose prefetch is full goes on popping into the recycle FIFO. The ready
count then rises until it reaches 24 or the chains are empty, so the hold
falls without any allocation, and a chain with a full prefetch cannot hold
ingress for ever. Entries are appended to the chains only while at least 26
are ready, so an append never raises the hold again just after a spill has
lowered it. It raises ``hold_egress`` when 15 or more refill reads are in
flight, when a write queue passes its egress level, or when the recycle FIFO
holds 36 of its 64 entries. The top lowers the matching ready outputs. Reads
and writes always drain, so neither hold can deadlock. The write queue and
refill read levels leave room for every operation accepted before the ready
falls.

A hold register set at edge c + 1 lowers the top's ready in port cycle c + 3,
so a queue count that passes its level in cycle c still takes 10 enqueue
batches or 9 dequeue batches. Each queue drains one entry a cycle. A write
queue is 16 deep with an ingress level of 4 and an egress level of 6. The
chain append adds a third write to a macro in a cycle, and only to a queue
that was empty when the append was decided. A write queue therefore holds at most
3 + 2 + 1 - 1 = 5 entries in the cycle it passes the ingress level, and at
most 5 + 10 x (2 - 1) + 1 = 16 in all.

Refill reads are counted from their issue to their landing, stale reads
(whose refill an unlink dropped) included, and every queued refill read is
counted, so the count bounds each half's 32-deep refill read queue. Only
dequeues raise it. A landing that reads on for the next slot replaces
itself, and unlinks, walks and free-list pops issue no refill, so stalls of a
queue head (a tail read on its macro, a full landing buffer) cannot raise
it. The hold compares the next count, so 8 dequeue batches follow the cycle
in which it reaches 15, and it stays within 14 + 2 + 8 x 2 = 32. A read that
waits for nothing is counted for the length of the read pipeline, so two
dequeues a cycle into one bank whose halves each serve one read a cycle keep
the count at 13 or below, under the level.

The recycle FIFO's level is not derived. After it is passed, frees can still
come from 9 dequeue batches, from unlinks, which are never held, and from
refill landings that hold their source. Allocation takes entries only for
links, and appends of one macro's entries run at one every two cycles. A
bank driven alone with unlinks of one macro's entries at one a cycle and no
links overflows the FIFO, and whether the top can send such a run was not
shown.

Parity is checked on every field read, and every error is counted in the
register file. A refill with a parity error marks its pointer, and the
dequeue that returns it asserts ``rsp_error``. A walk read with a parity
error ends that bank's walk with no start cell. A parity error on the read
after an unlink or on a free-list pop leaves the bank's lists undefined,
other queues' included, until a main reset.

Dequeue pipeline
----------------

A request on the east port in cycle 0 is sampled at edge 1, and its response
is on the port in cycle 9. The pipeline has nine registers for every bank.
The slack column is the worst setup path into each stage's registers on the
way to ``u_bank0``, the farthest bank, at the slow corner in flat timing on
the final layouts (run F18).

======  =========  ============================================================  =========
Edge    Place      Step                                                          Slack
======  =========  ============================================================  =========
1       east edge  request registered                                            +133.6 ps
2       hub        queue table: bank pointer, dequeueable count, credit, issue   +59.9 ps
3       hub        crossbar request register                                     +363.0 ps
4       bank edge  bank input register                                           +191.2 ps
5       bank       head and flags from flip-flops; refill read issued            +93.7 ps
6       bank edge  bank output register                                          +137.7 ps
7       hub        crossbar response register                                    +73.6 ps
8       hub east   return register                                               +596.2 ps
9       east edge  output register                                               +596.1 ps
======  =========  ============================================================  =========

The output port itself has +67.5 ps. In the testbench every run measures the
round trip to each of the four banks, and each measured 9 cycles on the final
RTL (run T17).

A request that finds its queue not dequeueable is answered from the hub at the
same latency.

Enqueue pipeline
----------------

A request on the west port in cycle 0 has its response on the port in
cycle 10, for admitted and dropped cells alike.

======  ==========  =========================================================
Edge    Place       Step
======  ==========  =========================================================
1       west edge   request registered
2       selector    selector input register
3       selector    admission decision and bank choice registered
4       hub         crossbar request register
5       bank edge   bank input register
6       bank        entry allocated and linked
7       bank edge   bank output register
8       hub         crossbar response register
9       hub west    return register
10      west edge   output register
======  ==========  =========================================================

Reset
-----

``rst_n`` (main) and ``aresetn`` (AXI) may change at any time, and both edges
pass through a two-stage synchronizer on their own clock. Every flip-flop has
a synchronous reset or none, because ASAP7 scan flip-flops have no
asynchronous reset. The partitions receive ``clk`` and a registered copy of
the synchronized main reset, which they register again, and the top's own
logic takes that copy registered once more. Every level is therefore in reset
in the same cycles, and a main reset that one ``clk`` edge samples resets all
of them. The clock trees of every level and their balance against one another
are described in the floorplan description (Cornetfish-MMU floorplan,
Clocking).

A main reset alone empties every queue, resets the configuration registers,
clears the three counter macros (128 cycles) and then raises the ready
outputs. An AXI reset alone clears the AXI handshake state and nothing else.
No port accepts a transfer while the logic behind it is in reset or the
counter clear runs.

Scan
----

Every flip-flop is a scan flip-flop. Chains hold at most 1,000 flip-flops,
never mix ``clk`` and ``aclk``, and never leave a partition. Each partition
has its own scan ports, which the top connects to its own. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``.

Throughput
----------

Each link accepts one request a cycle. The sustained workload of the testbench
measures, over a window in which the buffer is full and pushout runs: ingress
requests accepted per cycle on both links (target 2.0), egress requests
accepted per cycle on both links (target 2.0), and cells pushed out per cycle
(target 1.0). Its victims hold 8-cell packets, and the window opens once every
victim's length comes from a length walk. Cells are conserved, so while
pushout frees one cell a cycle and both ingress links are admitted, only about
one egress request a cycle can return a cell. The run also reports the
dequeued cells per cycle. After the sustained workload, the same run measures
dequeues in stretches to one bank after a main reset: every queue holds 24
one-cell packets and both links enqueue and dequeue two a cycle, round robin
over the queues in the order 0, 4, ..., 60, 1, 5, ..., 63, so that each
stretch of 8 cycles goes to one bank (``stretch_dequeue_rate``, target 2.0);
then every queue holds 64 cells with its dequeue pointer on bank 3, and both
egress links go round robin over the queues with no ingress, so that each
stretch of 32 cycles goes to one bank (``one_bank_dequeue_rate``, at least
1.0).

RTL freeze
----------

The RTL is frozen from commit ec8c5d7 on. Every level at that commit has been
synthesized, placed, routed and streamed out, and its open items are listed
with the sign-off configuration. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the commit names it.

The die outline at the freeze is 585.792 x 366.12 um (0.2145 mm2, aspect
1.600). It follows from the partition outlines, 188.352 x 150.12 um for
``link_bank`` and 95.04 x 76.14 um for ``victim_select``, which the floorplan
sizes at 62% and 60% utilization of their synthesized cells and rounds to the
top's 1.728 um grid. The derivation is in the floorplan description (Sizes).
