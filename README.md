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
| Main clock at SS, 0.63 V, 100 C | 851 ps, setup slack >= 0 | victim_select +32.6 ps, link_bank +12.0 ps and mmu_top +2.1 ps (sign-off) | V4, L4, T8 |
| Hold at FF | slack >= 0 | victim_select +7.4 ps, link_bank +9.1 ps and mmu_top +12.7 ps (sign-off) | V4, L4, T8 |
| Flat timing across the hierarchy | closes with extracted parasitics | setup +8.8 ps (SS), hold +8.9 ps (FF), every partition pin within its budget | F11 |
| Clock skew across levels | reported | 67.6 ps at SS, 39.9 ps at FF; insertion 461 to 528 ps at SS | F11 |
| Dequeue round trip | 9 cycles to the farthest bank | 9 cycles to every bank in every testbench run; routed stage slacks to u_bank0 all positive, least +35.2 ps | V3, L4, F11 |
| Enqueue and dequeue rate | 2 a cycle each | 2.000 and 2.000 | B6, V3, L4 |
| Pushout rate alongside | at least 1.0 cell a cycle | 1.0000 (2,500 cells in 2,500 cycles) | B6, V3, L4 |
| Utilization at the floorplan | 62% banks, 60% selector | 62.5% and 59.4% (64% and 64% routed) | R18, V3 |
| SLVT share | at most 35% of cells | 8.2% bank, 12.8% selector, 12.5% top (routed) | R18, R21 |
| Outline | rectangle, 1.6:1 | 585.792 x 366.12 um, aspect 1.600 | R21 |
| Channels between partitions | at most 12 um | 10.368 um | R21 |
| Cells | about 310,000 | 406,914 synthesized at QUEUES = 64 (4 x 86,408 + 28,182 + 33,100) | R18, R21 |
| SRAM macros | 35 | 35 (8 per bank, 3 at the top) | R21 |
| Router DRC | none | 0 at every level; sign-off drc passed at every level | R18, R21, V3, L4, T8 |
| Static IR drop | 3% per rail (2% top, 1% per partition) | link_bank 0.93% VDD, 0.95% VSS (sign-off); victim_select 1.43% and 1.44% (own vectorless estimate, open); mmu_top 1.38% VDD, 1.62% VSS against its 2% (sign-off, with the selector at its vectorless 36.9 mW) | L4, I1, T8 |
| Coverage | 90% lines and branches | bank 95.1/93.1%, selector 100/99.5%, top 97.3/95.9% | M3, T8 |
| Mutants | 85% of 30, 70% of 20 in control | selector 27 and 15; top 26 and 16; bank 25 and 16 (open) | M3 |
| Sign-off | SIGNOFF PASS at every level | not reached: SIGNOFF OPEN on victim_select (power and drop, `tool:` rows) and link_bank (mutants); mmu_top passed every check of its own (T8) and its levels check is open on those two (TL1) | V4, L4, T8, TL1 |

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
| `make` | every level to GDS, and the hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty per corner, netlist, SPEF and plain constraints per mode and corner of every level, the top's edge pin orders checked against its routed layout, and a manifest with the commit, stage stamp and sha256 of each file |
| `make handoff-timing` | the plain constraints in static timing on the hand-off views alone, against the project's constraints on the routed layouts (run H1) |
| `make readme-picture` | pictures of every level's routed layout into `runs/` (cells, macros, blockages and pins, without supply or signal wiring) |
| `make signoff` | every level from its sources to GDS, the sign-off command on each level, flat timing, the scan shift and four-state runs and the floorplan check |
| `make gds-LEVEL` | one level through synthesis, floorplan, scan, grid, placement, clock tree, routing, final checks and stream-out |
| `make flat-timing-mmu_top` | flat timing over every level's netlist and parasitics, clock insertion per level, partition budgets and the dequeue round trip stage by stage |
| `make scan-shift LEVEL=...` | a pattern shifted through every chain of a level's netlist |
| `make xcheck-all` | four-state simulation of every level from reset |
| `make unit-link_bank`, `make unit-victim_select` | unit testbenches |
| `make model` | the protocol models (needs `rumur`; outside CI) |

Synthesis and layout always run at four threads, whatever `THREADS` says,
because their results depend on the thread count. A second build of the
selector from its sources at that count gave a byte-identical layout.

The project needs the sign-off command `signoff` on the path, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout with its
Python module, and Verilator. The tools used at each step and their versions
are listed in `tools/README.rst`.

## Open items

- The sign-off command has not given SIGNOFF PASS at any level. The
  selector's whole run (V4) ends SIGNOFF OPEN with every other check passed:
  its power and drop runs stop on the locked macro power entry, which names a
  macro the selector does not hold (`tool:` rows in `signoff/pending`, tried
  again with sign-off 1.6d in V4). The bank's run (L4) ends SIGNOFF OPEN on
  its mutants. The top's whole run T8 on the layout of R21 passed every check
  of its own, DRC, LVS, slack and the static drop among them, and failed the
  levels check, since no run of the selector had judged its present GDS; after
  V4 that check reads both partitions as open (TL1), so the top stays open as
  long as they do.
- The top counts the selector at the flow's vectorless 36.9 mW, since the
  selector's own run measures no power; the selector's static drop is
  measured only by the flow's own vectorless estimate (1.43% against its 1%
  share, run I1), with 10% input activity rather than the workload's.
- Allocation hold weakness (found by a directed probe, not in the
  testbench): with every free entry of a bank on one chain whose prefetch is
  full, and fewer than 24 entries ready, that chain does not count as behind,
  so the ingress hold stays low; a burst of 28 single-cell links into the
  bank then drains the recycle queue and the prefetch faster than the chain
  refills, and the design's own assertion reports no entry to allocate. The
  rule that a chain with a full prefetch does not count was the cure for a
  hold that never released (specification, Bank); a rule that avoids
  both needs an RTL change, a new bank layout and new whole runs, and has not
  been made. The probe is described with run M3 in the run records.
- Bank mutants: 25 of 30 (run M3). Two survivors change nothing an output
  shows, two need a prev read within 4 cycles of its write, which the
  pipeline never issues, and the fifth differs from the design only in the
  state of the weakness above. Their reasons are in `signoff/pending`.
- `QUEUES` is 64, below the range of 128 to 256, because the bank at 128 has
  120,440 cells, over the sign-off command's size per level (specification,
  Sizing).
- Every figure at the slow corner and every power figure rests on the
  abstract register file models and is an estimate.
