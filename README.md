# Cornetfish-MMU

Cornetfish-MMU is the cell-link and pushout manager of one switch pipe. It
keeps the pointers of the pipe's 8,192-cell buffer: it links arriving cells
into per-queue lists striped over four link banks, returns queue heads to two
egress links, and pushes out tail packets of lower classes when the buffer
fills. It runs at 1.175 GHz (851 ps) on ASAP7, with two hardened partitions
(`link_bank`, placed four times, and `victim_select`) and 35 SRAM macros.

![Routed top level](runs/mmu_top_final.png)

The specification is in `doc/` (start with the Cornetfish-MMU specification
and the interface description). The RTL is frozen (specification, RTL
freeze). The design is **not signed off**: every level is routed and streamed
out, and the open items stand below and in `signoff/pending`.

## Targets and results

Each figure names the run that gave it; the runs are listed in
`runs/runs.rst`. Figures at the slow corner and all power and drop figures
rest on the abstract SRAM models (a typical-only timing view, 2.5 mW per
macro) and are estimates in that respect.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 851 ps, setup slack >= 0 | victim_select +32.6 ps (sign-off); link_bank +7.1 ps and mmu_top +14.9 ps (flow, extracted) | V2, R13 |
| Hold at FF | slack >= 0 | victim_select +7.4 ps (sign-off); link_bank +10.9 ps, mmu_top +14.5 ps (flow) | V2, R13 |
| Flat timing across the hierarchy | closes with extracted parasitics | setup +4.2 ps (SS), hold +8.9 ps (FF), every partition pin within its budget | F3 |
| Dequeue round trip | 9 cycles to the farthest bank | 9 cycles to every bank in every testbench run; routed stage slacks to u_bank0 all positive, least +32.8 ps | B5, F3 |
| Enqueue and dequeue rate | 2 a cycle each | 2.000 and 2.000 | B5 |
| Pushout rate alongside | at least 1.0 cell a cycle | 0.969 as the testbench samples it (open) | B5 |
| Utilization at the floorplan | 62% banks, 60% selector | 62.5% and 59.4% (65% and 64% routed) | R13 |
| SLVT share | at most 35% of cells | 7.0% bank, 12.8% selector, 7.8% top (routed) | R13 |
| Outline | rectangle, 1.6:1 | 585.792 x 366.12 um, aspect 1.600 | R13 |
| Channels between partitions | at most 12 um | 10.368 um | R13 |
| Cells | about 310,000 | 406,014 synthesized at QUEUES = 64 (4 x 86,203 + 28,182 + 33,020) | R13 |
| SRAM macros | 35 | 35 (8 per bank, 3 at the top) | R13 |
| Router DRC | none | 0 at every level; sign-off drc passed on victim_select | R13, V2 |
| Static IR drop | 3% per rail (2% top, 1% per partition) | victim_select 1.43% (own vectorless estimate, open); bank and top not yet measured | I1 |
| Coverage | 90% lines and branches | bank 95.0/92.7%, selector 100/99.4%, top 97.2/95.5% | M1 |
| Mutants | 85% of 30, 70% of 20 in control | selector 90%/75%; bank 66.7%/75% and top 76.7%/75% (open) | M1 |
| Sign-off | SIGNOFF PASS at every level | not reached: see open items | V2, L1, T2 |

## Building and testing

The test command is

    make check

It runs, for every level, the sign-off command's source, design, testbench,
coverage and mutant checks, the flow at full size through detailed routing
and stream-out, the early constraint checks on the routed layout, the
floorplan and scan check, and equivalence of the last netlist against the
RTL. A step passes only if it passes, or if `signoff/pending` lists it with
its reason. `.ci/run` calls it from a clean checkout.

| Command | What it does |
|---|---|
| `make` | every level to GDS, and the hand-off views in `build/handoff/` (GDS, LEF, Liberty per corner, netlist, SPEF, constraints, edge pin orders) |
| `make signoff` | every level from its sources to GDS, the sign-off command on each level, flat timing, the scan shift and four-state runs and the floorplan check |
| `make gds-LEVEL` | one level through synthesis, floorplan, scan, grid, placement, clock tree, routing, final checks and stream-out |
| `make flat-timing-mmu_top` | flat timing over every level's netlist and parasitics, clock insertion per level, partition budgets and the dequeue round trip stage by stage |
| `make scan-shift LEVEL=...` | a pattern shifted through every chain of a level's netlist |
| `make xcheck-all` | four-state simulation of every level from reset |
| `make unit-link_bank`, `make unit-victim_select` | unit testbenches |
| `make model` | the protocol models (needs `rumur`; outside CI) |

The project needs the sign-off command `signoff` on the path, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout with its
Python module, and Verilator. The tools used at each step and their versions
are listed in `tools/README.rst`.

## Open items

- The sign-off command has not given SIGNOFF PASS at any level. The selector's
  whole run (V2) passed every layout, timing, equivalence, crossing, coverage
  and mutant check and failed only the netlist simulation, whose cause (checks
  running before the first reset) was fixed afterwards and not run again; its
  power and drop runs stop on the locked macro power entry, which names a
  macro the selector does not hold (`tool:` rows in `signoff/pending`).
- The top's whole run T2 passed the netlist simulation in 11 of 22 items. The
  runs from one random register fill (seed 2) stop on a selector assertion in
  the first cycles: the top's reset synchronizer powers up random, a one-cycle
  low glitch arms the assertions, and they then check state that the real
  reset has not yet cleared. Arming them only after several reset cycles is
  the next RTL change.
- The bank's last whole run (L1) was on the layout before the slew repair and
  the 20 ps repair margin; slack and electrical passed on the repaired layout
  (L2), and no whole run has been made on the final one. The top's whole run
  (T2) was started on the final layouts and is recorded as far as it went.
- Mutants: 20 of 30 at the bank and 23 of 30 at the top are caught, against
  26; the survivors and the checks they need are in `signoff/pending`.
- Pushout rate: the testbench samples its pushout counters one queue at a
  time over 540 cycles, which reads 0.969 against the goal of 1.0, while a
  cycle trace of the workload shows one unlink in every cycle of the window.
- Static drop is measured only for the selector, by the flow's own vectorless
  estimate (1.43% against its 1% share); the bank's and the top's drop come
  from the sign-off command's whole runs, which have not finished on the final
  layouts.
- `QUEUES` is 64, below the range of 128 to 256, because the bank at 128 has
  120,440 cells, over the sign-off command's size per level (specification,
  Sizing).
- Every figure at the slow corner and every power figure rests on the
  abstract register file models and is an estimate.
