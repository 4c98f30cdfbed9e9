Flat timing across the hierarchy
================================

Flat timing reads every level's netlist with its own extracted parasitics
(the bank's file once for each of its four copies), one corner a session,
with the trees built and the top's port budgets counted from the mean clock
arrival. It is run by ``make flat-timing-mmu_top``.

Run F1 (placed levels, ideal clocks) found 28 selector inputs over the 500 ps
top-side budget, worst ``u_select/alpha[2]`` at 599.2 ps, a path of four
repeaters from the register file in the north-west corner. The top now
registers the configuration values once more on their way to the partitions
(commit fa37874), which left one pin at 524.4 ps on the placed layout and none
after routing.

Run F2 (routed levels of commit 4947edd) failed setup by 7.1 ps inside
``u_bank2`` (``u_table/looked_match[31]`` to ``u_table/lane_equals[14]``),
a path with +3.8 ps in the bank's own routed timing, and an egress output
(``egr_nonempty[58]``) by 3.4 ps. The bank now repairs to a 20 ps setup
margin and the top to 15 ps (commit 0e1afbb).

=========================================  ===========  ===========
Figure (ps)                                F2           F3
=========================================  ===========  ===========
setup, SS                                  -7.1         +4.2
hold, FF                                   +8.9         +8.9
worst top-side input (budget 500)          465.5        459.9
worst partition-side output (budget 326)   245.0        248.5
clk insertion at SS, min to max            472 to 621   477 to 692
clk skew across levels, SS / FF            149.0 / 66.9 214.9 / 91.9
aclk skew across levels, SS / FF           7.0 / 3.2    13.4 / 5.2
=========================================  ===========  ===========

The dequeue round trip to ``u_bank0`` in run F3, setup slack at SS by
register stage (request at the east port in cycle 0, response at the port in
cycle 9)::

  1     east edge, request registered         73.9
  2     hub, queue table issue               101.8
  3     hub, crossbar request register       331.4
  4     bank edge, bank input register       170.6
  5     bank, head and flags                  86.7
  6     bank edge, bank output register      146.1
  7     hub, crossbar response register      100.1
  8     hub east, return register            624.4
  9     east edge, output register           582.4
  port  east edge, output port                32.8

The widest clock spread is at the top's own sinks (up to 691.8 ps), which
include the counter macros hung on the register tree. The script failed as
intended on run F1 (budget) and run F2 (setup).
