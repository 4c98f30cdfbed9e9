Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below is
a concrete case that fails under the plan as first written, with the fix now
in the specification and the test or run that covers it. A second set of
cases came from a later reading of the plan; the cases that held are listed
after the first set.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A queue whose tail packet is still arriving is chosen as victim, its
       first cells are unlinked, and the later cells are linked behind the
       previous packet's end without a start cell.
     - high
     - A queue is a victim only while its tail packet is complete (end
       linked) and its length known.
     - testbench run ``test=pushout``: pushout of a queue whose tail packet
       is still arriving, on each link
   * - R2
     - After one pushout a queue stays ineligible until its next start cell;
       a class-0 queue far over threshold whose senders stopped is never a
       victim again, and class-7 arrivals at a full buffer are dropped.
     - high
     - After the unlinks, the banks walk prev pointers back to the previous
       start cell and the queue rejoins the tree with its new tail length.
     - ``test=pushout``: repeated pushout of one queue whose senders
       stopped
   * - R3
     - Headroom drains with long arrivals and short victims, a bank's free
       list empties, and the hold lowers every ready, egress included, so
       nothing is freed again.
     - high
     - Headroom is tested against the lowest per-bank free count; pushout
       runs whenever a bank is at or below headroom and a victim of a lower
       class exists; a cell that finds no entry is dropped and its packet
       closed as truncated; allocation holds lower only the ingress ready.
     - ``test=headroom``: long high-class packets into a full buffer with
       one-cell victims, and a skewed fill that empties one bank first
   * - R4
     - With entry numbering macro first, a bank's working set sits in one
       macro and its write port takes every write.
     - high
     - Entry = word, half, macro; never-used entries are handed out in macro
       rotation.
     - ``test=workload``: ready stays high in the sustained workload
   * - R5
     - Four queues with heads in one macro are dequeued back to back and a
       queue is dequeued again before its head read returns, so a cell is
       returned twice.
     - high
     - Each sub-list keeps two ready pointers in flip-flops, and the hub
       issues only against credits for them (see also case S1).
     - ``test=collide``: both links dequeue one queue every cycle while
       other heads collide on one macro
   * - R6
     - In a drop storm every counter increment is a read-modify-write on a
       new word, so the counter macro's read port is busy every cycle and an
       AXI read stalls or displaces an increment.
     - high
     - Low counter bits are kept in flip-flops and the macro is updated on
       a carry; an AXI read response comes within 8 ``aclk`` cycles.
     - ``test=registers``: AXI reads of drop counters during a drop storm,
       exact totals
   * - R7
     - An AXI write during a main reset is answered but lost, and a read in
       the first cycle after the reset returns a count from before it.
     - high
     - The AXI slave holds its readies low during a main reset and the
       counter clear, and answers every accepted transfer, with SLVERR if a
       reset cut it.
     - ``test=main_reset``: main reset alone with AXI traffic in flight, and
       an access in the first cycle after the reset and the clear
   * - R8
     - The plan counted ten registers, so a response came in cycle 10.
     - high
     - Nine register stages; the response is on the port in cycle 9.
     - every dequeuing run prints ``dequeue_latency_cycles``; flat routed
       timing reports each stage's slack to ``u_bank0`` (run F3)
   * - R9
     - The macro Liberty's placeholder internal power plus the added 2.5 mW
       gives 8.8 mW per macro.
     - medium
     - Power runs read a copy of the macro Liberty without its internal
       power; power and IR figures are marked as estimates.
     - the sign-off power runs of the top (T1) and the bank (L4, 45.6 mW),
       both passed; the selector's power run stops on the macro power entry
   * - R10
     - Partition port budgets were left to the project's own scripts,
       though the sign-off command judges them at each level.
     - medium
     - Budgets stand in each partition's sign-off configuration; the
       project's own script checks only that both sides of each boundary
       fit in one cycle.
     - each partition's sign-off slack check (V2, L2, V3, L4) and the budget
       check of flat timing (runs F1 to F9)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Refills of eight queues queue on one macro's read port, and a queue
       dequeued again by both links needs its refill before it lands; three
       cycles are not enough even without conflicts, because each refill
       needs the previous one.
     - high
     - The hub keeps a credit for each ready pointer of each sub-list and
       issues only against it; a queue without a credit answers
       ``rsp_empty`` and its ``egr_nonempty`` bit is low.
     - ``test=collide``: late refill and stale head case
   * - S2
     - A start cell is dequeued at once, the second cell of its packet finds
       no entry, and the cell to be marked as truncated end has already left.
     - high
     - The newest cell of an unfinished packet is held out of the
       dequeueable count until its successor is linked or it is marked.
     - ``test=headroom``: truncation after the last linked cell left, in a
       skewed one-bank fill
   * - S3
     - Dequeues free entries faster than one macro's write port can append
       them to the free list, and the hold stops only the idle ingress.
     - high
     - Freed entries go to a recycle buffer that allocation uses first;
       appends wait for a nearly empty write queue; a write queue or the
       recycle buffer above its level lowers the egress ready too.
     - ``test=free_list``: write-queue overflow case, one cell per queue in
       one bank and class 7 drained fast (STATUS bit 1 stays 0)
   * - S4
     - Pushout without an arriving packet deletes class-7 packets though no
       higher class needs the room.
     - high
     - Pushout carries the highest class admitted while a bank is at or
       below headroom, and claims only lower classes.
     - ``test=pushout``: class-7 traffic only with a bank below headroom
   * - S5
     - Once the never-used entries are spent, a threaded free list yields
       one entry every two cycles, and ingress falls to half rate.
     - high
     - Eight free chains per bank, one per macro, each with a prefetch; the
       queues' bank pointers start spread over the banks.
     - ``test=free_list``: single-cell packets over 256 queues beyond the
       first 8,192 enqueues

Review of the changed plan
--------------------------

The fixes above changed the architecture, so the specification was read
again against the requirements alone. The cases below were worked by hand
and, for C1 and C2, replayed on a small model of one sub-list.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Sub-list [A,B,C]: A and B leave before C's refill lands, then D is
       linked while the count is 1 and goes straight into a slot, so D
       leaves before C.
     - high
     - An entry goes straight into a slot only when every entry of the
       sub-list is in a slot and no live refill is in flight.
     - bank unit testbench; ``make model``
   * - C2
     - An unlink of a ready pointer leaves the top a credit too many, and
       after unlink, link, link the top dequeues a slot that does not exist
       yet.
     - high
     - The bank withholds the sub-list's next credit (debt). A reclaim
       message to the top was tried and dropped, because it lands after the
       next link's count.
     - bank unit testbench (fails with the debt removed); ``make model``
   * - C3
     - The read after the last unlink lands after a new start cell was
       linked and overwrites the entry before the tail.
     - high
     - The read carries the tail it was issued for and is used only while
       that entry is still the tail.
     - bank unit testbench, directed case
   * - C4
     - The tree's answer is a few cycles old, so one queue is claimed twice
       or after a new start cell.
     - high
     - The claim rechecks the queue's own state, and the queue is under
       pushout from the claim's cycle.
     - selector unit testbench, directed case
   * - C5
     - A sticky pushout class lets class-1 arrivals push out class-6
       packets.
     - high
     - One pushout request per admitted start cell, served by a victim of a
       lower class.
     - selector unit testbench; ``test=pushout``
   * - C6
     - A start cell is admitted into a bank with no free entry, and its
       queue stalls.
     - high
     - Such a packet is dropped whole; link 1 sees link 0's free count.
     - selector unit testbench; ``test=headroom`` (the full bank takes no
       start cell)
   * - C7
     - With four-cell packets every start cell lies in one bank, and the
       other banks walk their whole sub-lists.
     - high
     - A walk stops after 16 steps in each bank; a longer tail packet stays
       unknown. Once a bank has found a start cell, each bank still walking
       gets a walk limit at the first depth that cannot give a shorter
       length.
     - bank unit testbench, directed cases (depth 15, walk limit);
       ``test=pushout`` (repeated pushout of one queue)
   * - C8
     - A walk ended early at the selector goes on in the banks, and its
       answers carry no queue.
     - medium
     - A link ends the bank's walk; the next walk waits for all four
       answers of the last.
     - selector and bank unit testbenches
   * - C9
     - Read literally, a refill whose source entry was dequeued is dropped,
       and the queue stalls.
     - medium
     - Only a refill whose delivered entry was unlinked is dropped (epoch
       per sub-list); a dequeued source is held from reuse until the read
       lands.
     - bank unit testbench
   * - C10
     - The walk request takes an unlink slot and each claim needs a round
       trip, so pushout falls below one cell a cycle.
     - medium
     - A walk request uses a bank's slot only in a cycle without an unlink
       to it, and claims are made ahead. The rate target holds only while
       the victims' lengths are known from their end cells. With lengths
       from walks, which run one at a time, pushout frees one packet a walk
       (0.266 cells a cycle with 8-cell packets, run W1). Not met, and
       listed as open.
     - ``test=workload`` (``pushout_rate``)
   * - C11
     - QUEUES = 64 was chosen from a bank whose scheduler was still to be
       reduced.
     - medium
     - The scheduler was reduced and 128 was synthesized again. The bank
       had 120,440 cells, still over the per-level size, so QUEUES stays
       at 64.
     - synthesis counts in the specification (Sizing) and run S2
   * - C12
     - No hold level or hold latency is given, so the room left for
       accepted operations cannot be checked.
     - low
     - Levels and their derivation are stated in the bank.
     - bank unit testbench (write-queue overflow assertion)
   * - C13
     - A dequeued entry is relinked in the same bank cycle, and both
       responses show one cell in one port cycle.
     - low
     - A freed entry is allocatable in the next bank cycle at the earliest.
     - bank unit testbench, directed case
   * - C14
     - Parity errors on walk and unlink reads have no stated outcome.
     - low
     - A walk read with an error ends the walk with no start cell; any
       other link read error leaves the lists undefined until a main reset.
     - ``test=parity`` (injection through the register)
   * - C15
     - CONTROL bit 0 has no stated effect on admission.
     - low
     - With pushout disabled, no victim exists for admission.
     - selector unit testbench

Review of the ingress allocation hold
-------------------------------------

The allocation hold rule of the bank was changed after the RTL freeze, because
a directed case ran a bank out of entries (all free entries on one chain behind
a full prefetch, then a burst of 28 single-cell links). The new rule was read
by a reviewer with no part in it, given the specification, the rule and the
free list RTL. The reviewer worked the cases below cycle by cycle, with a
scratch model of the scheduler, the link memory and the hold latency around
the free list RTL. That model is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A bank whose free entries sit on one chain behind a full prefetch, with
       19 or 20 entries in the recycle FIFO and no traffic. A spill brings the
       ready count to 24 and the hold falls, two appends take it back to 22
       and the hold rises again, every eight cycles. The ingress ready of the
       whole block was low about three quarters of the time while idle.
     - medium
     - Appends wait until 26 entries are ready, two above the hold level.
     - directed case in ``test=free_list`` (idle bank after the burst)
   * - H2
     - Three chains hold 70 entries each behind full prefetches and the
       recycle FIFO is nearly empty. Only one spill pop runs at a time, so a
       burst of 200 links is accepted at about 0.33 a cycle.
     - medium
     - None. The rate limit applies only while every free entry of a bank
       sits on the chains and egress is idle, since a dequeue puts its
       entry in the recycle FIFO. The hold lowers only the ingress ready,
       which the specification allows, and the sustained workload keeps
       two enqueues a cycle.
     - ``test=workload`` (``enqueue_rate``)
   * - H3
     - The last free entries of a bank are four in one macro's prefetch and
       none elsewhere, with the chains empty, so no hold is raised. Two links
       a cycle arrive within the selector's free count, but the prefetch gave
       one entry a cycle, and the second link found no entry. The frozen RTL
       fails the same way.
     - high
     - Both entries of a cycle may come from one prefetch when no other
       prefetch holds one.
     - directed case in ``test=free_list`` (last entries in one prefetch)
   * - H4
     - A spill pop granted on a one-cycle-old ready count can land in the
       recycle FIFO in the cycle that its count passes the egress level,
       beside five frees and an append, one entry more than the level's
       derivation allowed for.
     - low
     - The derivation in the bank counts one spill in flight: 39 entries,
       of which allocation and appends must take out 10.
     - recycle FIFO overflow assertion and the STATUS overflow bit in every
       run

Review of the bank's link writes and the reset timing
-----------------------------------------------------

After release 1.0 the bank's links were changed to write one entry each, and
the top's logic was given the partitions' reset cycles. Both changes were
read by a reviewer with no part in them, given the specification, the
integration notes and the RTL. The reviewer traced the cases below by hand
and ran the bank unit testbench and directed cases on scratch copies of the
RTL. Cases that held include an unlink of a tail whose own fields are still
in its sub-list row, the read after an unlink one batch after the link,
walks from such a tail, sub-lists emptied and linked again, marks of such a
tail, parity injection, and main and AXI resets of 1 to 5 cycles against
register accesses. The levels' derivation gave case K3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The bank unit testbench counts chain appends on the table's fifth
       write port, which no longer exists, so it reports 0 appends and a
       lost or doubled append would go unseen.
     - low
     - The count reads the third write port, where the append now sits.
     - bank unit testbench (append count)
   * - K2
     - A write queue empty for three cycles, an append entering in each of
       the next three and two enqueue writes every cycle reach exactly 16
       entries, the queue's depth.
     - low
     - None. The bound holds with no margin.
     - write queue overflow assertion and STATUS bit 1 in every run
   * - K3
     - The recycle FIFO's level assumed that allocation and appends take out
       10 entries after it is passed (case H4). With no links nothing is
       allocated, appends of one macro's entries run at one every two
       cycles, and unlinks are never held. A bank driven alone with unlinks
       of one macro's entries at one a cycle overflows the FIFO.
     - medium
     - None yet. The top's sequencer rotates a packet's unlinks over the
       banks, and no top-level case that overflows the FIFO was found or
       ruled out. Listed as open.
     - recycle FIFO overflow assertion and the STATUS overflow bit in every
       run
