Refill hold for stretches to one bank
=====================================

The bank's egress hold on refill reads, added with the reset and write queue
repairs after release 1.0, counted every refill read from its issue to its
landing and rose at 7. A read that waits for nothing stays in that count for
the read pipeline's latency, so two dequeues a cycle into one bank kept the
count at 8 to 13 while neither refill read queue held more than a few
entries, and the egress readies fell with no read backlog. A scheduler that
serves the queues of one value of q mod 4 one after another sends stretches
of dequeues to one bank, since both bank pointers of queue q start at
q mod 4 (specification, Queues, sub-lists and bank pointers).

Test case
---------

The testbench's workload run now ends with two cases (commit d4ea465). After
a main reset every queue gets 24 one-cell packets, and then both links
enqueue and dequeue one-cell packets round robin over the queues in the
order 0, 4, ..., 60, 1, 5, ..., 63, link 0 taking one queue and link 1 the
next, each request held until it is accepted. Each stretch of 8 cycles sends
16 dequeues and 16 links to one bank. Over 3,500 cycles after 500 cycles of
warm-up both sides must take 2.000 a cycle (``stretch_dequeue_rate``). Then
every queue holds 64 cells with its dequeue pointer moved to bank 3, and both
egress links go round robin over the queues with no ingress, so that each
stretch of 32 cycles goes to one bank; the rate must be at least 1.0
(``one_bank_dequeue_rate``). Both cases drain every queue and read the free
count and STATUS.

Run B12 is the sign-off command's bench check (``--only bench``) on the
testbench of commit d4ea465 with the RTL of commit b9a4ce1, which holds at 7
reads in flight. The workload run fails, and the other 11 runs pass::

  stretches of eight cycles to one bank: 3500 cycles from cycle 10763, enqueue rate 2.000, dequeue rate 1.174, egress readies low in 1446 cycles
  BENCH FAIL cycle 14263: stretches to one bank: 2.000 enqueues and 1.174 dequeues a cycle, not 2.000

Mend
----

Run B13 measured what the count reaches when nothing holds it. It is a
Verilator build of the bench with a first version of the two cases (a
6,000-cycle window in the first, 120 cells a queue in the second), on a
scratch copy of the RTL whose hold level was 60 and whose refill read queues
were 31 deep, with a counter module bound into the testbench that is not part
of the project.
In the stretches of 8 cycles the next count of reads in flight reached 13
in every bank, with 4 and 2 reads queued in the two halves, and the case ran
at 2.000. In the stretches of 32 cycles the count rose without bound and a
refill read queue of 31 overflowed, as expected with no hold.

The level is now 15, and the same derivation as before (specification, Bank)
bounds each half's queue by 14 + 2 + 8 x 2 = 32, so both refill read queues
grow from 24 to 32 entries and their fill counts to six bits (commit
dae10ed). The count still bounds the queues whatever stalls their heads,
and the testbench's assertion that both queues together never exceed the
count stays in.

On the RTL of commit dae10ed, the Verilator build of the bench of commit
d4ea465 with the counter module (run B14) passed all 12 runs. In the workload run the
stretches of 8 cycles ran at 2.000 with the egress readies high in every
cycle, and the stretches of 32 cycles at 1.147. The counter module read, in
every bank, at most 23 reads in flight, 19 queued in each half, and 46 to 50
of the recycle FIFO's 64 entries, all in the stretches of 32 cycles. The
bank unit testbench passed on the same RTL.

A stretch of dequeues that all go to one bank is paced by two things: each
half of its macros serves one refill read a cycle, and with no links the
freed entries leave the recycle FIFO only by chain appends, so the FIFO's
egress level holds the bank. Scratch orders of the 64 queues in the
stretches of 32 cycles (random, and the order of the first case) gave 1.05
to 1.21 with 120 cells a queue, in builds like run B14's. The recycle FIFO's level is still not derived
(specification, Bank; design review, case K3), and its peak of 50 of 64 in
these stretches is above the 30 that release 1.0 reached there.

Rate of a stretch to one bank with no links
-------------------------------------------

Run B15 is a Verilator build of the bench of commit fdabeae (RTL of commit
dae10ed) with two scratch cases added to a copy of the testbench; they are
not part of the project. Both start after a reset with CONTROL = 0 and
ALPHA = 0x99999999, queue q on ingress link q mod 2, and bring every
dequeue pointer to bank 3 by dequeuing the queues with q mod 4 of 0, then 0
to 1, then 0 to 2, once each.

In the first case every queue gets 120 one-cell packets round robin over
queues 0 to 63, so that every entry of queue q lies in macro (q / 4) mod 8
and the next entries of a stretch fall in both halves of the bank's macros.
Both egress links then serve the 64 queues round robin with no ingress, so
that each stretch of 32 cycles goes to one bank::

  SCRATCH case 1, stretches of 32 cycles to bank 3, entries of queue q in macro (q/4) mod 8: 3912 dequeues in 3000 cycles from cycle 4155, rate 1.304, egress readies low in 1044 cycles

In the second case 128 rounds of one one-cell packet to every queue fill the
buffer (8,061 cells linked, at the reset HEADROOM of 32). The eight queues
whose entries lie in macro 0 (0 to 3 and 32 to 35) are drained, the other
56 get 16 one-cell packets each, which take the freed entries of macro 0,
and then their older cells are dequeued until 16 are left in each. Of the
next 11 cells of the 56 queues, 585 of 616 lay in macro 0. Both egress
links then serve the 56 queues round robin with no ingress, 11 rounds, so
that each stretch of 56 dequeues goes to one bank and its entries lie in
one macro::

  SCRATCH case 2, stretches of 56 dequeues to bank 3, entries in macro 0: 616 dequeues in 695 cycles from cycle 10887, rate 0.886, egress readies low in 387 cycles

With HEADROOM = 0 the same case linked 8,186 cells, put 615 of the 616 in
macro 0 and ran at 0.883. Both
cases passed the bench's checks, the free count and STATUS included. A first
version of the second case queued each queue's older dequeues back to back,
so that many were answered empty and the stretches ran on cells of macros 1
to 7 (1.345); it was discarded.

In both cases the recycle FIFO's hold paces the stretches: its freed entries
leave only by chain appends, one a cycle at most and one every two cycles
for entries of one macro, and a stretch to one bank holds at most one
dequeue of each queue, since each dequeue moves the queue's pointer to the
next bank. The specification (Dequeue credits) gives two a cycle for
dequeues spread over the banks and for the stretches of 8 cycles with links,
and at least one dequeue every two cycles, the append rate of one macro's
entries, for a stretch to one bank with no links. That bound is read from
the RTL, since the stretch's bank appends whenever its FIFO holds more than
16 entries and its hold stands at 36; it was not proved by a model, and the
holds that other banks' FIFOs leave at the start of a stretch are not
counted in it. No scratch case went below 0.88.

Layout and sign-off
-------------------

The bank and the top were synthesized and laid out again from the RTL of
commit dae10ed, in one layout run each (R33, R34); the selector's sources
did not change, so its layout of commit 2422d27 stands, and no ECO script or
patch serves the new layouts. The bank synthesized to 90,687 cells, 3,389
more than before, and its routed flow closed at +20.9 ps setup (SS) and
+11.2 ps hold (FF). The top's routed flow closed at +17.1 ps and +10.0 ps,
each corner in a session of its own. The flow's summary line for the top,
written with every corner loaded, read -20.5 ps on ``scan_in[41]`` into
``u_bank2``: there the input budget counts from a reference register's clock
pin at 526.5 ps, while the single-corner reports count from the mean arrival
of 488.9 ps, the form that sign-off uses.

In the frozen bank outline the floorplan utilization rose from 64.3% to
66.1%, outside the floorplan check's 62% within 3 points, so
``floorplan-link_bank`` fails and stands in ``signoff/pending``; placed
utilization is 71.5%, under 80%.

Run RS6 is ``make signoff SIGNOFF_ARGS=--record`` on commit dae10ed, with
the bank's sign-off at 10 threads and the selector's at 3. Its summary::

  layout-link_bank           15 min  pass
  layout-victim_select        1 min  pass
  layout-mmu_top             12 min  pass
  signoff-link_bank          79 min  pass  SIGNOFF OPEN link_bank (not signed off): 26 passed; open: mu
  signoff-victim_select      67 min  pass  SIGNOFF PASS victim_select: 26 passed; not applicable: froze
  signoff-mmu_top            45 min  FAIL (137)
  flat-timing                 2 min  pass
  drop-sum                    1 min  FAIL (1)
  floorplan-link_bank         1 min  FAIL (1)

The scan shift and four-state runs of every level and the floorplan checks
of the selector and the top passed. The bank's run (L16) passed every check
but its mutant draw, the same draw as in L15 and M1, with the same seven
survivors (23 of 30; control 14 of 20, which passes), at +23.6 ps setup
(SS) and +10.8 ps hold (FF), a static drop of 0.59% and 47.29 mW. The bench
check gave ``bench_stretch_dequeue_rate=2`` and
``bench_one_bank_dequeue_rate=1.147``. The selector's run (V13) passed.

The top's sign-off step was killed by the kernel for lack of memory
(``Out of memory: Killed process ... (python3) ... anon-rss:18947496kB``)
45 minutes in, while the CI trial below ran beside it. Its bench,
coverage, netlist simulation, crossings, placement and mutant checks had
passed by then; the drop sum, which reads the top's drop, found no file.
Flat timing on the routed levels (F20) closed at +19.4 ps setup and +8.9 ps
hold, with every partition pin within its budget and the dequeue round trip
to ``u_bank0`` at +65.9 to +599.6 ps a stage.

Run C5 is ``.ci/run`` from a clean clone of commit 841a873 with an empty
``HOME``, started beside RS6's top run: 15 steps passed and the bank's
floorplan step failed as listed in ``signoff/pending``, in 69 minutes.

The top's sign-off step was started again alone at 14 threads, with the
same command and output folder, and ran 11,894 s (run T19). Every check
passed but ``levels``, since the bank's run is OPEN, and ``goals``, on the
listed pushout rate (0.266 against 1.0): setup +15.2 ps (SS), hold +9.0 ps
(FF), DRC on 437 windows and LVS clean, a static drop of 1.24% at bank 0's
supply pins, 208.7 mW with each bank at the 47.29 mW of L16 and the
selector at the 5.646 mW of V13, coverage 97.7% of lines and 96.3% of
branches, and mutants 26 of 30 and 16 of 20. The top synthesized to 32,618
cells. From the log::

  PASS  drc          3 of 3 items passed, 10347 s
  PASS  ir           2 of 2 items passed, 11330 s
  PASS  routing      6 of 6 items passed, 11894 s
  OPEN  levels       1 of 2 items passed, 0 s
  OPEN  goals        3 of 4 items passed, 0 s
  SIGNOFF OPEN mmu_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The summed drop (D6) then read at most 1.83% at bank 0 and 0.62% at the
selector, against 3%. The check lines of L16, V13 and T19 and the drop sum
are in the excerpts of run RS6 in the run records.
