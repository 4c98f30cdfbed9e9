Scan shift and four-state reset runs
====================================

Run SC1 (commit 07ddbd7, the layouts of run R13) shifted a pattern through
every chain of each level's final netlist at 10 ns (``make scan-shift
LEVEL=...``). At the top the partitions' final netlists sit under the top's,
so the 96 chains run through every level::

  victim_select  scan shift: 8 chains, longest 528 flops, 604 edges at 10 ns, 0 chains failed
  link_bank      scan shift: 20 chains, longest 737 flops, 813 edges at 10 ns, 0 chains failed
  mmu_top        scan shift: 96 chains, longest 737 flops, 813 edges at 10 ns, 0 chains failed

Run X1 (same commit) simulated each level's RTL in four states from reset
(``make xcheck-all``). No control output was unknown after the reset::

  xcheck link_bank: cycles 40 to 496 after the reset release checked, 54 links, 48 dequeues, 1 walks, 0 errors
  xcheck victim_select: cycles 40 to 950 after the reset release checked, 203 requests, 202 admitted, 150 unlinks, 0 errors
  xcheck: cycles 169 to 681 after the main reset release checked, 6 ingress, 7 egress and 8 AXI transfers, 0 errors

Each bench failed on a copy of the RTL with one reset removed (the bank's
recycle fill count, the selector's free count, the top's write response
valid). A removed reset on a register read only through a case or if
statement (the walker's state, the sequencer's active flag) left no output
unknown, because the simulator takes the default branch on an unknown; those
were caught only by the answer counts and an RTL assertion.

Runs SC2 and X2 (commit 1f97fe7) repeated both on the layouts of runs R16
(bank) and R17 (top) and on the RTL with the bank's ingress hold change. The
selector's layout had not changed since SC1::

  link_bank      scan shift: 20 chains, longest 737 flops, 813 edges at 10 ns, 0 chains failed
  mmu_top        scan shift: 96 chains, longest 737 flops, 813 edges at 10 ns, 0 chains failed
  xcheck link_bank: cycles 40 to 496 after the reset release checked, 54 links, 48 dequeues, 1 walks, 0 errors
  xcheck victim_select: cycles 40 to 950 after the reset release checked, 203 requests, 202 admitted, 150 unlinks, 0 errors
  xcheck: cycles 169 to 681 after the main reset release checked, 6 ingress, 7 egress and 8 AXI transfers, 0 errors

Run SC3 (commit ef33bdb) repeated the scan shift on the layouts of run R18,
with each register file macro on a clock buffer of its own::

  link_bank      scan shift: 20 chains, longest 737 flops, 813 edges at 10 ns, 0 chains failed
  mmu_top        scan shift: 96 chains, longest 737 flops, 813 edges at 10 ns, 0 chains failed

Run SC4 (commit 22286cc) repeated the top's scan shift on the layout of run
R19::

  mmu_top        scan shift: 96 chains, longest 737 flops, 813 edges at 10 ns, 0 chains failed

Run SC5 (commit 055041c) repeated it on the layout of run R21, with the dense
M8 and M9 grid::

  mmu_top        scan shift: 96 chains, longest 737 flops, 813 edges at 10 ns, 0 chains failed
