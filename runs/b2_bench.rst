Testbench at the trial netlist
==============================

The testbench has eleven runs, started by the sign-off command's bench check
(``signoff run signoff/mmu_top.toml --only lock,design,bench``).

==========================  ==================================  ==================================
Run                         B1 (3d722d6)                        B2 (b52abfb)
==========================  ==================================  ==================================
test=workload               fail: ingress ready low 1 cycle     pass
test=pushout                fail: victim queue dropped after    fail: victim queue dropped after
                            12 cells                            36 cells
other nine runs             pass                                pass
enqueue, dequeue rate       1.999, 2.000                        2.000, 2.000
pushout rate                0.813                               0.941
dequeue round trip          9 cycles to every bank              9 cycles to every bank
==========================  ==================================  ==================================

In B2 the pushout run ends with::

  BENCH FAIL cycle 5719: queue 8 lost only 36 cells to pushout, it stopped being a victim

The run stays listed in the pending items until the design is fixed.

A queue whose start cells lie in two banks made the other two banks walk all
16 steps, so each walk took about 86 cycles and a victim queue was pushed
out only every 103 cycles. The selector now sends a walk limit to each bank
still walking once another bank has found a start cell (commit 2766ffb). In
run B3 every run passes, a walk of queue 8 takes about 26 cycles, and queue 8
loses 78 cells.

The workload's pushout rate reads 0.969 against the goal of 1.0. A cycle
trace of the sequencer in that run (a copy of the bench with a trace, not
committed) showed an unlink in every one of the 2,500 cycles of the window.
The bench reads the 55 queues' pushout counters one at a time over 540
cycles at each end of the window and divides by the distance between the
mean read cycles, so a 32-cell victim packet pushed out between a queue's
read and the mean cycle moves the sum by up to 32 cells: 84 cells short over
the window in this run. The goal stays open until the bench measures the
rate exactly.
