Equivalence x values and a seeded fault
=======================================

Run Q1 (commit 79bbb30) ran the equivalence job of every level
(``make equiv-LEVEL``) on the final netlist of that level's flow run. The
input checksums of each flow run match the commit. Every level's reference
has x findings, so every job let an x of the RTL take any value. Where each
x comes from, and why it is safe, is set out in the tools README.

=============  ===============  ==========================  ========  ========
Level          x in the RTL     Result                      Exit      Proof
=============  ===============  ==========================  ========  ========
victim_select  select default   equal                       0         10.3 s
link_bank      select default,  equal                       0         41.9 s
               index
mmu_top        select default,  equal                       0         39.4 s
               index
=============  ===============  ==========================  ========  ========

A real fault was then placed where no x reaches. In a copy of the
selector's final netlist (``build/q1/victim_select_fault.v``) the cell
``_38818_`` was changed from ``OR2x2_ASAP7_75t_R`` to ``AND2x2_ASAP7_75t_R``,
with its pins unchanged. It feeds the OA211 that drives the data input of
``u_occupancy/free_count[0]``, bank 0's free count. The selector's only x
lies in the next state of the sequencer's ``walk_busy``, which is outside
that cone. The same job ran on the copy::

  make equiv-victim_select EQUIV_NETLIST=build/q1/victim_select_fault.v EQUIV_WORK=build/q1/fault
  make equiv-victim_select EQUIV_WORK=build/q1/clean

===========================  ====================================  ==========  ========  ========  ========
Netlist                      Result                                Proof exit  make      Proof     Job
===========================  ====================================  ==========  ========  ========  ========
final, unchanged             equal                                 0           0         10.3 s    11.2 s
final, ``_38818_`` as AND2   counterexample at ``free_cells[0]``   1           2         44.2 s    45.3 s
                             in frame 12 after reset
===========================  ====================================  ==========  ========  ========  ========

The proof found a counterexample at the selector output ``free_cells[0]``
12 frames after reset and exited 1, so the job failed. Its list of suspect
cells named NOR2 cells and the data inputs of ``u_occupancy/above[0]`` to
``[3]``, not the changed cell, so the fault was traced from the differing
output. The unchanged netlist passed again right after.

Each job was also run by hand with the x values no longer free, so that the
netlist had to agree whatever value an x takes, the rest of the job
unchanged. The selector (12 s) and the top (42 s) passed. The bank gave no
answer within its budget (1461 s, exit 2), so the bank's proof depends on
letting an x take any value. Which of its x
values it needs was not isolated. The read queue index, which is safe only
in states reached from reset, is the likely one.

One bank job ran on a netlist from an earlier free list change against the
RTL before that change. It ended without an answer after 1543 s (exit 2)
rather than with a counterexample, so a real difference can end as no
answer. The job fails on either exit.

Only the selector was seeded with a fault. No fault was placed in the bank
or the top, nor inside the reach of an x.
