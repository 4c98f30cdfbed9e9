Protocol models
===============

The queue protocol between the selector, the queue table and the link banks
is model-checked with two Murphi models in ``model/``. The first follows the
messages between the units. The second follows one bank cycle by cycle, its
free list included. ``make model`` runs each model in two configurations and
fails when a run finds an error or runs past five minutes. Each model keeps,
next to the design state, the list that the queue should hold (the expected
list), and every check compares the design state against it.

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

After the unlinks, the sequencer sends a walk to both banks. Each bank reads
back from the tail of its sub-list and answers with the depth of the first
start cell, or with none at the head of its sub-list or after three steps,
which stand for the 16 of the design. Once a bank has reported a start cell,
each bank still walking is sent the first depth at which it can no longer
give a shorter length, and it stops before that depth. For the shortest
length b reported so far and a bank whose offset from the tail is o, that
depth is (b + B - 2 - o) / B with B banks and depths counted from 0, which is
(b + 2 - o) / 4 in the design (Cornetfish-MMU specification, Pushout). The
limit reaches the bank after any number of its steps, so a step at or past
that depth may end the walk or go on. It takes no place in the channel,
because the banks drop a limit that finds their walk answered.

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
a walk learns the tail packet's length    walk answer
while the queue holds that packet's
start cell, and otherwise a length
longer than the queue
the buffer can always drain to empty      liveness
========================================  =====================================

The liveness property asks that from every reachable state the buffer can
drain to an empty queue with nothing in flight. It covers deadlock and lost
credits. The drained state needs an idle sequencer, which a walk leaves only
when both banks have answered, so it also covers a walk that never ends.

A walk whose start cell is dequeued after its bank answered learns a length
that no longer holds. That length is longer than the queue, so a claim on it
is refused, and the check asks exactly that.

Walk configuration
~~~~~~~~~~~~~~~~~~

With packets of at most two cells, the tail packet's start cell lies at
depth 0 of one bank, which every bank reads, so the limit can never stop a
bank before a useful depth. ``queue_walk`` is the message model with packets
of up to three cells and two entries in each bank. A start cell at position 3
from the tail then lies at depth 1 of one bank, while the other bank can
report one at position 4 first. A walk after pushout would leave at most
three of the four cells, so in this configuration a walk also starts on an
idle queue whose tail packet is complete (``WALKS_FROM_IDLE``). The walk
reads the same sub-lists whichever way it started. The full buffer with
three-cell packets passed 38 million states without finishing in 15 minutes,
and was stopped.

Bank pipeline model
-------------------

``bank_pipeline.m`` holds one bank with two macros, one sub-list and the free
list. Each entry keeps its macro, and entries of one macro are a scalarset,
so that states which differ only in the naming of such entries are merged.
One rule is one clock cycle. In each cycle the environment may present an
unlink in the pushout slot, a dequeue, a link or mark, and for other queues
one link and the free of one cell. The cycle applies, in order:

#. reads executed in the previous cycle land,
#. the unlink, the dequeue, the free of another queue's cell, then the link
   or mark and the link of another queue, which take the ready registers in
   that order,
#. one read per macro, the tail's prev read before the refill read, and
   chain pops on the macros left over,
#. the free list cycle on its registers as they stood at the start of the
   cycle,
#. credits returned in this cycle reach the queue table.

The sub-list table holds the count, two ready slots with flags, the tail
with its own flags, the tail's prev with a known bit, the refill in flight,
the patch bit and the owed credits. A dequeue arrives only against a credit
and at most every second cycle. An unlink arrives at most every fourth
cycle. A macro can be busy with reads of other sub-lists for at most two
cycles in a row, which gives refill reads a latency of one to three cycles.

The bank model checks that the ready slots, tail, tail prev, link words and
own flags always match the expected list, that a dequeue finds a ready
pointer and returns the head with its flags, that a refill lands the right
pointer, the same ownership rules as the message model, that the selector
free count never exceeds the entries the bank can hand out, and that the
bank can always drain.

Free list
~~~~~~~~~

The free list follows the RTL module ``free_list``. Two ready registers hold
the entries for the next links and are filled a cycle ahead from the first
two candidates: the two oldest entries of the recycle FIFO, a pick from each
prefetch (two from one prefetch when no other prefetch holds an entry), and
two never-used entries in macro rotation from the watermark. Freed entries
enter the recycle FIFO at the end of their cycle. While more than
``APPEND_LEVEL`` entries are in the FIFO and ``READY_LEVEL + 2`` are ready,
the newest one is appended to the chain of its macro, through the link word
of the chain's tail. A chain with two or more entries pops its head into its
prefetch while the prefetch has room, and its last entry moves there without
a read. A pop is granted on a macro that no read of the sub-list and no busy
cycle takes, and lands in the next cycle.

The ready count is the FIFO, the prefetches and up to ``READY_LEVEL`` of the
watermark, registered a cycle old, as are the chains behind. The hold
register is set when fewer than ``READY_LEVEL`` entries are ready while a
chain still holds entries, and while it is set no link or mark reaches the
bank. With the hold up, one chain at a time whose prefetch is full pops into
the recycle FIFO (the spill). The selector hears of a freed entry one cycle
after it enters the FIFO, when it can have reached a ready register.

The sizes are scaled down from the design as follows.

=========================  ==========  ======  ===================================
Size                       Design      Model   Reason
=========================  ==========  ======  ===================================
entries                    2,048       8       fewest at which an append happens:
                                               six ready and two in the ready
                                               registers
macros, chains             8           2       two chains, so that one can be
                                               empty while the other holds entries
prefetch                   4           2       smallest that can give both entries
                                               of a cycle
ready level                24          4       links that can still arrive after
                                               the count falls
ready count for appends    26          6       level + 2, unchanged
recycle level for appends  16          2       the head and tail of the FIFO stay
                                               apart
recycle FIFO               64          8       never full
=========================  ==========  ======  ===================================

In the model, the ready count is a cycle old and the hold register adds one
cycle more, so links decided on the last count at or above the level can
still arrive in the two cycles after it falls. That is four links at two a
cycle, and the model's level is 4. The design's level of 24 leaves room in
the same way for the links accepted before the top's ready falls. A level of
4 is also above one full prefetch of 2, so a chain behind a full prefetch can
hold the bank's remaining free entries while the hold is up, which is the
case the spill exists for. The margin of 2 for appends is kept because the
ready count is a cycle old in both, and two appends can be decided on one
count. An append level of 2 keeps the one entry taken from the FIFO tail
apart from the two taken from its head, as 16 does in the design. These
relations are the ones the hold rules rest on, so the model meets the rule's
cases.

Configurations
~~~~~~~~~~~~~~

Eight entries and the full sub-list run far past the time limit, so ``make
model`` runs the bank model in two configurations.

=============================  ===============  ===========
Constant                       bank_pipeline    bank_hold
=============================  ===============  ===========
``ENTRIES``                    4                8
``LIST`` (sub-list cells)      4                1
``OTHER`` (other queues)       0                7
``UNLINK_GAP``                 4                1
``DEQUEUE_GAP``                2                1
``BUSY_LIMIT``                 2                0
``PUSHOUT`` (claims)           true             false
``DRAIN`` (drain liveness)     true             false
=============================  ===============  ===========

``bank_pipeline`` checks the sub-list table at its earlier size, with
allocation through the ready registers and the recycle FIFO. Four entries
never reach six ready, so its chains stay empty and its hold never rises.
The model writes a linked entry's own fields in its link cycle. The RTL keeps
them in the sub-list row until the next link of the sub-list, and the model
does not check that.

``bank_hold`` checks the free list and the hold. Other queues can take every
entry that the sub-list does not hold, and give them back in any order. Cells
of other queues differ only in their macro, so the environment frees one of
a given macro. A one-cell sub-list never refills, so its gaps have no effect
and are 1. An unlink of a one-cell sub-list frees an entry just as a dequeue
does, so claims are left out. The drain liveness is left out because its
proof alone ran for more than five minutes in this configuration. It is
checked in ``bank_pipeline``. With busy macros, which delay pops, the run
took 454,342 states and 278 s by hand and passed 300 s under ``make model``,
so the macros are never busy, and a pop is granted in the cycle it is asked
for. None of the counterexamples below needs a busy macro.

================================================  ======================
Check of the free list                            Where
================================================  ======================
a link finds an entry in a ready register         link (check a)
the hold can fall from every reachable state      liveness (check b)
every entry is in exactly one place: the          invariant (check c)
sub-list, another queue, held, a ready register,
the recycle FIFO, a prefetch, a chain followed
through its link words, a pop in flight, or
never used
================================================  ======================

Links arrive only while the hold is down and the selector counts a free
entry for each, so the first check asks that a link never finds no entry
while the hold is down and the bank holds free entries. The first two checks
fail under the faults below. The third was seen to fail once on a scratch
copy of ``bank_hold`` in which a landed pop is not pushed into its prefetch
(run by hand, ``entry lost or handed out twice``).

Results
-------

All runs used four threads (``make model MODEL_THREADS=4``), the generated C
built with ``-O2 -mcx16``, on the shared machine.

=================  ==========  ============  ========
Run                States      Rules fired   Run time
=================  ==========  ============  ========
queue_protocol     4,410,055   19,897,633    225 s
queue_walk         240,909     890,904       9 s
bank_pipeline      247,498     2,285,687     165 s
bank_hold          111,784     871,357       41 s
=================  ==========  ============  ========

The liveness proof after the state search takes about half of each run, and
three quarters of ``bank_pipeline`` (123 of its 165 s). Before the walk limit
and the free list, with two threads, ``queue_protocol`` took 4,410,055 states
in 229 s and ``bank_pipeline`` 1,349,007 states in 145 s. The bank model's
states fell because entries of one macro are now merged.

Findings
--------

Each proposed rule below is a boolean constant at the top of the model it
came from. Set to false, the model gives the counterexample shown.
``make model-faults`` switches each one off in turn, in each model that
reaches its counterexample, and fails if a model then passes. The bank model
applies a dequeue in the cycle it is issued, so it does not reach the owed
credit trace, which needs a dequeue in flight while a credit returns. Traces
list the sub-list of one bank in queue order, with the ready slots in
brackets.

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
   whose only free entries are held, and the link finds no entry. Since the
   free list was added, the bank model stops one step earlier, where the
   selector's free count first exceeds the entries the bank can hand out.

   Proposed rule: the bank reports a held entry as freed when its read lands.

Allocation hold rules
~~~~~~~~~~~~~~~~~~~~~

The allocation hold rules changed after the RTL freeze are constants of the
bank model, and false gives the rule each replaced. Each gives a
counterexample in ``bank_hold``. The traces give the free list by place:
the ready registers, the recycle FIFO, the prefetch and the chain of each
macro, with the ready count as the hold sees it.

Every chain counts towards the hold (``HOLD_FULL_CHAINS``)
   Under the rule it replaced, a chain whose prefetch is full does not
   count, and a link finds no entry (check a).

   #. All eight entries are free and six are ready. Two appends, decided on
      one ready count, put two entries of macro 1 on chain 1 while prefetch
      1 is full. The chain does not count, so the hold stays down.
   #. Links take the recycled entries, and the ready count falls to 3 and
      then 2.
   #. Links take the two entries of prefetch 1, and only then can chain 1
      pop. Its first entry is still being read.
   #. The selector counts three free entries, two links arrive and the
      second finds no entry.

A stocked chain spills while the hold is up (``SPILL``)
   Without the spill (the frozen RTL), the hold stays up for ever (check b).
   No cycle changes the last state, so the checker reports it as a deadlock
   before the liveness proof.

   #. All eight entries are free and six are ready. Two appends, decided on
      one ready count, put two entries of macro 0 on chain 0 while prefetch 0
      is full.
   #. Links take the recycled entries, and a start cell opens a packet in
      the sub-list. The other queues hold nothing.
   #. One entry is in the recycle FIFO and two in prefetch 0, so three are
      ready with chain 0 behind, and the hold rises.
   #. Chain 0 cannot pop into its full prefetch, no link can take from it
      while the hold is up, and the sub-list's one cell waits for the rest of
      its packet, so nothing is ever freed. The hold never falls.

Appends wait for two entries above the level (``APPEND_MARGIN``)
   Under the rule it replaced, appends wait for the recycle level alone, and
   a link finds no entry (check a).

   #. Three cells are in other queues, the chains are empty and the hold is
      down. The ready registers hold two entries and the recycle FIFO three.
   #. A link takes one ready register, which is filled from the head of the
      FIFO, and the newest entry of the FIFO is appended to chain 0 though
      only three entries were ready.
   #. Two links take both ready registers. Only the last entry of the FIFO
      is left to offer, and chain 0 moves its entry into its prefetch.
   #. The hold follows two cycles late. The selector counts two free
      entries (the ready register and the prefetch entry), two links arrive
      and the second finds no entry.

   The reviewer's case H1 (Cornetfish-MMU design review, Review of the
   ingress allocation hold), in which the hold rises again just after a
   spill lowered it, is not what the model reports. The liveness check asks
   only that the hold can fall, which it does in that case.

Two entries a cycle from one prefetch (``PICK_SECOND``)
   Under the rule it replaced, a prefetch gives one entry a cycle, and a
   link finds no entry (check a), as in case H3 of the design review.

   #. The last free entries of the bank are the two ready registers and two
      entries in prefetch 1. The chains are empty, so the hold is down, and
      the selector counts four free entries.
   #. Two links take both ready registers. Only one prefetch entry is
      offered.
   #. The selector counts two free entries, two links arrive and the second
      finds no entry.

Walk limit
~~~~~~~~~~

The walk limit has no constant, because the walk it replaced, which reads
all 16 depths in each bank, learns the right length. The length check was
seen to fail once on a scratch copy of ``queue_walk`` whose limit was one
depth lower than the rule gives (run by hand, not part of ``make
model-faults``). The queue held a one-cell packet a and a three-cell packet
b c d. Bank 0 answered with a at depth 1 (position 4). Bank 1 then got the
limit 1 instead of 2, stopped before b at depth 1 (position 3), and the walk
learned 4 instead of 3 (``walk learned a wrong tail length``).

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
  1 for bank (enqueue pointer - 1), 2 for the bank before it and so on
  (depths counted from 1).
* A walk limit that reaches a bank whose walk has answered is dropped. The
  limit carries no queue, so it must reach the bank before the next walk
  does, which holds because both use the same pushout slot and the next
  walk starts only after all answers.
* The tail's prev read after an unlink lands only while the entry it read is
  still the tail and the sub-list holds two or more entries
  (``PREV_READ_CANCEL``). Otherwise a cell linked before the read lands would
  have its tail prev overwritten. The bank model executes the prev read in
  the cycle of the unlink, so it never reaches that case, and the rule is
  not demonstrated.
* The tail's prev read is never delayed by refill reads, and a refill read
  waits at most two cycles for its macro. The read backlog limit that holds
  egress is taken to give this bound.
* Ingress stops while the hold is up, marks included, since the hold lowers
  the ingress ready of the whole block.
* The selector counts a freed entry one cycle after it enters the recycle
  FIFO. Counted in the same cycle, a link could arrive before the entry
  reaches a ready register.
* A dequeue or unlink makes room in the sub-list for a link of the same
  cycle, as the bank applies it first. Without this, the one-cell sub-list
  of ``bank_hold`` links at most every second cycle, and the first run of
  ``PICK_SECOND`` found no counterexample.
* The bank model starts one cycle after reset, with both ready registers
  filled from the watermark.

Left out
--------

* Queues of other classes, thresholds and occupancy limits. Admission may
  drop any start cell, and pushout runs whenever a bank is at the headroom
  (zero) and a victim exists. A second queue doubled the state count of the
  message model past its time limit.
* The two ingress links and the protocol violations, which change no list.
* Walks in the bank model. The write queues are not kept because every
  queued write is forwarded, so a read sees the logical content. The write
  queue levels are not kept either, so prefetch picks take the lowest macro
  first, the recycle FIFO is never passed over for a busy macro, and an
  append is made in every cycle the counts allow.
* Pop latency. A pop lands in the cycle after its grant, where the design
  takes three cycles. In ``bank_hold`` no read delays a pop, so a pop delayed
  by the reads of other sub-lists is checked nowhere.
* In ``bank_hold``, refills and prev reads of the sub-list, busy macros,
  pushout claims and the drain liveness, as given under Configurations.
* Parity, ``hold_egress``, the write queue part of ``hold_ingress``, the
  limit of three freed entries reported a cycle, the counters and the
  register file.
* Two operations of one slot kind on one sub-list in a cycle, which the bank
  rotation never sends, and same-cycle order inside the selector (a claim
  and a start cell of one queue in one cycle). The claim and start-cell order
  within a cycle should be stated in the specification.
* In the message model, the delay of freed-entry reports to the selector and
  of the claim answer back to the sequencer.
