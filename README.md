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
testbench case (run B7).

The design is signed off. In the release run RS3 (`make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit adf9dab, whose
layout sources are those of commit 33731ca) the sign-off command's release
run gave SIGNOFF PASS at `link_bank` (L13), `victim_select` (V10) and
`mmu_top` (T16), each with its figures equal to the recorded ones and none
of the command's checks pending, and every project script passed: flat timing with the
dequeue round trip stage by stage, the scan shift and four-state runs of
every level, the floorplan, scan, utilization and SLVT check, and the static
drop summed across levels (release record).

## Targets and results

Each figure names the run that gave it and the commit of its sources; the
runs are listed in `runs/runs.rst`, and the records in `runs/` give the
report lines. Figures at the slow corner and all power and drop figures rest
on the abstract SRAM models (a typical-only timing view, 2.5 mW per macro)
and are estimates in that respect.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 851 ps, setup slack >= 0 | link_bank +30.0 ps, victim_select +32.6 ps, mmu_top +22.7 ps | L13, V10, T16 (adf9dab) |
| Hold at FF | slack >= 0 | link_bank +9.4 ps, victim_select +7.4 ps, mmu_top +9.8 ps | L13, V10, T16 (adf9dab) |
| Flat timing across the hierarchy | closes with extracted parasitics | setup +15.8 ps (SS), hold +8.9 ps (FF), every partition pin within its budget | F17 (adf9dab) |
| Clock skew across levels | reported | 65.5 ps at SS, 33.4 ps at FF; `clk` arrival 489 to 555 ps at SS | F17 (adf9dab) |
| Dequeue round trip | 9 cycles to the farthest bank | 9 cycles to every bank in every testbench run; routed stage slacks to `u_bank0` from +80.3 to +583.1 ps at SS | L13, T16, F17 (adf9dab) |
| Enqueue and dequeue rate | 2 a cycle each | 2.000 and 2.000 at every level | L13, V10, T16 |
| Pushout rate alongside | at least 1.0 cell a cycle | 1.0000 at every level | L13, V10, T16 |
| Utilization | 62% banks, 60% selector at the floorplan | 63.0% and 59.4% in the frozen outline; 68.1% and 64.0% placed | RS3 (adf9dab) |
| SLVT share | at most 35% of cells | 8.6% bank, 12.8% selector, 11.5% top (routed) | RS3 (adf9dab) |
| Outline | rectangle, 1.6:1 | 585.792 x 366.12 um, aspect 1.600 (the RTL freeze's) | T16 |
| Channels between partitions | at most 12 um | 10.368 um | R26 |
| Cells | about 310,000 | 409,595 at QUEUES = 64 as the top's levels check counts them; 410,225 synthesized (4 x 87,153 per bank, 28,182 selector, 33,431 top) | L13, V10, T16 |
| SRAM macros | 35 | 35 (8 per bank, 3 at the top) | R26 |
| DRC and LVS | clean | 0 router violations at every level; sign-off DRC (0 violations; at the top on 437 of 2,183 windows, the command's sample) and LVS (0 shorts, 0 opens) passed at every level | L13, V10, T16 |
| Static IR drop | 3% per rail (2% top, 1% per partition) | link_bank 0.54%, victim_select 0.39%, mmu_top 1.20%; summed across levels at most 1.74% (bank 0), 0.64% at the selector | L13, V10, T16, D3 |
| Power on the workload | reported | link_bank 45.8 mW, victim_select 5.75 mW, mmu_top 202.8 mW with the partitions at those figures | L13, V10, T16 |
| Coverage | 90% lines and branches | bank 95.3/93.3%, selector 100/99.5%, top 97.4/95.9% | L13, V10, T16 |
| Mutants | 85% of 30, 70% of 20 in control | bank 26 and 16, selector 27 and 15, top 26 and 16 | L13, V10, T16 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at link_bank, victim_select and mmu_top in the command's release runs, from one `make signoff` | RS3: L13, V10, T16 (adf9dab) |

## Building and testing

The test command is

    make check

It runs, for every level, the sign-off command's source, design, testbench,
coverage and mutant checks, the flow at full size through detailed routing
and stream-out, the early constraint checks on the routed layout, the
floorplan and scan check, and equivalence of the last netlist against the
RTL. A step passes only if it passes, or if `signoff/pending` lists it with
its reason. `.ci/run` calls it from a clean checkout, with three steps side
by side at five threads each. A trial of `.ci/run` from a clean clone of
commit adf9dab with an empty `HOME`, alone on the machine at those settings,
passed all 16 steps in 21 minutes (1,282 s; record of the port budgets,
run C2).

| Command | What it does |
|---|---|
| `make` | every level to GDS, and the hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty per corner, netlist, SPEF and plain constraints per mode and corner of every level, the top's edge pin orders checked against its routed layout, and a manifest with the commit, stage stamp and sha256 of each file |
| `make signoff` | every level from its sources to GDS, the sign-off command on each level (partitions first, the top on their runs), flat timing, the static drop summed across levels, the scan shift and four-state runs and the floorplan check, three steps side by side; `SIGNOFF_ARGS=--release` makes each level's run the command's release run, and `SIGNOFF_ARGS=--record` (in a run of its own) renews `runs/signoff.csv` after a change that moves the main figures |
| `make handoff-timing` | the plain constraints in static timing on the hand-off views alone, against the project's constraints on the routed layouts: the same worst path and slack in all 108 rows (run H5) |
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

- Surviving mutants of the top's draw (26 of 30 caught): one is equivalent,
  one is not observable at the outputs as the traffic stands, and two need
  walks queued in a particular order or a walk count that depends on a
  power-up value; no case was written for those (record of run M5; the
  same four survive in T16).
- `QUEUES` is 64, below the range of 128 to 256, because the bank at 128 has
  120,440 cells, over the sign-off command's size per level (specification,
  Sizing).
- The top's sign-off DRC runs its deck on 437 of the die's 2,183 windows,
  the sample the command draws; the other windows were not checked by the
  deck (T16). The router reported 0 violations over the whole die.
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
took reconvergence credit from the level's own clock tree. Open items at
the release are those listed under Open items.
