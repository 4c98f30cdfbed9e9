Reset and write queue repairs after release 1.0
===============================================

Three faults of the RTL of release 1.0 were mended in one change of the
RTL, and every level was laid out and signed off again from it.

One-cycle AXI reset
-------------------

The AXI readies were registers that the synchronized AXI reset cleared at
the same ``aclk`` edge as the handshake state behind them. After
``aresetn`` was sampled low by one edge, a read and a write driven from the
first edge that samples it high were accepted at the edge that reset the
handshake, and neither was answered. Each AXI ready port is now its
register ANDed with the synchronized AXI reset, and the register file's
fence against the main reset and the counter clear now starts at the main
synchronizer's output and spans every stage of the reset (commit e334d56).
The AXI readies fall at ``aclk`` edge 2 after ``aresetn`` (was 3).

One-cycle main reset
--------------------

The top's logic took the synchronized main reset registered once, and the
partitions registered that copy again, so a reset that one ``clk`` edge
sampled put the top in reset in one cycle and the partitions in the next.
Entries freed by dequeues in flight reached the selector after its own
reset and raised its free counts above the banks'. The top's logic now
takes the copy registered twice, so every level is in reset from ``clk``
edge 5 to edge 4', and the link readies fall at edge 4, a cycle ahead of the
logic behind them (commit e334d56). The counter clear ends at edge 132'.

Write queue overflow
--------------------

A link wrote the new entry's own fields and the old tail's next field. Once
a bank's free entries were all in one macro, both new entries and both old
tails of a batch fell into that macro, four writes a cycle against one
drained, and the ingress hold, ten batches late, could not stop the queue.
No level of a 16-deep queue covers that (it grows by 30 in the hold's
latency). A linked tail now keeps its own fields (prev and start) in its
sub-list row until the next link, which writes them with the tail's next
field in one masked write, and a mark writes only the link flags in its
prev's next field. A batch writes at most two entries (commit 690900f).
Synthesis of the bank went from 14,737 to 16,152 flip-flops, 87,161 to
86,881 cells and 15,446 to 15,598 um2.

The refill read queues' backlog level of 6 left read-ons, stale reads and
stalled queue heads uncounted. The egress hold now counts refill reads in
flight, which only dequeues raise, and holds at 7, which bounds each
24-deep queue (commit 22ff74c, 8 flip-flops). The recycle FIFO's level was
found not to be derived (design review, case K3) and was left as it is.

Testbench
---------

The project's testbench gained a case for each fault: a one-cycle AXI
reset on an idle block and AXI and link traffic across AXI resets of 1, 2,
3 and 6 cycles (``test=axi_reset``); main resets of 1, 2, 3 and 8 cycles
with every port busy, and a fill of every bank after a one-cycle reset in
traffic (``test=main_reset``); and links streamed two a cycle into a bank
whose free entries are all in one macro, with STATUS bit 1 read and every
queue drained (``test=free_list``). A link request taken in the four cycles
from the first edge that samples ``rst_n`` low, or while it is low, may go
unanswered, as the integration notes state (Resets).

Run B9 is the bench of commit 067a21b on the RTL of commit 49e25d8 (release
1.0), built by the sign-off command with assertions; run B10 the same with
assertions off, so that the bench's own checks decide:

=================  ===========================================================
Run                Failing lines
=================  ===========================================================
B9 axi_reset       ``no RVALID 9 aclk cycles after the read address of 0x0000``
B9 main_reset      ``occupancy_counters.sv:188: Assertion failed ...
                   free_within_bank``
B9 free_list       ``link_scheduler.sv:564: Assertion failed ... write queue
                   overflow``
B10 axi_reset      ``cycle 179: no RVALID 9 aclk cycles after the read address
                   of 0x0000``
B10 main_reset     ``cycle 3819: read of 0x0014 gave 0x00002001, expected
                   0x00002000``
B10 free_list      ``cycle 13129: read of 0x0010 gave 0x00000002, expected
                   0x00000000 (mask 0x00000002)``
=================  ===========================================================

The other nine runs passed in B9. On the repaired RTL all 12 runs pass at
every level (B11, commit 22ff74c, and the sign-off run below).

Layout and sign-off
-------------------

Every level was synthesized, laid out and streamed out again from the
repaired RTL, in one layout run each, and no ECO script or patch serves the
new layouts. A first layout of the top on the bank's refill count (R31)
closed its flow at -33.4 ps on ``ing0_rsp_valid``: three scan inputs met
hold at +9.35 ps, under the routed repair's 10 ps margin, so the hold repair
at FF ran and padded 1,729 buffers over narrow endpoints, ten of them on that
output, in a session that cannot see the slow corner::

  -33.4   slack (VIOLATED)    u_enqueue_front/ing0_rsp_valid -> ing0_rsp_valid
  [INFO RSZ-0046] Found 3 endpoints with hold violations.

The routed repair now runs hold repair only where routing left an endpoint
missing hold itself, since the clock tree and global route repairs already
aim at the margin (commit 2422d27). The top then closed at +16.8 ps and
+9.4 ps (R32).

Run RS4 is one ``make signoff SIGNOFF_ARGS=--record`` on commit 2422d27.

=============  ========  ========  ========  ========  ============  ===============
Level          Setup SS  Hold FF   Power     IR drop   Mutants       Verdict
=============  ========  ========  ========  ========  ============  ===============
link_bank      +35.1 ps  +10.0 ps  47.2 mW   0.55%     23/30, 12/20  FAIL (mutants)
victim_select  +32.6 ps  +7.4 ps   5.78 mW   0.38%     26/30, 14/20  PASS
mmu_top        +16.0 ps  +9.1 ps   passed    open      26/30, 15/20  stopped
=============  ========  ========  ========  ========  ============  ===============

The top's run (T17) was stopped before its DRC (80 of 437 sampled windows
done), drop, LVS, routing, levels, goals and record checks finished;
its power check passed, and its figure is in its report only at the end. The
levels check needs the bank's run to pass, so the top cannot give SIGNOFF
OPEN from this run. The static drop summed across levels (D4) waits for the
top's drop analysis and did not run.

Before the repairs the same levels gave +30.0, +32.6 and +22.7 ps of setup
and +9.4, +7.4 and +9.8 ps of hold (L13, V10, T16). The bank's new mutant
draw leaves 7 of 30 and 8 of 20 in control alive, mostly in the forwarding
of queued own-field writes, the write slot selection, the write mask and the
hold levels. No better case was written for them, and the check stands in
the pending list. Flat timing gave +16.8 ps of setup and +8.9 ps of hold
(F18), and the equivalence of each level's final netlist with its RTL and
the early constraint checks of every level passed on these layouts.

Not done: better cases for the surviving mutants, a derivation or repair of
the recycle FIFO level, a bound on the landing holds of cancelled refills,
the hand-off views and hand-off timing on these layouts, the rest of the
top's sign-off run, the summed drop, and a release run.
