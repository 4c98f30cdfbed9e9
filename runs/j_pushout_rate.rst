Pushout rate with victim lengths from walks
===========================================

The sustained workload measured 1.0000 cells pushed out a cycle (T16), but
its victims held 32-cell packets whose lengths were known from their end
cells, so every claim could follow the last without waiting. After a
victim's tail packet is pushed out, the queue's new tail length is unknown
until its length walk ends, and one walk runs at a time. Once every
victim's length has to come from a walk, pushout frees one packet a walk.

Change to the workload
----------------------

The workload's victims now hold 8-cell complete packets, 128 cells a queue
(a plusarg sets another length for a measurement outside the sign-off
runs). Its window opens only after every victim's first tail packet, whose
length was known from its end cell, has been pushed out, and after pushout
has been seen to wait for a walk (fewer cells than three quarters of the
cycles in a 64-cycle sample of PUSHOUTS_ALL, or 3,000 cycles at most). In
250-cycle slices the 8-cell rate then reads 0.254 to 0.286, where the first
slice after the known tails read 0.611. The bench prints the figure and no
check of its own judges it.

Results
-------

Runs of the workload on the RTL of commit 067a21b (bench of the sign-off
command's build, run alone with ``+victim_cells``):

=====  ============================  ============  ======  =========  =======  =======
Run    Victim packets                Window start  Pushed  Pushout    Enqueue  Dequeue
=====  ============================  ============  ======  =========  =======  =======
W1     8 cells, lengths from walks   4,985         665     0.2660     2.000    2.000
W2     32 cells, lengths from walks  7,889         1,346   0.5384     2.000    2.000
T16    32 cells, lengths known                     2,500   1.0000     2.000    2.000
=====  ============================  ============  ======  =========  =======  =======

The window is 2,500 cycles in each run. On the RTL before the bank's write
repair, the 32-cell run read 0.5332 and its ingress readies fell for one
cycle (enqueue rate 1.999), when one batch wrote both new entries and both
old tails into one macro and passed the write queue's ingress level. That
pattern no longer occurs (record of the reset and write queue repairs).

The target of 1.0 cell a cycle is not met with lengths from walks. The
goal stands open in the pending list with the W1 figure, and the
specification (Pushout, Throughput) and the design review (C10) say so.
Not tried: walks of several queues at once, or keeping more than one
packet length a queue, either of which would change the selector and the
bank.
