Sizing from the first synthesis
===============================

Run S1 synthesized every level at ``QUEUES`` of 256, 128 and 64 at the slow
corner (commit b4d4cf2). The counts are in the specification (Sizing).

=======  ===========  ===============  =========  =========
QUEUES   link_bank    victim_select    mmu_top    all
=======  ===========  ===============  =========  =========
256      223,903      76,998           96,912     1,069,522
128      152,851      39,980           54,367     705,751
64       115,557      25,247           33,181     520,656
=======  ===========  ===============  =========  =========

The sign-off command fits about 110,000 synthesized cells in one level, and
the bank was over that at every value in the range. Its macro scheduler,
75,094 cells, does not scale with ``QUEUES``. ``QUEUES`` was set to 64, and
the scheduler was marked for reduction before trying 128 again.

Run S2 repeated the synthesis at 128 and 64 after the bank rework (commit
b52abfb), with the read queues of the scheduler merged.

=======  ===========  ===============  =========  =========
QUEUES   link_bank    victim_select    mmu_top    all
=======  ===========  ===============  =========  =========
128      120,440      53,765           63,304     598,829
64       86,932       28,171           32,957     408,856
=======  ===========  ===============  =========  =========

The bank at 128 is still over the per-level size, so ``QUEUES`` stays at 64.
