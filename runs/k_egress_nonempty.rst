Egress nonempty timing
======================

The interface description gave no figure for how long ``egr_nonempty`` can
be low while a queue holds a cell that may leave, nor for when a newly
linked cell can first be dequeued. Run N1 measured both on the RTL of commit
22ff74c with scratch testbenches that drive ``mmu_top`` directly (not part
of the project), counting dequeueable cells from the requests, and the
refill path was traced in the RTL.

=========================================================  ==========  ==============
Case (enqueue request in cycle 0)                          First       ``egr_nonempty``
                                                           dequeue     high
=========================================================  ==========  ==============
one-cell packet into an empty queue, every link and bank   cycle 8     cycle 10
held start cell released by its end cell                   cycle 4     cycle 6
=========================================================  ==========  ==============

A refill started by a dequeue requested in cycle 0 is issued in cycle 5,
granted in cycle 7 at the earliest, lands in cycle 10, and its credit
reaches the queue table row at edge 13 and the port at edge 14. With both
links dequeuing one queue and no other traffic, ``egr_nonempty`` was low for
8 cycles at a time, 7 with one link. Each cycle that the refill read waits
adds one: up to 23 reads ahead of it in its half's queue, a tail read on its
macro, and landings held back while an operation of their own queue is in
the bank's input register.

=================================================  ===================
Directed stress                                    Longest low run
=================================================  ===================
61 queues whose next entries sit in bank 0,        16 cycles
dequeued two a cycle
the same, with cells timed to hold landings back   33 cycles
the same, with pushout unlinks                     16 cycles
random traffic on 2 to 64 queues, 20,000 cycles    5 cycles
=================================================  ===================

No upper bound was derived. A live refill's landing is held back for a few
cycles at most, because links of one queue cannot reach the same bank in two
cycles in a row and the sub-list has at most one credit while its refill is
pending. A landing of a refill that an unlink cancelled has no such limit,
and the landings behind it in its half wait too. That case was worked from
the RTL and not simulated.
