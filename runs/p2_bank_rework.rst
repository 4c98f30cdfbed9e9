Bank rework for timing and area
===============================

At run P1 the bank placed at +39.6 ps with 93,608 cells, but the sustained
workload run of the testbench failed (run B1): both ingress readies fell for
one cycle inside the measured window.

The bank was reworked (commit b52abfb). The reset is registered inside the
bank, because the port budget left too little time for its fanout. The
per-queue selects of the five operations are decoded once in the input
register and shared by the table reads. The read queues of the macro
scheduler were merged, one per half of the macros, and every field write
now carries its parity from one place.

==============  ==========  =========  =========  ===========
Run             Cells       Flops      WNS (ps)   Hold (ps)
==============  ==========  =========  =========  ===========
P1 (3d722d6)    93,608      15,959     +39.6      +16.3
P2 (b52abfb)    86,932      14,719     +40.7      +15.6
==============  ==========  =========  =========  ===========

The workload run passes after the rework (run B2). The run was not repeated
on the old bank with a probe, so which of the changes removed the ready drop
was not isolated.
