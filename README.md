# Cornetfish-MMU

Cornetfish-MMU is the cell-link and pushout manager of one switch pipe. It
keeps the pointers of the pipe's 8,192-cell buffer: it links arriving cells
into per-queue lists striped over four link banks, returns queue heads to two
egress links, and pushes out tail packets of lower classes when the buffer
fills. It runs at 1.175 GHz (851 ps) on ASAP7, with two hardened partitions
(`link_bank`, placed four times, and `victim_select`) and 35 SRAM macros.

![Routed top level](runs/mmu_top_final.png)

The specification is in `doc/` (start with the Cornetfish-MMU specification
and the interface description), and chip integration starts from the
integration reference. The RTL is frozen (specification, RTL freeze); the
allocation hold of the bank was changed after the freeze for a failing
testbench case (run B7), and after release 1.0 the reset timing of every
level, the bank's link writes and its refill read hold were changed for
failing testbench cases (runs B9 and B10, record of the reset and write
queue repairs). The refill read hold was then changed again, with refill
read queues of 32 entries, for a failing case of dequeues in stretches to
one bank (run B12, record of the refill hold for stretches to one bank).
The bank and the top were laid out again from that RTL, in one new layout
run each (R33, R34); the selector's sources have not changed since its
layout of commit 2422d27. No ECO script or patch serves the current
layouts.

The design is not signed off. Run RS6 (`make signoff SIGNOFF_ARGS=--record`
on commit dae10ed, with the top's sign-off step run again alone after the
first was killed for lack of memory) gave SIGNOFF PASS at `victim_select`
(V13) and SIGNOFF OPEN at `link_bank` (L16) and `mmu_top` (T19). The bank's
one open check is its mutant check: 23 of 30 mutants were caught against
85%, while the control draw passes with 14 of 20; a testbench case added
after RS6 raises the same draw to 25 of 30 in the command's mutant check of
the bank alone (run M7, commit 3701d84), still short of 26. The top passed
every check but `levels`, which is open while the bank's run is, and
`goals`, on the listed pushout rate. Of the project steps of RS6, flat
timing with the dequeue round trip stage by stage (F20), the static drop
summed across levels (D6), the scan shift and four-state runs of every
level and the floorplan check of the selector and the top passed. The
bank's floorplan check fails on its utilization: 66.1% in the frozen
outline, against 62% within 3 points, since the deeper refill read queues
added cells. The misses stand in `signoff/pending` with their figures.

## Targets and results

Each figure names the run that gave it and the commit of its sources; the
runs are listed in `runs/runs.rst`, and the records in `runs/` give the
report lines. Figures at the slow corner and all power and drop figures rest
on the abstract SRAM models (a typical-only timing view, 2.5 mW per macro)
and are estimates in that respect.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 851 ps, setup slack >= 0 | link_bank +23.6 ps, victim_select +32.6 ps, mmu_top +15.2 ps | L16, V13, T19 (dae10ed) |
| Hold at FF | slack >= 0 | link_bank +10.8 ps, victim_select +7.4 ps, mmu_top +9.0 ps | L16, V13, T19 (dae10ed) |
| Flat timing across the hierarchy | closes with extracted parasitics | setup +19.4 ps (SS), hold +8.9 ps (FF), every partition pin within its budget | F20 (dae10ed) |
| Clock skew across levels | reported | 64.8 ps at SS, 36.1 ps at FF; `clk` arrival 491 to 556 ps at SS | F20 (dae10ed) |
| Dequeue round trip | 9 cycles to the farthest bank | 9 cycles to every bank in every testbench run; routed stage slacks to `u_bank0` from +65.9 to +599.6 ps at SS | L16, V13, F20 (dae10ed) |
| Enqueue and dequeue rate | 2 a cycle each | 2.000 and 2.000 in the sustained workload; 2.000 dequeues a cycle in stretches of 8 cycles to one bank, 1.147 in stretches of 32 cycles to one bank with no links (specification, Dequeue credits) | L16, V13 (dae10ed) |
| Pushout rate alongside | at least 1.0 cell a cycle | not met: 0.266 with 8-cell victim packets whose lengths come from walks, 0.538 with 32-cell ones; 1.0000 while victims' lengths are known from their end cells (32-cell packets, T16) | W1, W2 (067a21b), T16 |
| Utilization | 62% banks, 60% selector at the floorplan | bank 66.1% in the frozen outline (not met, 3 points allowed), selector 59.4%; 71.5% and 64.0% placed | RS6 (dae10ed) |
| SLVT share | at most 35% of cells | 7.0% bank, 12.8% selector, 10.8% top (routed) | RS6 (dae10ed) |
| Outline | rectangle, 1.6:1 | 585.792 x 366.12 um, aspect 1.600 (the RTL freeze's) | R34 |
| Channels between partitions | at most 12 um | 10.368 um | R26 |
| Cells | about 310,000 | 4 x 90,687 per bank, 28,182 selector and 32,618 top synthesized at QUEUES = 64 | L16, V13, T19 (dae10ed) |
| SRAM macros | 35 | 35 (8 per bank, 3 at the top) | R26 |
| DRC and LVS | clean | 0 router violations at every level; sign-off DRC and LVS passed at every level (the top's DRC on 437 of 2,183 windows) | R33, R34, L16, V13, T19 |
| Static IR drop | 3% per rail (2% top, 1% per partition) | link_bank 0.59%, victim_select 0.37%, mmu_top 1.24%; summed at most 1.83% (bank 0) | L16, V13, T19, D6 (dae10ed) |
| Power on the workload | reported | link_bank 47.3 mW, victim_select 5.65 mW, mmu_top 208.7 mW with the partitions | L16, V13, T19 (dae10ed) |
| Coverage | 90% lines and branches | bank 95.3/93.4%, selector 100/99.5%, top 97.7/96.3% | L16, V13, T19 (dae10ed) |
| Mutants | 85% of 30, 70% of 20 in control | bank 23 (not met) and 14, 25 (not met) and 14 with the patch-mark case; selector 26 and 14; top 26 and 16 | L16, V13, T19 (dae10ed), M7 (3701d84) |
| Sign-off | SIGNOFF PASS at every level | not met: SIGNOFF PASS at victim_select, OPEN at link_bank (mutants) and at mmu_top (levels, and the listed pushout rate) | RS6: L16, V13, T19 (dae10ed) |

## Building and testing

The test command is

    make check

It runs, for every level, the sign-off command's source, design, testbench,
coverage and mutant checks, the flow at full size through detailed routing
and stream-out, the early constraint checks on the routed layout, the
floorplan and scan check, and equivalence of the last netlist against the
RTL. A step passes only if it passes, or if `signoff/pending` lists it with
its reason. `.ci/run` calls it from a clean checkout, with three steps side
by side at five threads each. A trial of `.ci/run`
from a clean clone of commit e655390 with an empty `HOME` passed 15 of 16
steps and the bank's floorplan step as listed in `signoff/pending`, in 40
minutes (run C6).

| Command | What it does |
|---|---|
| `make` | every level to GDS, and the hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty per corner, netlist, SPEF and plain constraints per mode and corner of every level, the top's edge pin orders checked against its routed layout, and a manifest with the commit, stage stamp and sha256 of each file |
| `make signoff` | every level from its sources to GDS, the sign-off command on each level (partitions first, the top on their runs), flat timing, the static drop summed across levels, the scan shift and four-state runs and the floorplan check, three steps side by side; `SIGNOFF_ARGS=--release` makes each level's run the command's release run, and `SIGNOFF_ARGS=--record` (in a run of its own) renews `runs/signoff.csv` after a change that moves the main figures |
| `make handoff-timing` | the plain constraints in static timing on the hand-off views alone, against the project's constraints on the routed layouts: the same worst path and slack in all 108 rows on the layouts of release 1.0 (run H5), not run on the current layouts |
| `make readme-picture` | pictures of every level's routed layout into `runs/` (cells, macros, blockages and pins, without supply or signal wiring) |
| `make gds-LEVEL` | one level through synthesis, floorplan, scan, grid, placement, clock tree, routing, final checks and stream-out |
| `make flat-timing-mmu_top` | flat timing over every level's netlist and parasitics, clock insertion per level, partition budgets and the dequeue round trip stage by stage |
| `make scan-shift LEVEL=...` | a pattern shifted through every chain of a level's netlist |
| `make xcheck-all` | four-state simulation of every level from reset |
| `make unit-link_bank`, `make unit-victim_select` | unit testbenches |
| `make model`, `make model-faults` | the protocol models and their fault constants (need `rumur`; outside CI) |

Synthesis and layout always run at four threads, whatever `THREADS` says,
because their results depend on the thread count.

The project needs the sign-off command `signoff` on the path, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout with its
Python module, and Verilator. The tools used at each step, their versions
and the files that call them are listed in `tools/README.rst`.

## Open items

- The pushout rate target of 1.0 cell a cycle is met only while victims'
  lengths are known from their end cells. With lengths from length walks,
  which run one at a time, the sustained workload pushes out 0.266 cells a
  cycle with 8-cell victim packets and 0.538 with 32-cell ones (runs W1 and
  W2, record of the pushout rate). The goal stands in `signoff/pending`.
- The bank's mutant draw leaves 5 of 30 alive with the patch-mark case of
  the victims run (M7, the same draw as in L16, L15 and M1), against at
  most 4; the control draw passes with 14 of 20. Three survivors of the 30
  have no effect that a run can see or need two queued writes to one entry,
  so one of the other two (prev and start forwarded from a queued write to
  a tail or walk read) must be caught, and no case yet reaches them (record
  of the bank mutant cases). The sign-off runs L16 and T19 ran on the
  testbench before that case. The check stands in `signoff/pending`. The selector's
  draw leaves 4 of 30 and 6 of 20 in control alive (V13), within its limits,
  without new cases.
- The bank's floorplan utilization is 66.1% in the frozen outline, against
  the starting utilization of 62% within the floorplan check's 3 points: the
  outline was sized at the RTL freeze, and the refill read queues of 32
  entries added cells (RS6). Placed utilization is 71.5%. The check stands
  in `signoff/pending`.
- The bank's recycle FIFO level (36 of 64) is not derived. A bank driven
  alone with unlinks of one macro's entries at one a cycle and no links
  overflows it, and whether the top can send such a run was not shown
  (specification, Bank; design review, case K3). Dequeues in stretches of
  32 cycles to one bank with no links brought it to 50 of 64 in a scratch
  build of the testbench with counters (run B14, record of the refill hold
  for stretches to one bank).
- No upper bound is derived for how long `egr_nonempty` can be low while a
  queue holds a cell that may leave: the landing of a cancelled refill can
  be held back for as long as operations on its queue reach the bank, and
  the landings behind it wait too. A directed stress reached 33 cycles
  (run N1, interface description, Egress links).
- The write queue's bound of 16 entries holds with no margin (design
  review, case K2). The testbench brings write queues to 12 entries
  (record of the bank mutant cases).
- The 12 testbench runs take 61 s together in the bank's sign-off run
  (L16) and 72 s in the top's (T19), above the sign-off command's guidance
  of 40 s.
- `QUEUES` is 64, below the range of 128 to 256, because the bank at 128 has
  120,440 cells, over the sign-off command's size per level (specification,
  Sizing).
- The top's sign-off DRC runs its deck on 437 of the die's 2,183 windows,
  the sample the command draws; the other windows were not checked by the
  deck (T16, T18, T19). The router reported 0 violations over the whole die.
- Every figure at the slow corner and every power and drop figure rests on
  the abstract register file models and is an estimate.
- The protocol models are cut down to run within five minutes: the bank
  model's hold configuration has no read contention on chain pops, lands a
  pop one cycle after its grant (three in the RTL) and leaves out pushout and
  the drain proof, and the walk limit is checked only in a smaller
  configuration of the message model (Protocol models reference).

## Release 1.0

Version 1.0 is the commit tagged `v1.0`, which holds the records of run RS3.
Its layouts are built from the sources of commit 33731ca; the later commits
change records and documents only, none of which a layout reads. It rests
on run RS3: one `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of commit adf9dab, in which the command's release run gave SIGNOFF PASS at
every level and every project script passed (record of the port budgets,
third release run). The hand-off views were written by `make handoff` from
the build of RS3, and `make handoff-timing` on them found the plain and the
project's constraints alike in all 108 rows (run H6). The earlier release
run RS2 (commit ed7b448) also passed, on constraints whose output budgets
took reconvergence credit from the level's own clock tree.

The commits after `v1.0` repair its RTL (the reset timing of every level,
the bank's link writes and its refill read hold), after testbench cases in
which release 1.0 fails: a one-cycle AXI reset left a read and a write
unanswered, a one-cycle main reset in traffic raised the free count above
the banks' and handed out a linked cell again, and a bank write queue
overflowed on legal enqueues (runs B9 and B10). A later commit changes the
refill read hold again, after a case of dequeues in stretches to one bank
that the first repair held to 1.17 a cycle (run B12). They are not a
release.
The figures above and the open items are those of the current commit.
