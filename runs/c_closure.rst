Closure of the final layouts
============================

These runs take the design from the layouts of run R13 to the ones handed
off. The changes came from reports and failing tests: a pushout total
register for the workload's pushout figure, port registers and port buffers
held at the top, each register file macro on a clock buffer of its own, and
the bank's ingress hold. The flow now runs every stage at four threads whatever the
caller asks for.

Pushout figure
--------------

The workload read its pushout figure from 55 queue counters sampled one at a
time over about 540 cycles, which gave 0.969 against the goal of 1.0. The
register file now counts every pushed-out cell in PUSHOUTS_ALL, read at both
ends of the window. Run B6 (signoff --only bench on the top)::

  2500 cells pushed out in 2500 cycles
  FIGURE pushout_rate 1.0000

The workload also checks the total against the sum of the queue counters
once pushout is stopped, and that check failed on a copy of the RTL whose
total counts one cell twice.

Top outputs and clock leaves
----------------------------

The top laid out with the new register (run R14) met timing in the flow, and
flat timing failed on the ``egr_nonempty`` outputs (run F4, in the flat
timing record). Their registers are now placed beside the ports (run R15,
F5). The top's whole run T3 on that layout was stopped once the layout was
replaced; by then it had shown three faults::

  FAIL  slack        35 of 36 items passed
          fail pulse_width/func/SS: -0.001224 ns (at least 0), u_axi_register_file/alpha[30]$_SDFFE_PP1P_/CLK
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 17 pins over; worst u_axi_register_file/alpha[30]$_SDFFE_PP1P_/CLK 0.4474 ns (at most 0.32)
  FAIL  crossings    3 of 4 items passed
          fail other/rst_n: rst_n, aresetn: matches no crossing that an earlier entry has not taken

The leaf ``clknet_leaf_88_clk`` carried the clock pins of two counter macros
beside 16 register file registers, and slewed 447 ps. The clock tree script
then gave each macro a leaf of its own, and later a buffer of its own (see
below). The crossing entry for shift mode
matched nothing, because the command searches no crossings in that mode, and
was removed. T3's testbench results are not counted: its bench, gatesim,
coverage and mutant checks read a testbench that was being edited at the
time.

Run TS1 (``--only slack,electrical`` on the layout of run R16) passed slack
(36 of 36, setup +8.3 ps, hold +14.6 ps) and slew, and failed one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup repair in the place stage had removed the buffer of ``rst_n``. The top
now holds the net between each signal port and its buffer
(``KEEP_PORT_BUFFERS``), run R17.

Bank ingress hold
-----------------

A directed testbench case (a truncation mark at a full bank) stopped with
"request held 400 cycles without ready". Bank 0 had 12 ready entries and two
entries on chain 7, whose prefetch was full: the hold stayed up while any
chain held entries, the chain could pop only after allocation emptied its
prefetch, and the hold stopped allocation. Only chains that can still fill
their prefetch now count (commit e2bdd9a, run R16). The bank's repaired
setup slack fell from +7.1 ps to +4.9 ps, on the input path
``deq1_queue[0]`` to ``in_select[168]``.

Clock leaves and macros
-----------------------

The bank's whole run L3 (layout of run R16) passed every check it reached
but one, and was stopped with the top's run T4 by a restart of the shell
that had started both, before its mutants had finished::

  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 95.926 ps (at most 60), u_scheduler/g_macro[0].write_slot[12][9]$_DFFE_PP_/CLK; 240 of 14731 pins over
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed

The 240 pins sat on the eight leaves that also carried a macro's two clock
pins. Each macro now gets a buffer of its own beside its leaf buffer, on the
same parent net (commit ef33bdb, run R18), and no register clock pin of the
rebuilt bank is over 60 ps at TT in the flow's own timing. The bank's
repaired slack rose to +14.1 ps setup and +9.4 ps hold. Flat timing on the
layouts of R18 (run F8) reads +10.8 ps setup at SS and +8.9 ps hold at FF,
every partition pin within its budget, and clock skew across levels of
73.4 ps (SS) and 44.4 ps (FF); its least round-trip stage is the east
request register at +10.8 ps.

T4 (layout of run R17) passed lock, size, structure, design, equivalence,
crossings (3 of 3), rtl, bench (16 of 16), placement, gatesim (24 of 24)
and coverage. Its drc check stopped when the disk filled up under the run
(``Write error on file ... window271.gds (errno=28)``), and its grid check
failed at the same time on the supply pins of filler cells; neither result
is counted, and run T5 repeats both on the final layout.

Whole runs on the final layouts
-------------------------------

Run V3 (commit e6b7775) on the selector's layout, which every later change
left byte-identical::

  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  power        0 of 1 items passed
  OPEN  ir           0 of 1 items passed
  SIGNOFF OPEN victim_select (not signed off): 24 passed; open: power, ir

Setup +32.6 ps, hold +7.4 ps, lines 100%, branches 99.5%, mutants 27 of 30
(control 15 of 20). Power and drop still stop on the locked macro power
entry with sign-off 1.6d, as listed in ``signoff/pending``.

Run L4 (commit ef33bdb) on the bank's layout of run R18::

  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 0.92543 % (at most 1), 6.48 mV at clkbuf_macro_5
          drop/VSS 0.95057 % (at most 1), 6.65 mV at clkbuf_macro_1
  OPEN  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught
  SIGNOFF OPEN link_bank (not signed off): 26 passed; open: mutants

Setup +12.0 ps, hold +9.1 ps, 45.6 mW at TT on the workload (21.0 mW of it
the eight register file macros at their fixed figure, so an estimate), lines
95.1%, branches 93.1%, mutants 23 of 30 (control 15 of 20). One survivor
sits in the ingress hold change itself: with chains never counting, no run
fails, because the hold from the chains is never needed in the runs'
traffic.

Run T5 (commit ef33bdb) on the top's layout of run R18 passed lock, size,
structure, equivalence, design, placement, rtl, bench (16 of 16), gatesim
(24 of 24) and coverage, and failed the grid::

  FAIL  grid         6 of 7 items passed
          fail pins: 5435032 supply pins are on no net of their kind (global_connect ties
          cells that were added late): FILLER_0_10/VDD, FILLER_0_10/VSS, ...

The port buffer hold had held every port's net, VDD and VSS among them, and
a held net takes no new cell's supply pin. Only signal ports other than the
clocks are held now (commit 22286cc, run R19), and the top's VDD and VSS
connect every instance again. T5 was stopped there, and run T6 started on
the layout of R19.

Run T6 (commit 22286cc) on the top's layout of run R19 had passed, when
this record was written::

  PASS  grid         7 of 7 items passed, 960 s
  PASS  crossings    3 of 3 items passed, 1198 s
  PASS  mutants      2 of 2 items passed, 1216 s

as well as lock, size, structure, design, rtl, equivalence, coverage, bench
(16 of 16), placement and gatesim (24 of 24). Mutants: 26 of 30 caught,
15 of 20 in control logic. Later it passed electrical, parasitics, slack
(36 of 36), corners, power, clocks (16 of 16), constrained, exceptions, sdc,
LVS and macros, and failed the static drop::

  FAIL  ir           0 of 2 items passed, 4229 s
          fail drop/VDD: 4.8529 % (at most 2), 34 mV at u_bank2 (486.432, 287.044)
          fail drop/VSS: 4.9179 % (at most 2), 34.4 mV at u_bank0 (140.832, 78.692)

Read from the command's voltage file, the worst VDD drop at each partition's
supply pins is 15.7 mV (``u_bank0``), 30.5, 34.0 and 33.3 mV (``u_bank1`` to
``u_bank3``) and 0.09 mV (``u_select``); the median top cell sees 0.12 mV.
Above each bank the top's grid has 476 M6 to M7 vias, 136 to 140 M7 to M8
vias and 16 to 20 M8 to M9 vias, so a bank's 65 mA reaches the bump points
through about 16 strap crossings. A denser or wider M8 and M9 grid above the
banks is the next change, and has not been tried. DRC was still running
when this record was written.


Top static drop
---------------

The voltage file of T6 shows how the command feeds a partition: its whole
current enters at one node, which is joined to each of its M6 supply pins at
the x of the partition's centre. A bank's 65 mA therefore flows in along a
single line, 4.6 mA at each of its 14 VDD pins, and spreads from there
through short M6 segments to the nearest M7 vias, up the M7 straps to the
M8 rows (then 40 um apart) and along M8 to the M9 columns under the bumps.
Cells of the top right beside that line read 15 to 24 mV, cells 90 um to
either side under 1 mV. The bank whose centre lies under a VDD M9 column
(``u_bank0``) read half the VDD drop of the others.

OpenROAD's drop analyzer, run by hand on the top's floorplan alone with the
banks at the 45.63 mW of their own run, the register file macros at 2.5 mW,
the feed points of the configuration and the layer resistances of T6's
drop log, gave the same 4.85% as T6 on VDD. Each change below was judged that
way in about three minutes. These runs are design exploration only: their
script is not part of the project and cannot be repeated from it, and the
figures compare grids with each other, while the sign-off figure is the
whole run's.

=========================================================  =====  =====
Top grid                                                   VDD %  VSS %
=========================================================  =====  =====
M8 and M9 1.6 um, 40 um a rail (run R19)                   4.85   4.92
M8 2.0 um every 8 um, M9 as before                         2.32   2.41
M8 and M9 2.0 um every 8 um                                2.15   2.21
as above, M7 pairs astride each bank's centre line         1.26   1.70
M8 1.6 um every 5.714 um, M9 2.0 um every 8 um, pairs      1.17   1.20
as above, selector at 36.9 mW, no pairs over it            2.97   1.59
as above, pairs over the selector too (run R21)            1.39   1.63
=========================================================  =====  =====

M8 and M9 carry no signals, so the dense straps cost no routing. The M7
pairs keep 0.31 um of M6 between each feed point and a via of its net,
where the regular straps left up to 2.7 um. The selector's own run measures
no power, so T6 counted ``u_select`` at 0 W; the top's configuration now
gives it the flow's vectorless estimate, 36.9 mW at 10% input activity,
which is likely high for the workload. A first build of the dense grid
divided the integer bump pitch in Tcl and put the M8 straps 0.4 um apart
(72 spacing faults in the router's check); the pitches are computed in
floating point since commit 2c93fa3.

The top routed with 0 faults (runs R20 and R21). In R21 the flow's final
report reads -1.9 ps at the slow corner on ``scan_in[33]`` into
``u_bank1``, with all three corners loaded; the routed repair session at
that corner alone, like sign-off, reads +16.0 ps. Run TS2 (``--only
slack,electrical`` on R21) passed with +2.1 ps setup and +12.7 ps hold; its
two worst paths are scan inputs into ``u_bank2`` and ``u_bank1``, which the
functional constraints time at the main clock so that the flow also closes
shift. Flat timing F11 reads +8.8 ps setup and +8.9 ps hold with every
budget met.

Run T7 (commit 7eb3cc6) on the layout of R21 passed lock, size, structure,
equivalence, design, rtl, bench (16 of 16), gatesim (24 of 24), coverage,
grid, mutants, placement, power, macros, crossings and LVS, and both drop
items::

  FAIL  ir           2 of 3 items passed, 3682 s
          fail pending/*: nothing fails under the pending row mmu_top:ir: remove the row

It read 9.67 mV (1.38%) on VDD and 11.3 mV (1.62%) on VSS, the worst pin
being ``u_select`` on both nets; the banks' pins read 4.1 to 8.1 mV. The
row had been left in the configuration of that commit. T7 was stopped while
its DRC had done 172 of 437 windows, and run T8 started on commit 62d716a
without the row.

Run T8 (commit 62d716a, the same layout) passed every check of the top
itself, DRC included, and failed the check of its levels::

  PASS  slack        36 of 36 items passed, 1800 s
  PASS  ir           2 of 2 items passed, 2823 s
  PASS  lvs          7 of 7 items passed, 4195 s
  PASS  routing      6 of 6 items passed, 5125 s
  PASS  drc          3 of 3 items passed, 7576 s
          note: 623977 markers lie in 15 rules that stock blocks break too, and are not judged
  FAIL  levels       0 of 2 items passed, 0 s
          fail victim_select: no run of its own has judged this GDS; see 'signoff help levels'
          fail link_bank: .../s3_full_link_bank3/report.json says OPEN [open: listed at the block's level]
  SIGNOFF FAIL mmu_top (not signed off): 28 passed; failed: levels

Setup +2.1 ps, hold +12.7 ps, 233.3 mW at TT on the workload (each bank at
the 45.63 mW of its own run, the selector at its vectorless 36.9 mW and the
top's three register file macros at 2.5 mW each, so an estimate), static drop 1.38% on VDD and 1.62% on
VSS, bench 16 of 16, gatesim 24 of 24, mutants 26 of 30. The levels check
wants each partition's own run to say PASS on the same GDS. The bank's L4
judged the bank's present GDS and says OPEN (mutants), which leaves the top
open. The selector's GDS was streamed again after V3, so no run of the
selector had judged it; run V4 repeats the selector's whole run on it.

Run V4 (commit d26efe4, the testbench of M3) on the selector's present GDS::

  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  power        0 of 1 items passed
  OPEN  ir           0 of 1 items passed
  SIGNOFF OPEN victim_select (not signed off): 24 passed; open: power, ir

Setup +32.6 ps and hold +7.4 ps as in V3; power and drop still stop on the
locked macro power entry. Run TL1 (``--only levels`` of the top, after V4)
then reads both partitions as open, listed at their own level::

  OPEN  levels       0 of 2 items passed, 47 s
          fail link_bank: .../s3_full_link_bank3/report.json says OPEN [open: listed at the block's level]
          fail victim_select: .../s4_full_victim_select/report.json says OPEN [open: listed at the block's level]

So the top's own checks all pass on the layout of R21 (T8), and its verdict
follows its partitions: open while the bank's mutants and the selector's
`tool:` rows stay open.

Testbench
---------

Run M2 measured coverage and mutants with the directed cases for surviving
mutants (commit e42f289), before the ingress hold change and the truncation
mark case, which the hold stopped at that time:

=============  =======  ========  ===============  =================
Level          Lines    Branches  Mutants (of 30)  Control (of 20)
=============  =======  ========  ===============  =================
link_bank      95.1%    93.1%     22 (73.3%)       16 (80%)
victim_select  100%     99.5%     28 (93.3%)       17 (85%)
mmu_top        97.3%    95.9%     27 (90%)         15 (75%)
=============  =======  ========  ===============  =================

The survivors left at the bank need states that no run reaches (9 to 11
writes waiting in one macro, a freed entry reused within a queue's latency)
or change nothing that an output can show (an unused bit of the upper word's
write mask, an assignment that repeats the value already there). Their
reasons are in ``signoff/pending``.

Two directed cases were added later (commit ae819a3). The victims run ends
with a second truncation mark, on queue 37, after the drain of the first: a
dequeue puts a refill in flight two cycles before the end cell that a full
bank drops, and every cell must come back with its own flags. The free list
run ends with a fill in which a few queues own every entry of macro 7 in
bank 0, then frees only those entries and sends a burst of links that brings
macro 7's write queue to 12 entries before the last link of enqueue slot 0.
Run M3 measured them on every level (``--only
lock,design,bench,coverage,mutants``, on a branch commit with the same
testbench)::

  link_bank      OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught
  mmu_top        PASS  mutants  2 of 2 items passed
  victim_select  PASS  mutants  2 of 2 items passed

=============  =======  ========  ===============  =================
Level          Lines    Branches  Mutants (of 30)  Control (of 20)
=============  =======  ========  ===============  =================
link_bank      95.1%    93.1%     25 (83.3%)       16 (80%)
victim_select  100%     99.5%     27 (90%)         15 (75%)
mmu_top        97.3%    95.9%     26 (86.7%)       16 (80%)
=============  =======  ========  ===============  =================

The routed netlists of all three levels ran the new testbench in
``--only gatesim`` runs (commit d654c42): 24 of 24 items passed at each.

The new cases catch sublist_table.sv:791 (row 37) and link_scheduler.sv:338
(macro 7). The second catches it only through a stale slot of the write
queue, whose content comes from the bench's random start state, so the
catch depends on that start. While looking for traffic that shows
free_list.sv:396, a burst of 28 single-cell links into bank 0, with every
free entry of the bank on chain 7 and that chain's prefetch full, ran the
design itself out of entries (``free_list.sv:442 ... no entry to
allocate``): with the prefetch full the chain does not count as behind, so
the ingress hold stays low while the recycle queue and the prefetch drain
faster than the chain refills. That probe is not in the bench, because it
fails on the design; the weakness is listed in the README.
