Partition port budgets
======================

Every port of ``link_bank`` and ``victim_select`` is registered inside the
partition, and the top side of each boundary path also starts or ends at a
register: the crossbar registers drive the bank and selector inputs, and the
partition outputs are captured by crossbar registers. A boundary path
therefore crosses the partition edge once, within one 851 ps cycle of
``clk`` less 25 ps of setup uncertainty.

Each partition's constraints describe the top side of these paths as input
and output delays, counted from the mean clock arrival at the registers. The
same figures stand as ``[[timing.port]]`` entries in the partition's sign-off
configuration.

Budgets
-------

=====  ==================================  ============  =============
Mode   Ports                               Input delay   Output delay
=====  ==================================  ============  =============
func   every port but ``clk``              500 ps        500 ps
shift  ``scan_en``, ``scan_in``,           2,500 ps      2,500 ps
       ``scan_out``
shift  every other port but ``clk``        500 ps        500 ps
=====  ==================================  ============  =============

Minimum input and output delays are 0 on every port.

Derivation
----------

The figures below are estimates at the slow corner (SS) from the kit's
Liberty tables and the platform's wire RC, with the 5% late derate applied.
The wire is 300 um on M4 with a repeater (``BUFx4``, LVT) every 100 um,
which is the longest boundary route expected at the top.

==================================  ==============  ==============
Item                                Input path      Output path
==================================  ==============  ==============
launch clock-to-output (DFFHQNx1)   89 ps (top)     89 ps (part.)
300 um of repeated wire (3 stages)  208 ps (top)    208 ps (top)
port buffer in the partition        42 ps (part.)   42 ps (part.)
setup of the capturing register     21 ps (part.)   21 ps (top)
==================================  ==============  ==============

Each stage of repeated wire is about 45 ps of buffer and 21 ps of wire
(20.3 ohm and 0.189 fF per um on M4). The split between the two sides then
comes out as follows.

==================================  ==============  ==============
Side                                Input path      Output path
==================================  ==============  ==============
top side, estimate                  297 ps          229 ps
top side, budget                    500 ps          500 ps
partition side, estimate            63 ps           131 ps
partition side, budget              326 ps          326 ps
==================================  ==============  ==============

The partition side gets 851 - 500 - 25 = 326 ps. Both sides keep about
200 ps or more of margin, which covers the skew between the top's registers
and the partition's, hold buffers at the boundary and routing detours.

Scan ports
----------

The scan chains of a partition run straight to the top's scan ports, with no
register at the partition edge. In shift mode the top's scan ports carry the
specification's 2 ns on a 10 ns period. The partition's scan ports take
2,500 ps, which leaves up to 500 ps for the top's wiring across the die and
7,475 ps inside the partition.

In functional mode the chain ports carry no data. The top gives them a
nominal 200 ps, so that 200 ps plus the 208 ps of wire stays within the
partition's 500 ps input budget.
