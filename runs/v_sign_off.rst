Sign-off runs
=============

Whole runs of the sign-off command (``signoff run signoff/LEVEL.toml``) on
the routed levels. Slack figures are the command's own, at SS for setup and
FF for hold; slow-corner figures rest on the abstract register file model and
are estimates in that respect.

victim_select
-------------

Run V1 (layout of run R11) failed gatesim, mutants, power, ir and record,
and passed every layout, timing and equivalence check. Run V2, on the same
layout and the testbench of that time, gave::

  PASS  slack        30 of 30 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  gatesim      0 of 22 items passed
          fail synth/test=workload: fails from seed2, ones: %Error: queue_table.sv:478:
          Assertion failed in mmu_tb.dut.u_queue_table.a_one_claim
  SIGNOFF FAIL victim_select (not signed off): 23 passed; failed: gatesim; open: power, ir

Setup +32.6 ps, hold +7.4 ps, 0 DRC violations, lines 100%, branches 99.4%,
mutants 90% (control 75%). The netlist simulations start from random and
all-ones register values. V1 stopped at cycle 1 because the testbench judged
responses before the reset had passed the synchronizers; V2 stopped on RTL
assertions of the top, simulated around the selector's netlist, that checked
state before any reset had arrived. The testbench now waits 6 cycles after
power-up as after any reset, and every assertion waits until its reset has
been seen low once (commits 714467c, 1a9404d, c389333). Gatesim has not been
run again since.

The power and drop runs stop on the locked limits' macro power entry
("fakeregfile_128x64 must be a macro of the layout"), because the selector
holds no macro. The flow's own drop estimate stands in (run I1,
``make ir-victim_select``): with every input toggling at 10% and the supplies
fed over the selector's M6 straps, VDD drops 1.43% and VSS 1.44% against the
1% share. The workload's activity was not applied, so the figure is an
estimate on both counts.

link_bank
---------

Run L1, on the layout before the slew repair, passed size, placement,
structure, grid, design, equivalence, LVS, crossings, bench, macros,
parasitics, coverage, slack (36 of 36, setup +17.2 ps, hold +8.6 ps), corners
and routing, and failed electrical::

  fail slew/func/SS: 2 pins over; worst hold18877/Y 0.5748 ns (at most 0.32)

A hold buffer drove 16 write-mask pins of one macro. Design repair now runs
after hold repair (run R11), and run L2 on that layout passed electrical
(13 of 13) and slack (36 of 36, setup +6.6 ps, hold +8.9 ps). The run was
stopped before drc, clocks, sdc, ir, gatesim and mutants. The layout then
changed once more (run R13, 20 ps repair margin) and no whole run has been
made on it.

mmu_top
-------

Run T1, on the layout of run R12, passed size, structure, design,
equivalence, rtl, bench, coverage, placement and power, and failed::

  fail reset/rst_n: rst_n to u_main_reset.stage_n: stage 1 of 2 (u_main_reset.stage_n)
       must feed one flip-flop of its own clock and nothing else, and feeds scan_out[90]

A scan chain ended on the main reset synchronizer's first stage, because the
synchronizer pattern of the scan stitch named the module and the flattened
names carry the instance. The pattern now names the instance, and the
floorplan check fails on such a chain end. T1 also failed gatesim, on the
bank assertions fixed above, and mutants (19 of 30). It was stopped to
rebuild the top. Run T2 on the final layouts is recorded in the run table as
far as it went.

Testbench measurements
----------------------

Run M1 measured coverage and mutants with the testbench of commit c389333.

=============  ======  ========  ===============  =================
Level          Lines   Branches  Mutants (of 30)  Control (of 20)
=============  ======  ========  ===============  =================
link_bank      95.0%   92.7%     20 (66.7%)       15 (75%)
victim_select  100%    99.4%     27 (90%)         15 (75%)
mmu_top        97.2%   95.5%     23 (76.7%)       15 (75%)
=============  ======  ========  ===============  =================

Run B5 is the bench of that commit: all 11 runs pass, with enqueue and
dequeue rates of 2.000, a round trip of 9 cycles to every bank and a sampled
pushout rate of 0.969.

Run T2 (the final layouts of run R13, testbench of commit c389333) passed,
as far as it had gone at the time of this record, lock, size, structure,
design, equivalence, bench (15 of 15), coverage, rtl, placement and grid.
Its netlist simulation passed 11 of 22 items::

  FAIL  gatesim      11 of 22 items passed
          fail synth/test=workload: fails from seed2: %Error: occupancy_counters.sv:106:
          Assertion failed in mmu_tb.dut.u_u_select.u_occupancy.g_queue[63].count_in_range

With one random register fill the top's reset synchronizer powers up low for
a cycle and then high, which arms the assertions before the real reset has
cleared the state they check. Arming them only after several consecutive
reset cycles is the next change.

The assertions now arm after eight consecutive reset cycles (commit
92f972a), and the pushout figure is read from a total counter. The whole
runs that followed, V3, L3, L4, T3, T4 and T5, are recorded in the closure
of the final layouts.
