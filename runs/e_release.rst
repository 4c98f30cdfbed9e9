Top mutants, macro clock buffers and the release run
====================================================

This record covers the last closure pass: a testbench case for the top's
mutants, the bank's static drop at the register file clock buffers, and the
run of ``make signoff`` from a clean checkout on which release 1.0 rests.

Top mutants
-----------

The CI run on commit ad2fe0c failed on the top's mutants, and run M4
(``--only lock,design,bench,coverage,mutants`` on that commit) gave the same
figure::

  FAIL  mutants      1 of 2 items passed, 1116 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The RTL change of the allocation hold rework had changed the draw. The five
survivors of the general draw were read in the RTL.

* Survivor 13, bank 2's refill landing buffer of lane 1 with bit 0 of its
  head stuck at 1, misreads a landing only when two landings are held at
  once. A probe counted the held landings in every run: only the collide run
  ever held two, once, in bank 0. A landing is held while its queue has an
  operation in the same cycle, so two are held when a queue's sub-list has
  operations in two cycles running while the next landing of the lane
  arrives. The collide run now has twelve short bursts in which three deep
  queues take a cell on each ingress link and give one to each egress link
  every cycle, each link naming them in turn, and macro rounds limited to the
  upper or lower four macros of a bank. Landings are then held two deep in
  several banks and lanes, bank 2's lane 1 among them, and the mutant,
  written into a copy of the RTL, fails the run with cells lost while
  no pushout can run. All twelve runs pass on the design.
* Survivor 28 is equivalent. It inverts one select bit of the row read of
  refill landing 0 in bit 47 of the row, which is in ready slot 1, and that
  landing reads only the count and control groups, so the bit is masked out
  in the same expression.
* Survivor 1 lets a mark in bank 2 raise the bank's enqueue response. The
  queue table counts a response only with its ready bit, which a mark never
  sets, and the crossbar reads the response of the bank that took its link.
  The victims run was tried once with its mark moved into bank 2 (which no
  run marks otherwise), with the mutation written into a copy of the RTL,
  and it passed. The
  mutant also flags an overflow when bank 2 has no entry at the mark, which
  needs bank 2 and the bank after it both full while a packet is open into
  bank 2. No run builds that state, and that case was not added.
* Survivor 7 holds bit 4 of the walk turn at 0, which changes the order in
  which queues waiting for a walk are taken when the queue after the last
  walked one has bit 4 set and another queue waits below it. The outputs
  show the order only when an arrival finds a victim between the two walks.
  No case was written for it.
* Survivor 10 starts bank 3's walk from the count left by earlier walks
  instead of the sub-list's count. Read from the RTL, that count never rises
  again after power-up, so the walk that the walks run places one step deep
  in bank 3 is cut short only if the register powers up at 0 or 1. No case
  was written for it.

The control draw's survivors (94, 97, 103 and 108) were not read, since that
draw is over its bar. Run M5 on commit 163e6fb::

  PASS  bench        16 of 16 items passed, 178 s
          note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 262 s
  PASS  mutants      2 of 2 items passed, 1105 s

The top now catches 26 of 30 (16 of 20 in control logic). The runs take 61 s
instead of 45 s, and the mutant check took 1105 s against 1116 s before.

Bank drop at the macro clock buffers
------------------------------------

Run L7 (``--only power,ir`` on the bank's layout R22, commit 467ff47) gave
the figure of L6 again::

  PASS  power        3 of 3 items passed, 2810 s
  OPEN  ir           1 of 2 items passed, 3280 s
          fail drop/VDD: 1.1104 % (at most 1), 7.77 mV at clkbuf_macro_2 (63.342, 33.75)

Its voltage file shows where the drop builds up. Every point over 5 mV lies
in the row of the macro clock buffers, in the channels beside the macros.
There, the rails stop at the macro halo and reach an M5 strap only on the
other side, 3.4 um away. Along that stub the drop climbs from 1.7 mV at the
strap to 7.7 mV at the macro edge, where the BUFx12f that drives the macro's
clock pins sits:

=================  ==========  ===========
x (um), y 33.75    VDD drop    Place
=================  ==========  ===========
66.15              2.18 mV     strap
64.53              5.32 mV     rail stub
63.34              7.77 mV     clkbuf_macro_2
=================  ==========  ===========

The clock tree step placed each macro's buffer at its clock pin and left the
legalizer to find a site, so it landed on the stub. It now places the buffer
in the rows just past the macro's nearer end (commit 3a73572), where the
rails are fed from straps on both sides, 3.5 um from the pin. Run R24 laid
the bank out again with it, and run R25 the top on the new bank:

=============  ============  ==========  ==========
Level          Setup SS      Hold FF     Router DRC
=============  ============  ==========  ==========
link_bank      +3.7 ps       +8.9 ps     0
mmu_top        +15.1 ps      +13.3 ps    0
=============  ============  ==========  ==========

The buffers now sit at y = 37.26 um, above the macro row. As a first look,
the command's own drop script of L7 was run once more on the new layout's
database with L7's instance power: the worst point fell to 3.79 mV (0.54%),
at clkbuf_macro_6. The grid was left as it is. The figure of record is the
command's run on the new layout (below).

Selector input budget
---------------------

Flat timing on R24 and R25 (run F13, ``make flat-timing-mmu_top``) closed
at +15.1 ps setup and +8.9 ps hold, but failed one partition budget::

  FAIL u_select: 1 of 249 boundary pins over their budget
  u_select budgets over 249 pins: top side of inputs 510.9 ps (budget 500.0) at u_select/alpha[9], ...

The top registers the configuration once more on its way to the selector, so
that the copies can sit beside the selector's pins. The placer had left them
beside the register file in the north-west corner, about 290 um away, and
alpha[9] crossed that distance through seven buffers. The selector's side of
the path had 72 ps of slack, so the top's own timing, which sees the
selector through its timing view, passed. The top's placement now holds
every register that feeds a partition input and matches
``PARTITION_REGISTERS`` (alpha, headroom and the pushout enable, 44
registers) just outside the partition, level with its pin (commit b0638f5).

Run R26 laid the top out again with it, on the bank of R24: +15.1 ps setup
at SS, +13.5 ps hold at FF, no router violation. Flat timing F14 on R24, R26
and the selector::

  slow worst setup slack 15.8 ps
  fast worst hold slack 8.9 ps
  clk skew across levels 65.5 ps (SS), 33.4 ps (FF)
  u_select budgets over 249 pins: top side of inputs 434.3 ps (budget 500.0) at u_select/walk2_depth[10], ... 0 over

Every partition pin is within its budget, and the stages of the dequeue
round trip to ``u_bank0`` have from +68.7 ps (east edge request register) to
+583.1 ps of setup slack at the slow corner.

Run L8 (``--only power,ir`` on R24, with the sources of commit 3a73572 and
the pending list of commit 467ff47, which still held the bank's drop row)::

  PASS  power        3 of 3 items passed, 2742 s
  FAIL  ir           2 of 3 items passed, 3139 s
          fail pending/*: nothing fails under the pending row link_bank:ir: remove the row
  figures: power_mw=45.836 ... ir_drop_pct=0.5416 ir_drop_mv=3.791

The drop is 0.54% against the bank's 1% share, at clkbuf_macro_6, and the row
was removed from the pending list (commit 91ff506). The bank's power on the
workload is 45.84 mW, 21.04 mW of it the eight register file macros.

Release run
-----------

Run RS1 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone
of commit b0638f5, with an empty build folder. It rebuilt every level; the
final DEF and GDS of each level were byte-identical to those of R24, R26 and
the selector's earlier layout, on which F14 was run. ``--record`` wrote each
level's main figures into the clone's run table, whose rows were then
committed, so the record check reads those figures as recorded.

The bank (run L9)::

  PASS  slack        36 of 36 items passed, 1660 s
  PASS  mutants      2 of 2 items passed, 3669 s
  PASS  power        3 of 3 items passed, 3898 s
  PASS  ir           2 of 2 items passed, 4161 s
  SIGNOFF PASS link_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The selector (run V7)::

  SIGNOFF PASS victim_select: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============  ========  =======  ========  =====  =====  ========  =======  =======
Level          Setup SS  Hold FF  Power     Drop   Lines  Branches  Mutants  Control
=============  ========  =======  ========  =====  =====  ========  =======  =======
link_bank      +7.0 ps   +9.4 ps  45.84 mW  0.54%  95.3%  93.3%     26/30    15/20
victim_select  +32.6 ps  +7.4 ps  5.75 mW   0.39%  100%   99.5%     27/30    15/20
=============  ========  =======  ========  =====  =====  ========  =======  =======

Both partitions' runs passed every check they hold. The selector's
``signoff run --release`` on the same build and the recorded table (run V8)
gave::

  SIGNOFF PASS victim_select: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run (T10) was stopped 25 minutes in, during its mutant check, by
the machine's memory limit, after eight checks had passed (size, structure,
design, equivalence, rtl, bench, coverage and gatesim)::

  PASS  gatesim      24 of 24 items passed, 882 s
  Killed

The kernel log names the sign-off process, at 20 GB, as the one it stopped.
A trial of the CI script ran on the same machine at that time (below), which
is why the memory ran out. ``make signoff`` went on with the project's own
scripts, and its summary reads::

  signoff-link_bank          70 min  pass  SIGNOFF PASS link_bank: 28 passed; ...
  signoff-victim_select      25 min  pass  SIGNOFF PASS victim_select: 27 passed; ...
  signoff-mmu_top            25 min  FAIL (137)
  flat-timing                 1 min  pass
  scan-shift-link_bank        1 min  pass
  scan-shift-victim_select    1 min  pass
  scan-shift-mmu_top          1 min  pass
  xcheck-link_bank            1 min  pass
  xcheck-victim_select        1 min  pass
  xcheck-mmu_top              1 min  pass
  floorplan-link_bank         1 min  pass
  floorplan-victim_select     1 min  pass
  floorplan-mmu_top           1 min  pass
  1 steps failed

Flat timing in RS1 gave the figures of F14 exactly. The scan shift passed
through 20 chains of the bank, 8 of the selector and all 96 of the top
(longest 737 flops, no chain failed), and the four-state runs left no
control output unknown at any level. The floorplan check read 63.0% and
59.4% floorplan utilization in the frozen outlines and an SLVT share of 8.6%
(bank), 12.8% (selector) and 11.4% (top).

The top's whole run was started again on the same build with fourteen
threads and nothing else running (run T11), with the partitions' runs of RS1
as its levels. It passed every check it reached in 80 minutes, and was
still in its power and DRC checks (136 of the top's DRC windows done) when
the session's time ran out, so it has no verdict::

  PASS  size         2 of 2 items passed, 147 s
  PASS  structure    7 of 7 items passed, 155 s
  PASS  design       14 of 14 items passed, 193 s
  PASS  equiv        6 of 6 items passed, 219 s
  PASS  bench        16 of 16 items passed, 327 s
  PASS  coverage     3 of 3 items passed, 444 s
  PASS  rtl          7 of 7 items passed, 463 s
  PASS  gatesim      24 of 24 items passed, 522 s
  PASS  grid         7 of 7 items passed, 1530 s
  PASS  mutants      2 of 2 items passed, 1977 s
  PASS  placement    4 of 4 items passed, 2419 s
  PASS  crossings    3 of 3 items passed, 4506 s

Not reached: macros, routing, LVS, power, drop, DRC, corners, parasitics,
slack, clocks, electrical, constraint checks, levels, goals and record. On
the previous layout of the top (T9) the same layout checks took two hours
and ten minutes, DRC on 437 windows the longest of them.

Because the top's run did not finish, its power and its static drop on the
final layout, with the partitions at their measured power, are not known,
and so neither is the drop at the selector's worst node at the top. The
selector's own worst drop is 0.39% (V7); at the top the last figure is
1.30% on the previous layout with the partitions counted at nothing (T9).

Hand-off and CI trial
---------------------

``make handoff`` on the final layouts (run H2, from a build of commit
b0638f5's layout sources) wrote 41 views of the three levels with their
manifest, and the pin-order check read 54 west and 120 east pins with 0
differences from the routed top. The plain-constraint comparison of H1 was
not run again.

A trial of ``.ci/run`` from a clean clone of commit f15c739, with an empty
``HOME`` and two steps of three threads (``CHECK_JOBS=2 CHECK_THREADS=3``),
passed all 16 steps in 5,116 s, beside RS1::

  signoff-link_bank              28 min  pass
  signoff-victim_select          21 min  pass
  signoff-mmu_top                29 min  pass
  early-link_bank                22 min  pass
  early-mmu_top                  22 min  pass
  equiv-mmu_top                   2 min  pass
  16 passed, 0 failed

The last CI run on record, at three steps of five threads, took 1,675 s.
