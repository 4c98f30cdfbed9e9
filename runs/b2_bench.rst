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
