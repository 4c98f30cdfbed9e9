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

The design is not signed off. The sign-off command gives SIGNOFF PASS at
`link_bank` (run L18, commit dff27e6) and at `victim_select` (V14, commit
ea237d2), and SIGNOFF OPEN at `mmu_top` (T19, commit dae10ed, in run RS6,
`make signoff SIGNOFF_ARGS=--record`). The bank's mutant check passes with
the bank port testbench, which drives the bank alone at its ports and is an
extra bench of the bank's sign-off: 26 of 30 mutants and 14 of 20 in control
are caught. The command leaves an extra bench out of a release run, and the
top's testbench alone catches 25 of 30 (run M8). The top passed every check
but `levels`, open because the bank's run in RS6 (L16) was open on its
mutant check, and `goals`, on the listed pushout rate. The top's sign-off
has not run since: a run beside the bank's (T20) was killed for lack of
memory. No input of the layouts has changed since RS6. Of its project steps, flat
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
| Main clock at SS, 0.63 V, 100 C | 851 ps, setup slack >= 0 | link_bank +23.6 ps, victim_select +32.6 ps, mmu_top +15.2 ps | L18 (dff27e6), V14 (ea237d2), T19 (dae10ed) |
| Hold at FF | slack >= 0 | link_bank +10.8 ps, victim_select +7.4 ps, mmu_top +9.0 ps | L18 (dff27e6), V14 (ea237d2), T19 (dae10ed) |
| Flat timing across the hierarchy | closes with extracted parasitics | setup +19.4 ps (SS), hold +8.9 ps (FF), every partition pin within its budget | F20 (dae10ed) |
| Clock skew across levels | reported | 64.8 ps at SS, 36.1 ps at FF; `clk` arrival 491 to 556 ps at SS | F20 (dae10ed) |
| Dequeue round trip | 9 cycles to the farthest bank | 9 cycles to every bank in every testbench run; routed stage slacks to `u_bank0` from +65.9 to +599.6 ps at SS | L18 (dff27e6), V14 (ea237d2), F20 (dae10ed) |
| Enqueue and dequeue rate | 2 a cycle each | 2.000 and 2.000 in the sustained workload; 2.000 dequeues a cycle in stretches of 8 cycles to one bank, 1.147 in stretches of 32 cycles to one bank with no links (specification, Dequeue credits) | L18 (dff27e6), V14 (ea237d2) |
| Pushout rate alongside | at least 1.0 cell a cycle | not met: 0.266 with 8-cell victim packets whose lengths come from walks, 0.538 with 32-cell ones; 1.0000 while victims' lengths are known from their end cells (32-cell packets, T16) | W1, W2 (067a21b), T16 |
| Utilization | 62% banks, 60% selector at the floorplan | bank 66.1% in the frozen outline (not met, 3 points allowed), selector 59.4%; 71.5% and 64.0% placed | RS6 (dae10ed) |
| SLVT share | at most 35% of cells | 7.0% bank, 12.8% selector, 10.8% top (routed) | RS6 (dae10ed) |
| Outline | rectangle, 1.6:1 | 585.792 x 366.12 um, aspect 1.600 (the RTL freeze's) | R34 |
| Channels between partitions | at most 12 um | 10.368 um | R26 |
| Cells | about 310,000 | 4 x 90,687 per bank, 28,182 selector and 32,618 top synthesized at QUEUES = 64 | L18 (dff27e6), V14 (ea237d2), T19 (dae10ed) |
| SRAM macros | 35 | 35 (8 per bank, 3 at the top) | R26 |
| DRC and LVS | clean | 0 router violations at every level; sign-off DRC and LVS passed at every level, DRC on the windows the command samples (61 of 304 bank, 36 of 80 selector, 437 of 2,183 top) | R33, R34, L18, V14, T19 |
| Static IR drop | 3% per rail (2% top, 1% per partition) | link_bank 0.59%, victim_select 0.37%, mmu_top 1.24%; summed at most 1.83% (bank 0) | L18 (dff27e6), V14 (ea237d2), T19, D6 (dae10ed) |
| Power on the workload | reported | link_bank 47.3 mW, victim_select 5.65 mW, mmu_top 208.7 mW with the partitions | L18 (dff27e6), V14 (ea237d2), T19 (dae10ed) |
| Coverage | 90% lines and branches | bank 95.7/94.2% (95.7/93.7% with the top's testbench alone), selector 100/99.5%, top 97.7/96.3% | L18 (dff27e6), V14 (ea237d2), T19 (dae10ed) |
| Mutants | 85% of 30, 70% of 20 in control | bank 26 and 14 with the bank port testbench, 25 (not met) and 14 with the top's testbench alone, which is the release bar; selector 26 and 14; top 26 and 16 | L18 (dff27e6), M8 (bec5f58), V14 (ea237d2), T19 (dae10ed) |
| Sign-off | SIGNOFF PASS at every level | not met: SIGNOFF PASS at link_bank and victim_select, OPEN at mmu_top (levels, on the bank's earlier run, and the listed pushout rate) | L18 (dff27e6), V14 (ea237d2), T19 (dae10ed) |

## Building and testing

The test command is

    make check

It runs, for every level, the sign-off command's source, design, testbench,
coverage and mutant checks, the flow at full size through detailed routing
and stream-out, the early constraint checks on the routed layout, the
floorplan and scan check, and equivalence of the last netlist against the
RTL. The bank's coverage and mutant checks also run the bank port
testbench (`tb/bank_port_tb.sv`). A step passes only if it
passes, or if `signoff/pending` lists it with its reason. `.ci/run` calls it from a clean checkout, with three steps side
by side at five threads each. A trial of `.ci/run`
from a clean clone of commit 8df1b84 with an empty `HOME` passed 15 of 16
steps and the bank's floorplan step as listed in `signoff/pending`, in 44
minutes (run C7).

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
- The bank's mutant check passes only with the bank port testbench, which
  the sign-off command leaves out of a release run. The top's testbench
  alone catches 25 of 30, against 26 (M8). Of the four survivors, 0 and 4
  change nothing that a run can see, and 3 and 22 need a tail read that
  takes own fields from deep write queue slots, which neither the top nor
  the bank's ports can make within the bank's hold levels (record of the
  bank mutant cases). The selector's draw leaves 4 of 30 and 6 of 20 in
  control alive (V14), within its limits.
- The top's sign-off has not run on the current testbench. T19 ran before
  the patch-mark case of the victims run (commit 3701d84), and its `levels`
  check read the bank's run L16, which was open on its mutant check. A new
  run (T20) beside the bank's was killed for lack of memory.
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
  review, case K2). The top's testbench brings write queues to 12 entries
  and the bank port testbench to 13 (run B17, record of the bank mutant
  cases).
- The 12 testbench runs take 68 s together in the bank's sign-off run
  (L18) and 72 s in the top's (T19), above the sign-off command's guidance
  of 40 s.
- `QUEUES` is 64, below the range of 128 to 256, because the bank at 128 has
  120,440 cells, over the sign-off command's size per level (specification,
  Sizing).
- Each level's sign-off DRC runs its deck on the windows the command
  samples: 61 of the bank's 304 (L18), 36 of the selector's 80 (V14) and
  437 of the top's 2,183 (T19). The other windows were not checked by the
  deck. The router reported 0 violations over every die.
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
