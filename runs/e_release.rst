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

Recorded figures and the bank's release run
-------------------------------------------

``signoff run --release`` compares each level's main figures with the
recorded ones and refuses ``--record``, so the top's figures were recorded
first, in a run of their own on the build of RS1 (run T12, ``signoff run
signoff/mmu_top.toml --record --only bench,size,placement,routing,power,timing
-j 8`` with the partitions' runs of RS1 as its levels). It passed the 13
checks it ran, and wrote the top's 19 figures into the run table (commit
4686015): setup +20.2 ps at SS (``scan_in[46]`` to ``u_bank2/scan_in[6]``,
functional timing), hold +13.4 ps at FF (``u_queue_table/increment_share[14]``
to ``increment_share[7]``'s scan input), 202.8 mW on the workload with the
partitions at the power of their own runs (45.84 mW a bank, 5.75 mW the
selector), 435,237 um of wire, 33,422
cells, 0 router violations, opens or shorts, and 9 cycles in the testbench.
The clock tree reached the top's sinks in 514 ps with 60.8 ps of skew, and
the port registers' skew was 26.1 ps (limit 42.55 ps). The output ports had
+120.4 ps of setup slack. The run's reports were lost with the machine it
ran on; the figures above are those of the run table and of the notes taken
from its report at the time.

The bank's ``signoff run --release`` on the same build (run L10, commit
30afdfe's pending list and table)::

  SIGNOFF PASS link_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its record check at 20 of 20 figures and the figures of L9. The top's
``--release`` run on the build of RS1 (T13, commit 4686015) was stopped
after about twenty minutes when the machine was restarted, and has no
verdict.

Second release run
------------------

Run RS2 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit ed7b448 with an empty build folder, so that every level's run is the
command's release run: a whole run, the comparison with the recorded
figures and nothing left pending. ``make signoff`` now runs its steps three
at a time (commits 78d1233 and ed7b448): the partitions' layouts together,
each partition's run as soon as its layout is done (the bank at six
threads, the selector at three), and the top's run, at fourteen threads,
once both partitions' runs have ended, since its levels check reads them.
The layouts' sources are those of commit b0638f5. Each level's layout took
two to five minutes, and flat timing gave F14's figures exactly (run F15:
+15.8 ps setup at SS, +8.9 ps hold at FF, skew across levels 65.5 ps and
33.4 ps, every partition pin within its budget, round-trip stages to
``u_bank0`` from +68.7 ps to +583.1 ps).

The bank (run L11, 40 minutes)::

  PASS  ir           2 of 2 items passed, 2198 s
  PASS  mutants      2 of 2 items passed, 2374 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS link_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The selector (run V9, 26 minutes)::

  PASS  mutants      2 of 2 items passed, 1538 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS victim_select: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both record checks found every figure equal to the recorded one (RS1's), so
the rebuilt layouts measure as those of RS1.

The top (run T14, 105 minutes at fourteen threads, with L11 and V9 as its
levels)::

  PASS  mutants      2 of 2 items passed, 626 s
  PASS  slack        36 of 36 items passed, 1454 s
  PASS  power        4 of 4 items passed, 2064 s
  PASS  ir           2 of 2 items passed, 3446 s
  PASS  lvs          7 of 7 items passed, 4359 s
  PASS  clocks       16 of 16 items passed, 4613 s
  PASS  routing      6 of 6 items passed, 5374 s
  PASS  drc          3 of 3 items passed, 6255 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the summary of ``make signoff``::

  layout-link_bank            5 min  pass
  layout-victim_select        2 min  pass
  layout-mmu_top              4 min  pass
  signoff-link_bank          40 min  pass  SIGNOFF PASS link_bank: 29 passed; ...
  signoff-victim_select      26 min  pass  SIGNOFF PASS victim_select: 28 passed; ...
  signoff-mmu_top           105 min  pass  SIGNOFF PASS mmu_top: 30 passed; ...
  flat-timing                 1 min  pass
  drop-sum                    1 min  pass
  (scan shift, four-state and floorplan steps of each level: pass)
  0 steps failed

``make signoff`` took 163 minutes from start to end. The check lines and
verdicts of the three runs, the drop sum and the whole summary are in
``runs/rs2_signoff_excerpt.txt``. The top's run is the first to reach a
verdict on the final top layout; T10, T11 and T13 had ended without one.

Its figures, beside the partitions' (L11, V9 and T14):

=============  ========  ========  =========  ======  =====  ========  =======  =======
Level          Setup SS  Hold FF   Power TT   Drop    Lines  Branches  Mutants  Control
=============  ========  ========  =========  ======  =====  ========  =======  =======
link_bank      +7.0 ps   +9.4 ps   45.84 mW   0.54%   95.3%  93.3%     26/30    16/20
victim_select  +32.6 ps  +7.4 ps   5.75 mW    0.39%   100%   99.5%     27/30    15/20
mmu_top        +20.2 ps  +13.4 ps  202.76 mW  1.20%   97.4%  95.9%     26/30    16/20
=============  ========  ========  =========  ======  =====  ========  =======  =======

The bank's control draw counts 16 of 20 caught in L11, one more than in L9
on the same sources; L9's mutant list was not kept, so the two draws were
not compared. The top's power counts each bank at the 45.84 mW and the selector at the
5.75 mW of their own runs (189.1 mW in all). Of the other 13.7 mW, the
top's own cells draw 5.8 mW (2.29 mW in the clock tree, 2.71 mW sequential,
0.77 mW combinational) and its three register file macros 7.9 mW. The top's drop is 1.163% on VDD
(8.14 mV, at ``u_bank3``'s supply pins) and 1.198% on VSS (8.38 mV, at
``u_bank0``'s), against its 2% share. DRC ran its 258 rules on 437 of the
die's 2,183 windows with 0 violations; the tracing LVS found 0 shorts and 0
of 43,563 nets open. The port registers' clock skew was 26.1 ps at SS (limit
42.55 ps) and the clock slew at most 31.6 ps.

What limits each level
~~~~~~~~~~~~~~~~~~~~~~

Read from the timing reports of L11, V9 and T14 (worst path of every group,
functional mode):

=============  =====  ========  =====================================================================
Level          Check  Slack     Path
=============  =====  ========  =====================================================================
link_bank      setup  +7.0 ps   ``push_queue[1]`` to ``in_select[0]``
link_bank      hold   +9.4 ps   ``u_walker/walk_depth[6]`` to ``g_refill[0].u_buffer/held[1][31]``, scan input
victim_select  setup  +32.6 ps  ``alpha_q[7]`` to ``u_threshold/past_limit[27]``
victim_select  hold   +7.4 ps   ``u_admission/dec0_select[4]`` to ``u_occupancy/g_queue[44].bank[0]``, scan input
mmu_top        setup  +20.2 ps  ``scan_in[46]`` to ``u_bank2``'s ``scan_in[6]`` pin, functional timing
mmu_top        hold   +13.4 ps  ``u_queue_table/increment_share[14]`` to ``increment_share[7]``, scan input
=============  =====  ========  =====================================================================

At the top the worst setup path is a scan input timed in functional mode
against the port's budget (in shift mode the same input has +7.37 ns). The
worst register-to-register path of the top's own logic is the queue table's
share increment into a queue's count, ``u_queue_table/increment_share[10]``
to ``g_row[23].count[3]``, at +22.7 ps; flat timing (F15) finds the same
path as its worst, at +15.8 ps, with the clock arrivals of every level
propagated together. Every hold minimum sits on a scan input, where the
shift path from one flop to the next has no logic.

Drop shared between levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop-sum step of ``make signoff`` (run D1) adds, for each partition
instance, the top's worst drop at its supply terminals to the partition's
own worst drop, against the specification's 3%::

  instance   level           top VDD  top VSS    own    sum
  u_bank0    link_bank        0.581%   1.198%  0.54%  1.74%  pass
  u_bank1    link_bank        1.109%   0.778%  0.54%  1.65%  pass
  u_bank2    link_bank        1.153%   0.780%  0.54%  1.69%  pass
  u_bank3    link_bank        1.163%   0.827%  0.54%  1.70%  pass
  u_select   victim_select    0.217%   0.254%  0.39%  0.64%  pass
  limit 3.0% of 0.7 V; 0 of 5 over it

At the selector the worst node is 0.39% in its own run (V9) and 0.25% at
its terminals in the top's (T14), 0.64% in all. The largest sum is 1.74%,
at bank 0. The script was run once more (run D2) on a copy of the top's
voltages in which the selector's VDD terminal was set to 0.680 V, and
failed as it should::

  u_select   victim_select    2.857%   0.254%  0.39%  3.25%  FAIL
  limit 3.0% of 0.7 V; 1 of 5 over it

exiting with status 1.

Layout pictures
~~~~~~~~~~~~~~~

``make readme-picture`` on the build of RS2 drew the three levels' pictures
again; each is byte-identical to the one in ``runs/``, which were therefore
drawn from the same final layouts.

Hand-off from the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the build of RS2 (run H3, commit ed7b448) wrote the 41
views of the three levels and their manifest, which names commit ed7b448
with a clean checkout::

  41 views of link_bank victim_select mmu_top in build/handoff, commit ed7b4484f4ce (clean)
  pin orders against build/mmu_top/final.def: west 54 pins, east 120 pins, 0 differences

The plain-constraint comparison was then run on the same build (run H4,
``make handoff-timing``). It fails on 7 of its 108 rows, where H1, on an
earlier layout of the top, failed on 2::

  mmu_top.func.slow          min  outputs    120.614    57.517  63.097  DIFFERENT: u_axi_register_file/s_axi_bresp[1]$_DFFE_PP_ to s_axi_bresp[1], +28.864 ps  (u_dequeue_front/egr0_rsp_valid$_SDFF_PP0_ to egr0_rsp_valid)
  mmu_top.shift.fast         max  all       7667.749  7667.692   0.057  DIFFERENT: u_bank2 to scan_out[41], +0.057 ps  (scan_in[46] to u_bank2)
  18 runs, 7 differences

The cause is the one H1 found. An output delay with a reference pin gets
reconvergence credit for the clock path its launching register shares with
the reference register, and the plain files, which write the budget as a
number, give none. At the top's hold check that credit is 63.1 ps on the
``aclk`` outputs at SS, whose tree runs through the delay buffers, against
a few picoseconds on the ``clk`` outputs, so under the plain constraints an
AXI write response becomes the worst output path in place of an egress
response; the same happens in both modes at all three corners (six rows).
The seventh row is shift mode at FF, where two setup paths 0.06 ps apart
change places. Inputs and register paths agree in every session, and no
plain slack is negative (the least is +4.2 ps, bank hold). The pending row
for ``make handoff-timing`` now gives these figures.

CI trial
~~~~~~~~

A trial of ``.ci/run`` from a clean clone of commit ed7b448 with an empty
``HOME``, at its own settings (three steps of five threads) and with nothing
else running (run C1), passed in 1,464 s::

  signoff-link_bank              11 min  pass
  signoff-mmu_top                13 min  pass
  early-link_bank                 9 min  pass
  early-mmu_top                  10 min  pass
  0 failed steps are listed as pending
  16 passed, 0 failed
