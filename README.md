# Cornetfish-MMU

Cornetfish-MMU is the cell-link and pushout manager of one switch pipe. It
keeps the pointers of the pipe's 8,192-cell buffer: it links arriving cells
into per-queue lists striped over four link banks, returns queue heads to two
egress links, and pushes out tail packets of lower classes when the buffer
fills. It runs at 1.175 GHz (851 ps) on ASAP7, with two hardened partitions
(`link_bank`, placed four times, and `victim_select`) and 35 SRAM macros.

![Top level after placement](runs/mmu_top_place.png)

The specification is in `doc/` (start with the Cornetfish-MMU specification
and the interface description). The design is **not signed off**: the open
items are listed below and in `signoff/pending`.

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`.
Figures at the slow corner rest on the abstract SRAM timing model and are
estimates in that respect.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 851 ps, worst slack >= 0 at sign-off | placed (ideal clock): link_bank +40.7 ps, victim_select +41.3 ps, mmu_top +26.0 ps | P2 |
| Hold at FF | >= 0 | placed (ideal clock, SS view): +15.6, +14.7, +28.9 ps | P2 |
| Dequeue round trip | 9 cycles to the farthest bank | 9 cycles to every bank (testbench) | B2 |
| Enqueue and dequeue rate | 2 a cycle each | 2.000 and 2.000 (test=workload) | B2 |
| Pushout rate alongside | sustained | 0.941 cells a cycle (test=workload) | B2 |
| Utilization | 62% banks, 60% selector | 64% and 63% after placement | P2 |
| SLVT share | <= 35% of cells | 5.2% bank, 10.9% selector, 6.2% top (synthesis) | P2 |
| Outline | rectangle 1.6:1 | 620.352 x 387.72 um | P2 |
| Cells | about 310,000 | 408,856 synthesized (QUEUES = 64) | P2 |
| SRAM macros | 35 | 35 (8 per bank, 3 at the top) | P2 |
| Static IR drop | 3% per rail | not measured yet | - |
| Sign-off | SIGNOFF PASS at every level | not run in full | - |

## Building and testing

The test command is

    make check

It runs, for every level, the sign-off command's source, design and
testbench checks, the flow at full size as far as it goes today, the
early constraint checks on the placed layout, the floorplan and scan check,
and equivalence of the last netlist against the RTL. A step passes only if
it passes, or if `signoff/pending` lists it with its reason. `.ci/run` calls
it from a clean checkout.

Other targets:

| Command | What it does |
|---|---|
| `make place-LEVEL` | synthesis, floorplan, scan swap and stitch, grid and placement of `link_bank`, `victim_select` or `mmu_top` |
| `make unit-link_bank`, `make unit-victim_select` | unit testbenches |
| `make scan-shift LEVEL=...` | scan shift simulation through every chain |
| `make model` | the protocol models (needs `rumur`; outside CI) |
| `make flat-timing-mmu_top` | flat timing over every level's netlist |

The project needs the sign-off command `signoff` on the path, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and
Verilator. The tools used at each step and their versions are listed in
`tools/README.rst`.

## Open items

- The bench run `test=pushout` fails: a victim queue stops being chosen
  after losing 36 cells (run B2).
- Clock trees, routing, GDS and the whole sign-off run are not done at any
  level, so slack after the tree, IR drop, DRC and LVS are unmeasured.
- `QUEUES` is 64, below the range of 128 to 256, because the bank at 128 does
  not fit the sign-off command's size per level (specification, Sizing).
- Each open item of the sign-off command stands in `signoff/pending`.
