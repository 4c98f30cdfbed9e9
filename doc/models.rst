Protocol models
===============

The queue protocol between the selector, the queue table and the link banks
is model-checked with two Murphi models in ``model/``. The first follows the
messages between the units. The second follows one bank cycle by cycle. Both
run with ``make model``, which fails when either model finds an error or runs
past five minutes. Each model keeps, next to the design state, the list that
the queue should hold (the expected list), and every check compares the
design state against it.

Message model
-------------

``queue_protocol.m`` holds one queue striped over two banks. Bank 0 has three
entries and bank 1 has two, which is the smallest buffer in which one
sub-list reaches three entries and so needs refill reads. Packets have one
or two cells.

The selector decides start, middle and end cells and truncations, and claims,
unlinks and walks for pushout. The queue table keeps the dequeue pointer, the
dequeueable count and the credit count for each bank, issues dequeues, and
accepts or refuses claims. Each bank keeps its sub-list, its two ready slots,
one refill read, the patch bit and a walk. Decisions of the selector and
dequeues of the queue table enter one ordered channel to the banks of at most
two operations. Credits return through a second ordered channel of two.
Refill reads land and walk steps run at any time. A message that the
receiving state does not expect is an error.

========================================  =====================================
Check                                     Where
========================================  =====================================
entry is never lost, never in two lists   invariants
or in a list and free
selector free count equals the bank's     invariant
free entries less links on their way
a dequeue is issued for the head cell in  dequeue issue
the bank that the dequeue pointer names,
never for the held or a claimed cell
dequeues in flight to a bank never        dequeue issue
exceed its leading ready slots plus
links ahead of them
a dequeue finds a ready head pointer and  bank dequeue
returns the expected cell and flags
a refill lands the pointer that belongs   refill landing
in its slot
an accepted claim covers exactly the      claim answer
tail packet and no issued cell
an unlink removes the tail, inside the    bank unlink
claim
a link finds a free entry                 bank link
the buffer can always drain to empty      liveness
========================================  =====================================

The liveness property asks that from every reachable state the buffer can
drain to an empty queue with nothing in flight. It covers deadlock and lost
credits.

Bank pipeline model
-------------------

``bank_pipeline.m`` holds one bank with four entries in two macros
(entry e in macro e mod 2) and one sub-list. One rule is one clock cycle. In
each cycle the environment may present an unlink in the pushout slot, a
dequeue and a link or mark. The cycle applies, in order:

#. reads executed in the previous cycle land,
#. the unlink, the dequeue, then the link or mark,
#. one read per macro, the tail's prev read before the refill read,
#. credits and freed entries returned in this cycle reach the queue table
   and the selector.

The sub-list table holds the count, two ready slots with flags, the tail
with its own flags, the tail's prev with a known bit, the refill in flight,
the patch bit and the owed credits. The free pool holds free and held entries
and hands out the most recently freed entry first. A dequeue arrives only
against a credit and at most every second cycle. An unlink arrives at most
every fourth cycle. A macro can be busy with reads of other sub-lists for at
most two cycles in a row, which gives refill reads a latency of one to three
cycles.

The model checks that the ready slots, tail, tail prev, link words and own
flags always match the expected list, that a dequeue finds a ready pointer and
returns the head with its flags, that a refill lands the right pointer, the
same ownership rules as above, that the selector free count never exceeds the
entries the bank can hand out, and that the bank can always drain.

Results
-------

Both models were run with two threads, the generated C built with
``-O2 -mcx16``.

=================  ==========  ============  ========
Model              States      Rules fired   Run time
=================  ==========  ============  ========
queue_protocol     4,410,055   18,732,426    229 s
bank_pipeline      1,349,007   11,507,822    145 s
=================  ==========  ============  ========

About 40% of each run is the liveness proof after the state search.

Findings
--------

Each proposed rule below is a boolean constant at the top of the model it
came from. Set to false, the model gives the counterexample shown.
``make model-faults`` switches each one off in turn, in each model that
reaches its counterexample, and fails if a model then passes. The bank model
applies a dequeue in the cycle it is issued, so it does not reach the owed
credit trace, which needs a dequeue in flight while a credit returns. Traces list the sub-list of one bank in queue order, with the ready
slots in brackets.

Credits owed after an unlink (``CREDIT_DEBT``)
   The queue table count can exceed the bank's ready pointers after an
   unlink, and the excess is used.

   #. The sub-list is [x b], the queue table count is 2. b is a one-cell
      packet.
   #. b is claimed and unlinked. The sub-list is [x], the count stays 2.
   #. c is linked straight into slot 1, and its credit is on its way.
   #. A dequeue of x is issued (count 1). c's credit arrives (count 2).
   #. d is linked into the macro. The bank applies the dequeue of x. The
      sub-list is [c] d, and the refill of d is issued.
   #. A dequeue of c is issued (count 1) and applied. The sub-list is d with
      both slots empty while the refill is in flight.
   #. A dequeue of d is issued against the count of 1 and finds no ready
      pointer.

   Proposed rule: an unlink that removes a ready pointer owes one credit for
   its sub-list, and the bank withholds the next credit of that sub-list for
   each one owed. The queue table count then never saturates.

Refill cancelled by an unlink (``REFILL_CANCEL``)
   A refill whose pointer is unlinked can land later in a slot that needs a
   different pointer, because the count alone cannot tell.

   #. The sub-list is [a b] c. a is dequeued, giving [b] c, and the refill
      reads b.next (c).
   #. c is claimed and unlinked. Entry c is free and is linked again as a new
      packet. The sub-list had one entry, so c goes straight into slot 1:
      [b c].
   #. e is linked into the macro: [b c] e.
   #. b is dequeued: [c] e. The refill lands with the old pointer c. The
      count is 2 and slot 1 is empty, so c is placed in slot 1 and dequeued
      twice, and e is lost.

   Proposed rule: an unlink of the entry that the refill in flight will place
   cancels that refill. The cancelled read lands unused and releases its held
   entry, and a new refill of the sub-list may start while it is in flight.
   Without the second part the bank model finds a dequeue that leaves slot 0
   empty with no refill to fill it, because the pointer is held only in a
   freed entry. With refill latency bounded to three cycles and unlinks four
   cycles apart, at most one cancelled read per sub-list is in flight. The
   trace above needs a refill still in flight four cycles after its issue,
   so only the message model reaches it, and ``make model-faults`` switches
   this rule off in that model alone.

Ready slots filled in order (``SLOTS_IN_ORDER``)
   A link into a sub-list with one entry goes straight into a slot and
   returns a credit, even when that entry is still waiting for its refill in
   slot 0. The new pointer then sits in slot 1 with slot 0 empty, and a
   dequeue issued against its credit finds no head pointer.

   Proposed rule: a link enters a ready slot only when every slot ahead of it
   is filled. Otherwise it is reached by the refill chain, which reads the
   link word through write forwarding.

Claim from the current state (``CLAIM_RECHECK``)
   The excess tree reports a victim some cycles late. A start cell admitted
   in between opens a packet behind the victim's tail packet. The claim
   length then covers the new cells, and the accepted claim unlinks them.

   Proposed rule: the sequencer takes the tail length and the victim
   conditions (tail packet complete, length known, not under pushout or walk)
   from the queue's state in the claim cycle, and drops the claim if they no
   longer hold.

Held entries reported when released (``HELD_REPORT_LATE``)
   An entry freed while a refill of it is in flight is held back from reuse
   but is reported as freed at once. The selector then links into a bank
   whose only free entries are held, and the link finds no entry.

   Proposed rule: the bank reports a held entry as freed when its read lands.

Decisions
---------

The following points are left open by the specification (Cornetfish-MMU
specification, sections Enqueue and admission, Pushout and Bank) and were
decided as stated.

* A start cell that is admitted while its bank's free count is zero is
  dropped and opens a truncated packet with no linked cell, so its later
  cells are dropped and nothing is marked.
* A packet closed by a mark counts as a complete tail packet with its linked
  cells as its length.
* Decisions of the selector and dequeues of the queue table reach a bank in
  the order in which they were made. The message model uses one channel for
  both. The check at dequeue issue first flagged a dequeue issued against an
  excess credit for a cell whose link was still on its way. It is safe only
  because the link arrives first, so the specification must state that a
  link or mark decided in a cycle reaches its bank before any dequeue issued
  against the count change of that cycle, and that unlinks keep the same
  order relative to links.
* A refill that lands fills the first empty ready slot, if the count says
  that slot holds an entry.
* The patch bit is set when a mark hits the entry that the refill in flight
  will place, whether or not the read has executed yet.
* A held entry is written by nothing, including the push onto a free chain,
  until its read lands.
* A walk stops with no start cell when its depth passes the sub-list's
  current count, so dequeues at the head never make it read a freed entry.
  An aborted walk still answers, and the next walk starts only after all its
  answers. The combined tail length is the smallest of
  (depth - 1) x banks + k over the banks that found a start cell, where k is
  1 for bank (enqueue pointer - 1), 2 for the bank before it and so on.
* The tail's prev read after an unlink lands only while the entry it read is
  still the tail and the sub-list holds two or more entries
  (``PREV_READ_CANCEL``). Otherwise a cell linked before the read lands would
  have its tail prev overwritten. The bank model executes the prev read in
  the cycle of the unlink, so it never reaches that case, and the rule is
  not demonstrated.
* The tail's prev read is never delayed by refill reads, and a refill read
  waits at most two cycles for its macro. The read backlog limit that holds
  egress is taken to give this bound.

Left out
--------

* Queues of other classes, thresholds and occupancy limits. Admission may
  drop any start cell, and pushout runs whenever a bank is at the headroom
  (zero) and a victim exists. A second queue doubled the state count of the
  message model past its time limit.
* The two ingress links and the protocol violations, which change no list.
* Walks in the bank model, and the bank's free chains, prefetch and
  watermark. The walk limit, which ends a bank's walk once another bank has
  found a start cell, was added to the design after the models were run and
  is in neither model. The write queues are not kept because every queued write is
  forwarded, so a read sees the logical content.
* Parity, ``hold_ingress``, ``hold_egress``, the counters and the register
  file.
* Two operations of one slot kind on one sub-list in a cycle, which the bank
  rotation never sends, and same-cycle order inside the selector (a claim
  and a start cell of one queue in one cycle). The claim and start-cell order
  within a cycle should be stated in the specification.
* In the message model, the delay of freed-entry reports to the selector and
  of the claim answer back to the sequencer.
