Port budgets as numbers and the third release run
=================================================

The hand-off constraints write each port budget as a number, while the
project's constraints counted it from the clock pin of the register nearest
the mean clock arrival. Run H4 on the final layouts of RS2 found the two
sets apart in 7 of 108 rows, all at the outputs. Static timing gives a delay
with a reference pin reconvergence credit for the clock path that the
launching register shares with the reference register, up to 63.1 ps at
the hold check of the top's ``aclk`` outputs. A register outside the level
shares none of the level's tree, so the credit was not real, and the
project's output slack was optimistic by that much.

Change
------

With one corner loaded, as in sign-off, static timing, the plain
constraints' generation and the top's repair on the routed layout, each
budget now counts from the mean clock arrival at the level's registers as a
number: the budget plus the arrival for an input delay, the budget less the
arrival for an output delay (commit 33731ca). The arrival is measured as the
constraints are read, so every such session reads its parasitics first. The
layout's repair after the clock tree and at global route loads all three
corners in one session, and there the budgets still count from the
reference register's clock pin, which static timing places right at each
corner.

A first version wrote numbers in the three-corner sessions too. One number
then served every corner, and the hold check at the slow corner took the
fast corner's arrival (144.5 ps in the bank) against registers clocked at
about 288 ps. The bank's clock tree stage found 2,288 hold violations
instead of 780, the routed bank held 2,905 hold buffers instead of 1,552,
and its flow report read -96.3 ps of setup at SS on its inputs::

   764.3  764.3 ^ input external delay
   ...
  -96.3   slack (VIOLATED)

That version was not committed.

The top's repair on the routed layout runs setup at SS and then hold at FF,
one corner a session. Under the new budgets no endpoint missed the 10 ps
hold margin at FF, and the repair then padded 706 endpoints that met it
narrowly with 1,723 buffers. Its session cannot see the slow corner, and
the top's west outputs lost their setup slack (-44.5 ps at
``ing1_rsp_valid``). The hold repair there now runs only where an endpoint
misses the margin.

Results on the new layouts
--------------------------

The partitions' layouts and views built from commit 33731ca are
byte-identical to those of RS2, since their layout sessions read the same
constraints as before. The top differs from its routed repair on. Timing
runs of the sign-off command (``--only timing --record``, on layouts built
from 33731ca):

=============  ========  ========  ========  ========  ==================
Level          Setup SS  Hold FF   Setup SS  Hold FF   Runs
               before    before    now       now
=============  ========  ========  ========  ========  ==================
link_bank      +7.0 ps   +9.4 ps   +30.0 ps  +9.4 ps   L11, then L12
mmu_top        +20.2 ps  +13.4 ps  +22.7 ps  +9.8 ps   T14, then T15
=============  ========  ========  ========  ========  ==================

The bank gains setup only at its ports. At SS its budgets counted from the
reference register's late arrival for an input delay (288.3 ps) and its
early arrival for an output delay (242.5 ps), and now count from the mean
arrival (265.4 ps), as the plain constraints of the two builds record.

Flat timing on the same layouts (run F16) gave +15.8 ps of setup at SS and
+8.9 ps of hold at FF, as F15 did, with every partition pin within its
budget.

``make handoff-timing`` on these layouts (run H5) found the same worst path
and the same slack, to 0.001 ps, in every one of the 108 rows::

  mmu_top.func.fast          min  outputs     36.044    36.044   0.000  same path, same slack
  ...
  18 runs, 0 differences

The check had failed on H4's constraints (7 differences), which is the
bad input it was seen to fail on.

Third release run
-----------------

Run RS3 was one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone
of commit adf9dab with an empty build folder. It took 122 minutes, the top's
run 74 of them at fourteen threads. Its layouts are byte-identical to those
built for L12 and T15. Every step passed (summary and check lines in
``runs/rs3_signoff_excerpt.txt``)::

  signoff-link_bank          39 min  pass  SIGNOFF PASS link_bank: 29 passed; ...
  signoff-victim_select      26 min  pass  SIGNOFF PASS victim_select: 28 passed; ...
  signoff-mmu_top            74 min  pass  SIGNOFF PASS mmu_top: 30 passed; ...
  0 steps failed

=============  ========  ========  =========  ======  =====  ========  =======  =======
Level          Setup SS  Hold FF   Power TT   Drop    Lines  Branches  Mutants  Control
=============  ========  ========  =========  ======  =====  ========  =======  =======
link_bank      +30.0 ps  +9.4 ps   45.84 mW   0.54%   95.3%  93.3%     26/30    16/20
victim_select  +32.6 ps  +7.4 ps   5.75 mW    0.39%   100%   99.5%     27/30    15/20
mmu_top        +22.7 ps  +9.8 ps   202.75 mW  1.20%   97.4%  95.9%     26/30    16/20
=============  ========  ========  =========  ======  =====  ========  =======  =======

The runs are L13, V10 and T16, each with its record check equal to the
recorded figures. The top's cell area fell from 5,303 to 5,268 um2, since
its routed repair no longer adds hold buffers. The top's DRC ran on 437 of
the die's 2,183 windows, the command's sample, with 0 violations. Flat
timing (F17) read +15.8 ps and +8.9 ps, with the round trip to ``u_bank0``
from +80.3 ps (stage 2) to +583.1 ps, and +118.8 ps at the east request
register, which the numeric input budget no longer counts from a late
edge. The drop summed across levels (D3) is at most 1.74% (bank 0) and
0.64% at the selector, as in D1. The top's general survivors are the same
four as in T14 (1, 7, 10 and 28).

``make handoff-timing`` on the build of RS3 (run H6) wrote the 41 views with
the manifest at commit adf9dab (clean), found 0 differences in the pin
orders, and 0 differences in the 108 timing rows. A trial of ``.ci/run``
from a clean clone of adf9dab with an empty ``HOME``, alone on the machine
(run C2), passed all 16 steps in 1,282 s.
