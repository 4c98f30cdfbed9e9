Bank mutant cases and the top's sign-off
========================================

Run L14 left 7 of the bank's 30 mutants and 8 of its 20 control mutants
alive. The bank is tested inside the top's testbench, and every mutant sits
in ``u_bank0``. A build of the testbench with the sign-off command's mutated
bank netlist and a build with counters on the bank's write queues and
forwarding paths showed that no run put more than 3 writes into one write
queue outside the free list run's macro 7 stream, that the write egress
level (6 entries) was never reached, and that no tail or walk read ever took
its prev or flags field from a queued write.

Cases added
-----------

The free list run now streams single links into bank 0 for macros 2, 3,
4, 5 and 0 after the macro 7 stream. For each macro the queues that own its
entries give up cells, so bank 0's only free entries lie in that macro, and
20 queues brought round to bank 0 take one cell each, two a cycle, until
bank 0 is within 4 entries of full, while the owners go on dequeuing in the
first two passes (commit a5cf708). Write queues reach 11 entries in macros
0 and 2 to 5 and 12 in macro 7, and the write egress level is set for 224
cycles. Control mutant 103 (write slot placement in macro 3) fails the run:

::

  BENCH FAIL cycle 21735: egress 0 queue 11 cell 123: expected cell 267

The walks run now ends with a walk in bank 0 that another victim's unlinks
reach while it runs: queue 24 loses its 4-cell tail packet and walks the
24-cell packet before it, whose start cell is five steps deep in bank 0,
while the 40 unlinks of queue 32 pass through bank 0. Both pushout counts
are checked (commit 75cfeb7). Control mutant 102, which takes every
pushout operation as a walk limit, fails it:

::

  BENCH FAIL cycle 4226: read of 0x1860 gave 0x00000004, expected 0x0000001c

A third victim with its start cell in the upper half of macro 5 in bank 0
was tried in the walks run against survivor 4 and caught nothing. The
mutated netlist shows that survivor 4 holds the mask of bit 63, the unused
top bit of the upper half, which is always written 0 and never read, and
the trial was not kept.

Run RS5
-------

One ``make signoff SIGNOFF_ARGS=--record`` on commit a5cf708 (the free list
streams, not the walks case). No input of the layouts had changed, so the
layouts of RS4 were used as they were. Every step passed (0 of 16 failed).

=============  ============================  ===========================================
Level          Verdict                       Open or notable
=============  ============================  ===========================================
link_bank      SIGNOFF OPEN (L15, 99 min)    mutants 23 of 30 and 13 of 20, listed
victim_select  SIGNOFF PASS (V12, 58 min)    mutants 26 of 30 and 14 of 20
mmu_top        SIGNOFF OPEN (T18, 144 min)   levels (the bank's run is OPEN), goals
                                             (pushout rate, listed); 27 checks passed
=============  ============================  ===========================================

The top's run is the first complete one on the layouts of the repaired RTL.
Its DRC on 437 windows, LVS, routing and IR checks passed, with setup
+16.0 ps, hold +9.1 ps, a drop of 1.23% and 208.4 mW, and mutants 26 of 30
and 16 of 20. From the log:

::

  PASS  drc          3 of 3 items passed, 7361 s
  PASS  routing      6 of 6 items passed, 8579 s
  OPEN  levels       1 of 2 items passed, 0 s
          fail link_bank: build/signoff_work/release/link_bank/report.json says OPEN
  SIGNOFF OPEN mmu_top (not signed off): 27 passed; open: levels, goals

The summed drop (D5) is at most 1.78% at bank 0 and 0.64% at the selector,
against 3%. Flat timing (F19) gives the figures of F18, +16.8 ps setup and
+8.9 ps hold.

===============================  =================  =================
Figure                           Before (RS4)       After (RS5)
===============================  =================  =================
bank mutants, all                23 of 30           23 of 30
bank mutants, control            12 of 20           13 of 20 (14 in M1)
top mutants, control             15 of 20           16 of 20
top power                        not recorded       208.4 mW
top drop, summed drop            not run            1.23%, 1.78%
testbench runs together          51 to 55 s         50 s
===============================  =================  =================

Not done
--------

The walks case (commit 75cfeb7) came after RS5. Run M1, the sign-off
command's mutant check of the bank alone on that commit (699 s at 12
threads), caught 23 of 30 and 14 of 20 in control, so the control draw now
passes and the draw over all modules still misses:

::

  OPEN  mutants      1 of 2 items passed, 699 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

No other check ran in M1, and no whole sign-off run of any level has been
made on commit 75cfeb7. Survivors 11 and 15 (a
refill's epoch in the second enqueue slot's row and lane), 22 and 27 (prev
and start forwarded from a queued write to a tail or walk read) and 97, 99,
104 and 108 have no case. A tail read forwarded from a queued write needs
an unlink of a cell within about as many cycles of its link as its write
queue holds entries, which no run makes. Survivors 0 and 4 have no effect that a run can see, and 3
needs two queued own-field writes to one entry and a read of it, so 11, 15,
22 and 27 must all be caught to reach 26 of 30. Survivor 94 needs a parity
fault in a free chain's next field, which no legal write makes, and 106
writes a queue slot beyond its fill.

Run L16 (record of the refill hold for stretches to one bank) drew the same
30 and 20 mutants on the deeper refill queues, with the same survivors.

Run M6 tried a case for 22 and 27 that was not added to the testbench. In a
scratch copy of the walks run, after a reset, 28 open packets and victim V
(class 1) each had their last cell in bank 0 in macro 2 (then 4), class 7
arrivals left pushout requests waiting, and one middle cell of each open
packet went into bank 0 two a cycle with V's end cell among them. A counter
module bound into a Verilator build of the bench (not part of the project)
showed the tail read of V's unlink in macro 2 (and 4) with its entry's own
write still in the write queue (4 queued writes, one of them that entry's).
The pushout counts, the drain and every other check passed, and with the
command's mutated bank netlist built into the same bench mutants 22 and 27
(and 0, 3, 4, 11, 15) still passed it. The case stays out. The reason it
missed 22 and 27 was found in run B16 (below): each of them sits in one slot
of its macro's write queue, and the forwarded write was in slot 0.

Patch marks (run M7)
--------------------

A counter module bound into a Verilator build of the bench (not part of the
project) counted, in every bank and enqueue slot, the marks that set a
sub-list's patch, that is marks on a sub-list whose only entry outside the
ready slots is the one that a refill in flight will deliver. No run of the
testbench of commit d4ea465 made one. In the mutated bank netlist, survivor 11 inverts
bit 1 of the epoch in the row read of enqueue slot 1, and survivor 15 holds
the same bit at 1 in slot 1's lane register, which feeds only the row
writes. A patch mark through slot 1 writes the control fields, so with
either mutant the refill in flight no longer matches the row's epoch and is
dropped as stale, and its entry never reaches a ready slot.

The victims run now ends with such marks (commit 3701d84). After a main
reset, queues 46, 42, 38 and 34, whose bank pointers start at bank 2, get 8
one-cell packets each from link 0 and then the start cell of an open packet,
from link 1 for the first two and link 0 for the others, and bank 3 is
filled. For each queue a dequeue puts in flight the refill of its start
cell, and the end cell, sent with the dequeue or a cycle later, is dropped
at bank 3 and marks the start cell. The one-cell packets come from link 0 so
that no link through slot 1 writes those rows first: in scratch trials on
queue 45 after its earlier traffic, slot 1's earlier links had already set
the epoch bit in the mutant's rows, so the refill's epoch matched and
survivor 15 lived. In a build of the final case with the counter module,
the four patch marks came in bank 2, twice through each slot, all at
epoch 0.

In scratch builds of the bench with the bank's mutated netlist, the victims
run passed with no mutant and failed with mutant 11 and with mutant 15:

::

  BENCH FAIL cycle 26356: read of 0x18a8 gave 0x00000000, expected 0x00000001 (mask 0xffffffff)
  BENCH FAIL cycle 26432: read of 0x18a8 gave 0x00000000, expected 0x00000001 (mask 0xffffffff)

The pushout count of queue 42 reads 0: the truncated end cell never came
back, so the drain counted it as pushed out. Run M7 is the sign-off
command's mutant check of the bank alone on commit 3701d84 (1,380 s at 4
threads, beside the top's sign-off run). It caught 25 of 30, against 85%,
and 14 of 20 in control:

::

  OPEN  mutants      1 of 2 items passed, 1380 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Survivors 0, 3, 4, 22 and 27 remain, so one of 22 and 27 (prev and start
forwarded from a queued write to a tail or walk read) still needs a case.
No other check ran in M7; the bank's and the top's sign-off runs L16 and
T19 ran on the testbench of commit d4ea465, without this case.

Forwarded own fields (run B16)
------------------------------

Run B16 is a set of scratch builds of the bench of commit ea237d2, none of
them part of the project. A counter module bound into a Verilator build
looked, at every tail or walk read in every bank and macro, for a write to
the same entry with own fields, queued or in the port register. None of the
12 runs made one; the nearest own-field write had reached its macro 10
cycles before the read (pushout run).

The mutated bank netlist shows where the three forwarding survivors sit.
Survivor 27 inverts one copy of the start bit for queue slot 5 of macro 2
only, and survivor 22 holds prev bit 4 of queue slot 13 of macro 4 at 0.
Either one shows only in a tail or walk read that takes its fields from that
slot, as a parity error (PARITY_ERRS) and, for 22, a wrong prev. Survivor 3
changes the newest-first choice for one slot of macro 0, which matters only
when two queued writes with own fields name the same entry.

The M6 case was built again with a check of PARITY_ERRS at its end. With
the counter module, the write read by V's first unlink was traced in bank 0
cycles:

=====  ===========================================================
Cycle  Event
=====  ===========================================================
8,107  macro 2's write queue at 4 entries, the ingress hold level
8,108  V's end cell accepted at ingress link 0
8,112  the selector's row shows V's tail packet complete
8,114  the link reaches bank 0's sub-list table
8,115  the tree names V and the claim is decided
8,116  the link's write of its old tail is in macro 2's queue, slot 11
8,117  macro 2's queue at its peak, 14 entries
8,120  the claim is answered
8,125  the unlink reaches bank 0's sub-list table
8,127  the tail read reads macro 2, with the write in slot 0
=====  ===========================================================

A scratch copy of the RTL that inverts one copy of the start bit in every
queued slot of macro 2 failed that case on the new check, and passed it
without the check:

::

  BENCH FAIL cycle 10426: read of 0x0018 gave 0x00000001, expected 0x00000000 (mask 0xffffffff)

With the command's mutated netlist, mutants 22 and 27 passed the case with
the check.

A queued write moves down one slot each cycle. The tail read followed the
link by 13 cycles. The claim could be decided at the earliest in the cycle
in which the selector's row shows the packet complete, three cycles before
it was here, and only if the tree, which lags the rows by three cycles,
named the queue in that cycle; the read would then follow the link by 10
cycles. With the queue at its peak of 14, the newest write enters at slot
13, so such a read would find it at slot 5, survivor 27's slot. That needs
V's row to change from a complete tail packet to a complete longer one
within the three cycles the tree lags, with V's end cell written last in
the peak cycle; no case was built for it. Slot 13, survivor 22's, cannot be
reached by a tail read: the read would have to come within two cycles of
the link, while a queue under pushout takes no link and a claim needs the tail
packet complete in the row. A walk reads entries older than the tail, whose
own fields were written earlier still. For survivor 3, an entry's own
fields are written once for each link after it, so a second queued write
needs the entry freed, allocated and linked again while the first is still
queued, and then a read at least 10 cycles after the second link; no such
sequence was built.

The case is not added to the testbench: it catches none of the drawn
mutants, and it makes the walks run four times as long (2 s to 8 s), while
the runs already take 72 s together against the guidance of 40 s. The top's
testbench therefore still has no tail or walk read that takes own fields
from a queued write.

Bank port testbench (run M8)
----------------------------

The bank's specification (Bank) lets the next unlink of a sub-list follow a
link at once, and forwards queued writes to later reads of the same field.
The bank port testbench (``tb/bank_port_tb.sv``, commit bec5f58) drives the
bank alone at its ports and is an extra bench of the bank's sign-off, which
the command runs in its coverage and mutant checks only. After
a reset, queue 1 gets four or more entries with its tail in macro 2, and 24
other queues one or more with their tails in macro 2, one link at a time.
The 24 queues are then linked two a cycle, so that macro 2's write queue
grows by one a cycle, and queue 1 is linked in burst cycle P as the second
link of that cycle. Queue 1's tail is unlinked G cycles later and once more
after the burst, and the burst stops six cycles after
``hold_ingress`` rises, within the ten batches the bank leaves room for.
Queue 1 must then return its first entries in link order, and the bank
must never raise ``parity_error`` or ``overflow_error``. The run makes nine
such trials, G from 1 to 3 and P from G + 3 to G + 5, in 0.8 s.

In run B17, scratch Verilator builds of this testbench (not part of the
project), the counter module showed that the first unlink's tail read took
the old tail's own fields from queue slot 4, 5 or 6, slot 5 in three
trials, with 7 to 13 writes queued. With the command's mutated bank netlist
built in, the run passed with no mutant on and failed with mutants 5, 25,
27 and 28 of the 30 and 105, 107 and 109 of the control draw. Survivor 27
fails it on the parity check:

::

  BENCH FAIL cycle 1826: parity error

Run M8 is the command's bench and mutant checks of the bank alone on commit
bec5f58 (1,677 s at 4 threads, beside the selector's and the top's sign-off
runs). The top's testbench passed the bench check, every run of both
testbenches passed with no mutant on, and the same draw of 30 and 20
mutants gave 26 of 30 and 14 of 20:

::

  pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
  note: all: 83.3% by the design's own bench alone, which is what binds at a release

The command counts an extra bench in both draws of an ordinary run but not
in a release run, where only the top's testbench counts and the same draw
gives 25 of 30 (83.3%), under the bar. No release run was made. The only
item M8 failed was the pending
row of the check, which it asked to remove (commit dff27e6). Survivors 0, 3,
4 and 22 remain.

Survivor 22 stays out of reach at the bank's ports too. A write queue that
passes its ingress level takes at most ten more batches and reached 14
entries, so the newest write is first seen in slot 13, and the tail read
after an unlink in the next cycle finds it one slot lower. Survivor 3 sits
at slot 10 of macro 0, and a second own-field write to one entry needs an
unlink, the next unlink of that sub-list four cycles later, a new
allocation and two links before its read, by which time the first write
has left slot 10.

Sign-off runs V14 and L18
-------------------------

No input of the layouts had changed since RS6, so both runs used its
layouts. The selector's run V14 (commit ea237d2, 77 minutes at 3 threads)
and the bank's run L18 (commit dff27e6, 121 minutes at 5 threads) each
ran every check:

=============  ==============  =============================================
Level          Verdict         Notable
=============  ==============  =============================================
link_bank      SIGNOFF PASS    mutants 26 of 30 and 14 of 20, coverage
                               95.7% of lines and 94.2% of branches (93.7%
                               with the top's testbench alone), the top's
                               testbench runs 68 s in all
victim_select  SIGNOFF PASS    mutants 26 of 30 and 14 of 20, coverage
                               100% and 99.5%, as in V13
=============  ==============  =============================================

::

  PASS  mutants      2 of 2 items passed, 7156 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS link_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing, drop and power are those of L16 (+23.6 ps setup, +10.8 ps hold,
0.59% drop, 47.29 mW). An earlier bank run on commit ea237d2 (L17) was
stopped after 47 minutes, when the bank port testbench was added. The top's
run on commit bec5f58 (T20), started beside the selector's and the bank's
runs, was killed for lack of memory after 46 minutes, with its Python
process at 25.8 GB. The top therefore has no run on the current testbench,
and its last run, T19, read the bank's run L16 in its ``levels`` check.
