Allocation hold rework
======================

The bank's allocation hold was changed after the RTL freeze, because a
directed case ran a bank out of entries. This record follows that change from
the failing case to the new layouts, together with the other work of the same
pass: the frozen outline in the floorplan scripts, a stream-out that repeats
byte for byte, and the selector's power and drop in the sign-off command.

Failing case
------------

Run B7 (commit 2772086) is the testbench with a new case at the end of the
free list run. Every free entry of bank 0 sits on macro 7's chain, whose
prefetch is full, with fewer than 24 entries ready, and 28 queues then send
one single-cell packet each into bank 0. On the frozen RTL the chain did not
count as behind, so the ingress hold stayed low, and the bank ran out of
entries on the 16th link::

  allocation hold: 28 links into bank 0 from cycle 10821
  %Error: free_list.sv:442: Assertion failed in mmu_tb.dut.u_bank0.u_free: no entry to allocate

The other eleven runs passed. The run stood in ``signoff/pending`` at every
level until the fix (commit d3b96d0).

Fix and review
--------------

The hold again counts every chain that holds entries. While it is up, one
chain at a time whose prefetch is full goes on popping into the recycle FIFO,
so the ready count rises to 24 or the chains empty, and the hold falls
without any allocation. This keeps the case that showed the earlier deadlock
(a chain behind a full prefetch holding ingress while egress was idle)
passing, in the victims run.

The rule was then read by a reviewer with no part in it (design review,
review of the ingress allocation hold). Of its four cases, three were fixed
in the same commit (fb26520): appends wait for 26 ready entries, since an
append just after a spill raised the hold again every eight cycles while
idle (H1); both entries of a cycle may come from one prefetch, since the last
entries of a bank in one prefetch served only one link a cycle and the
second link found no entry, in the frozen RTL too (H3); and the recycle
FIFO's level derivation counts a spill in flight (H4). The rate limit of one
spill at a time (H2) was left, for the reason given in the review.

Run B8 (``--only design,bench`` on the fixed RTL, out folder s_bench_fix3)
passed the free list run with the new case. The victims run then stopped on
its own precondition::

  BENCH FAIL cycle 15692: bank 1 holds 2047 cells, not full

The bench model accepted a start cell that admission dropped while the case
filled bank 1; the hold timing had moved that packet's decision. A first
version of the fix, without the append level and the second prefetch pick
(out folder s_bench_fix1), had passed every run. The fill was then changed
to keep a margin of one entry per queue in the other banks (commit
ecd08fc), since the dropped start cell had met the headroom test when bank 0
ran out one entry before bank 1, and directed cases for H1 and H3 were added
to the free list run with a rule in the bench that an ingress ready lowered
while every link is idle returns within 106 cycles (commit 5847927). H3
fails on the frozen free list with no entry to allocate, and the idle rule
fails on a free list whose appends do not wait for 26 ready entries. All
twelve runs pass on the fixed RTL.

Outline of the RTL freeze
-------------------------

The floorplan scripts now take the frozen outline (``DIE_WIDTH`` and
``DIE_HEIGHT`` in each level's settings) instead of sizing the core from the
synthesized area, and the floorplan check holds the die and the settings to
it and reports the utilization inside it. The selector, rebuilt with the
change, gave the same final DEF as before. A copy of its settings with a
height of 76.68 um failed the check::

  FAIL  DIE_WIDTH x DIE_HEIGHT 95.04 x 76.68 um is the frozen outline 95.04 x 76.14 um

Stream-out
----------

The GDS writer now leaves the time stamps of the library and structure
records at zero. Run G1 streamed the selector's unchanged layout twice: both
files had the MD5 sum 0e0b050e33f51b988ec4f893d0f39cd8, and their BGNLIB and
BGNSTR dates are all zero. The top's levels check can therefore keep matching
a partition's whole run after the partition is streamed again.

Selector power and drop
-----------------------

The locked limits no longer give the register file macro a power at the
selector, and run V5 (``--only power,ir`` on the selector's layout, commit
963a02d) measured both in the sign-off command for the first time::

  PASS  power        3 of 3 items passed, 333 s
  PASS  ir           2 of 2 items passed, 406 s
  figures: power_mw=5.7495 ... ir_drop_pct=0.3889 ir_drop_mv=2.722

The selector takes 5.75 mW on the workload (1.89 mW of it in the clock), and
its worst static drop is 0.39% against its 1% share, so its grid was left as
it is. The flow's own vectorless estimate, at 10% input activity, had read
36.9 mW and 1.43%. The pending rows for the selector's power and drop and the
vectorless stand-in were removed, and the top now counts the selector at its
own run's power.

New layouts
-----------

The bank was laid out again on the fixed RTL (run R22) and the top on the new
bank (run R23). Figures are the flow's own final reports, with the SPEF read
after the constraints.

=============  ============  ==========  ==========  ======  ============
Level          Setup SS      Hold FF     Router DRC  SLVT    Cell area
=============  ============  ==========  ==========  ======  ============
link_bank      +0.3 ps       +9.8 ps     0           6.8%    17,866 um2
mmu_top        +15.6 ps      +12.4 ps    0           7.2%    126,798 um2
=============  ============  ==========  ==========  ======  ============

The bank's floorplan utilization in the frozen outline is 63.0% (62.5%
before the change). Its worst setup path is an input budget path,
``deq1_queue[0]`` into ``in_select[190]``, which carries four hold buffers
because the input's minimum delay is counted from the mean clock arrival.
Run L5 (``--only slack,electrical``) read the bank at +4.6 ps setup and
+9.5 ps hold, 36 of 36 items, and electrical 13 of 13.

Flat timing on the new layouts (run F12, ``make flat-timing-mmu_top``)::

  slow worst setup slack 15.6 ps
  fast worst hold slack 8.9 ps
  clk skew across levels 59.9 ps (SS), 29.9 ps (FF)

Every partition pin is within its budget, and every stage of the dequeue
round trip to ``u_bank0`` has positive slack, the least +18.2 ps at the east
edge's request register.

Top layout checks
-----------------

Run T9 ran every check of the top that does not depend on the testbench or on
the partitions' whole runs (``--only`` all but bench, coverage, mutants,
gatesim and levels) on the layout of R23, in two hours and ten minutes. Every
check it ran passed, DRC on 437 windows and LVS among them, with setup
+18.6 ps at SS and hold +12.3 ps at FF, except two that need the rest::

  ERROR goals        1 of 5 items passed
          error bench_enqueue_rate: this run measured no figure bench_enqueue_rate
  FAIL  record       13 of 14 items passed
          fail power_mw: 13.787, recorded as 233.3 (within 4.67)

The power of 13.8 mW counts the partitions at nothing, since no whole run of
theirs had been made on this machine for the command to take their power
from, so the drop of 1.30% that T9 measured is not the top's figure. Both
are measured again once the partitions' whole runs exist.

Partition whole runs
--------------------

Run L6 (bank, commit 2e3ee9d, layout of R22) passed 27 checks, bench,
coverage, mutants, gatesim, DRC, LVS and slack (+4.6 ps, +9.5 ps) among them,
and failed two::

  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 1.1104 % (at most 1), 7.77 mV at clkbuf_macro_2 (63.342, 33.75)
  FAIL  record       19 of 20 items passed
          fail wire_length_um: 8.9324e+05, recorded as 8.6032e+05 (within 1.72e+04)

The record table now holds L6's figures; the drop stands in the pending list.
Run V6 (selector, same commit) passed 27 checks, power, drop, gatesim 24 of
24 and mutants among them, and failed only record, because the table has no
power figure of the selector yet. The top's remaining checks (bench,
coverage, mutants, gatesim, levels, and power and drop with the partitions'
measured power) were not run.
