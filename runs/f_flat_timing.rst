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
hold, FF                                   +8.9         +8.9                      +8.9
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

Run F4 (commit e8f8cd2, the top laid out again for the PUSHOUTS_ALL register,
run R14) failed setup by 30.7 ps on eight ``egr_nonempty`` outputs::

  Startpoint: u_dequeue_front/egr_nonempty[11]$_SDFF_PP0_
  Endpoint: egr_nonempty[11] (output port clocked by clk)
                      543.8  543.8   clock network delay (propagated)
                      435.3 1286.3   clock network delay (propagated)
                             -30.7   slack (VIOLATED)

The registers sat in the hub at x = 320 um, with 265 um of buffered wire to
their ports on the east edge, and flat timing counts the output budget from
the mean clock arrival over every level's registers, which the banks'
earlier trees pull down. The place stage now holds the registers named in
``PORT_REGISTERS`` beside their ports (commit 2f17163, run F5). Runs F6 and
F7 follow the bank's ingress hold change, one macro a clock leaf, and the
held port buffers at the top.

========================================  ===========  =============  ============  ===========
Figure (ps)                               F4           F5             F6            F7
========================================  ===========  =============  ============  ===========
setup, SS                                 -30.7        +4.9           +16.2         +15.7
hold, FF                                  +3.4         +8.9           +1.3          +6.8
worst top-side input (budget 500)         447.5        412.0          435.9         429.2
worst partition-side output (budget 326)  251.8        247.1          240.3         241.7
clk skew across levels, SS / FF           92.7 / 53.9  228.2 / 104.6  112.6 / 55.5  95.0 / 51.0
aclk skew across levels, SS / FF          15.4 / 5.1   9.9 / 7.6      8.9 / 2.7     15.7 / 5.9
========================================  ===========  =============  ============  ===========

The worst setup path of F7 lies in the top's queue table
(``claim_stage_margin`` to a row count) and its worst hold path at an ingress
input. Clock insertion at SS runs from 476 ps (a bank) to 571 ps (the top). The round trip to ``u_bank0`` in run F7, setup slack
at SS by register stage::

  1     east edge, request registered         28.4
  2     hub, queue table issue               134.8
  3     hub, crossbar request register       224.4
  4     bank edge, bank input register       214.7
  5     bank, head and flags                  98.9
  6     bank edge, bank output register      106.0
  7     hub, crossbar response register      107.7
  8     hub east, return register            595.4
  9     east edge, output register           585.7
  port  east edge, output port                58.4

Runs F8 (commit ef33bdb, each register file macro on a clock buffer of its
own) and F9 (commit 22286cc, the top's supply connections mended) are on the
final layouts of runs R18 and R19. F10 (commit 2c93fa3) is on the top of run
R20, placed and routed again with the dense M8 and M9 grid, and the same
partitions. F11 (commit 7eb3cc6) is on run R21, which adds M7 pairs over the
selector:

========================================  ============  ============  ============  ============
Figure (ps)                               F8            F9            F10           F11
========================================  ============  ============  ============  ============
setup, SS                                 +10.8         +15.5         +3.7          +8.8
hold, FF                                  +8.9          +8.9          +8.9          +8.9
worst top-side input (budget 500)         438.6         437.9         455.1         479.3
worst partition-side output (budget 326)  256.9         256.6         261.5         248.7
clk skew across levels, SS / FF           73.4 / 44.4   73.5 / 44.5   69.2 / 43.8   67.6 / 39.9
aclk skew across levels, SS / FF          8.0 / 1.5     8.0 / 1.5     6.7 / 3.4     5.4 / 7.0
clk insertion at SS, min to max           457 to 531    456 to 530    481 to 551    461 to 528
========================================  ============  ============  ============  ============

The least round-trip stage of F9 is the east request register at +29.7 ps,
and the egress output port stage reads +110.8 ps. In F10 the least stage is
the same register at +7.3 ps and the port stage reads +132.2 ps. The worst
setup path of F10 (+3.7 ps) runs from scan_in[41] into an input register of
u_bank2 in functional timing; the next are the east request registers. In
F11 the worst is again a scan input (scan_in[33] into u_bank1, +8.8 ps), the
least round-trip stage is the east request register at +35.2 ps and the port
stage reads +85.4 ps.

In F3 the widest clock spread was at the top's own sinks (up to 691.8 ps),
which include the counter macros hung on the register tree; with one macro a
leaf (F6, F7) the top's sinks end at 571 ps. The script failed as
intended on run F1 (budget) and run F2 (setup).
