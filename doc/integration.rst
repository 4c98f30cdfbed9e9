Cornetfish-MMU integration
==========================

Cornetfish-MMU is integrated as one hard block, ``mmu_top``, with an outline
of 585.792 x 366.12 um. It holds the four link banks (``u_bank0`` to
``u_bank3``), the victim selector (``u_select``) and 35 register file
macros, eight in each bank and three at the top. Signal wiring uses M2 to
M7. M8 and M9 carry only the supply grid, and the M9 straps are the block's
supply pins. Every signal port is registered at the die edge.

The block is not signed off. Its open items are listed with the sign-off
configuration. Each figure below names the run that gave it, as listed in
the run records (Runs).

Views
-----

``make handoff`` (also the default target of ``make``) builds every level
through stream-out and copies its views to ``build/handoff/LEVEL/``, where
LEVEL is ``mmu_top``, ``link_bank`` or ``victim_select``.

=============  ======================================  ==========================================
View           File in build/handoff/LEVEL/            Content
=============  ======================================  ==========================================
layout         ``LEVEL.gds``                           routed layout with filler cells
abstract       ``LEVEL.lef``                           outline, pins, and obstructions on every
                                                       layer the level uses
timing         ``LEVEL_slow.lib``,                     timing model at the SS, TT and FF corners
               ``LEVEL_typical.lib``,
               ``LEVEL_fast.lib``
netlist        ``LEVEL.v``                             routed netlist with scan chains
parasitics     ``LEVEL.spef``                          extracted parasitics of the level's own
                                                       nets
constraints    ``LEVEL.MODE.CORNER.sdc``               plain SDC for ``func`` and ``shift`` mode
                                                       at ``slow``, ``typical`` and ``fast``
pin order      ``pin_order_west.txt``,                 west and east pins of ``mmu_top``, north
               ``pin_order_east.txt``                  to south (``mmu_top`` only)
=============  ======================================  ==========================================

``build/handoff/manifest.txt`` lists every file of the hand-off with its
sha256, the build stage that wrote it and the hash of that stage's stamp,
and the commit of the sources, marked dirty where the work tree held
uncommitted changes.

The top's GDS holds the partitions' layouts, so the partitions' own views
are needed only for timing or checks inside the block. The top's netlist
instantiates ``link_bank`` and ``victim_select`` as modules, and its
parasitics cover the top's nets alone. Flat timing of the block therefore
reads the netlist and parasitics of every level, those of the bank once for
each of its four instances.

The timing models are written from the routed layout and its parasitics,
under the functional constraints and with the clock trees built. The clock
pin of each model carries the level's own insertion delay as its minimum and
maximum clock tree path.

The register file macro (``fakeregfile_128x64``) comes with the PDK's
platform as an abstract model only, a LEF and a typical timing view. Its cell
in every GDS is empty, and the layout of the real macro must be merged in
its place before a full-chip DRC or LVS.

The project's own constraints count every port budget from the mean clock
arrival at the level's registers, which a procedure of the sign-off command
measures on the layout as the constraints are read (see Edges and budgets).
With one corner loaded, as in sign-off and static timing, the arrival is a
number. An input delay is the budget plus that arrival, and an output delay
the budget less it. A register outside the level shares none of the level's
clock tree, so no reconvergence credit is taken at the ports. The layout's
repair loads every corner at once, and there the budgets count from the
clock pin of the register nearest the mean arrival, which static timing
places right at each corner.

The hand-off constraints are generated from the project's and the routed
layout at each corner, with the measured arrivals written in as numbers,
and need nothing else. Clocks are propagated. ``make handoff-timing`` reads
both sets, one session for each level, mode and corner. On the layouts of
release 1.0 it found the same worst path with the same slack in every
session (runs H5 and H6). It has not been run on the current layouts.

The pin-order columns are given in Cornetfish-MMU floorplan, Pins. West
pins are ``ing0_*`` north of ``ing1_*``. East pins are ``egr0_*``, then
``egr1_*``, then ``egr_nonempty`` from bit 0 southwards. Both groups
alternate between M4 and M6 on a 0.192 um period and are spread over the
middle of the hub band. ``make handoff`` fails where a listed pin's layer,
direction or position differs from the routed layout, or a pin of the edge
is not listed.

Clocks
------

The block has two clocks, each on a port of its own.

============  =====  ==========  =========================================================
Port          Edge   Period      Requirement
============  =====  ==========  =========================================================
``clk``       south  851 ps      main clock, 1.175 GHz
``aclk``      north  1,702 ps    ``clk`` divided by two outside the block, every rising
                                 edge on a rising edge of ``clk``
============  =====  ==========  =========================================================

The constraints declare ``aclk`` as generated from the ``clk`` port, so every
path between the two clocks is timed as synchronous, with no offset between
the two ports. Any offset that the chip's clock network leaves between them
adds directly to those paths, which have been among the tightest of the top
(Clock trees, routing and stream-out, Routed repair at the top). In shift
mode both ports take the tester's 10 ns clock in phase, and ``aclk`` is not
divided.

Inside the block each level has its own tree, and the ``aclk`` tree is
delayed to match the ``clk`` tree (Cornetfish-MMU floorplan, Clocking). Every
budget at the edge counts from the mean clock arrival at the block's own
registers, not from the clock port. The chip's clock network must therefore
clock the neighbours' registers at that arrival, which the top's timing
model gives as the clock tree path of its clock pins. At the slow corner the
``clk`` arrival at the registers of all levels runs from 484 to 553 ps
(run F18).

Edges and budgets
-----------------

=================================  =====  ========  =====  ===========================
Ports                              Edge   Layers    Clock  Cornetfish-MMU interface
=================================  =====  ========  =====  ===========================
``ing0_*``, ``ing1_*``             west   M4, M6    clk    Ingress links
``egr0_*``, ``egr1_*``,            east   M4, M6    clk    Egress links
``egr_nonempty``
``aclk``, ``aresetn``,             north  M5, M7    aclk   AXI4-Lite slave
``s_axi_*``
``clk``, ``rst_n``, ``scan_en``,   south  M5, M7    clk    Clocks and resets, Scan
``scan_in``, ``scan_out``
=================================  =====  ========  =====  ===========================

An input budget is the time that the neighbour may take from the clock edge
to the block's port. An output budget is the time that the neighbour needs
from the port to its capturing register, setup included. The block takes the
rest of the period less 25 ps of setup uncertainty. Minimum input and output
delays are 0 on every port, and hold is checked with 8 ps of uncertainty.
The constraints drive every input through a ``BUFx4_ASAP7_75t_R`` and load
every output with 4 fF.

=====  =====  ======  ==============  ==============  ===============
Edge   Clock  Mode    Input delay     Output delay    Block's share
=====  =====  ======  ==============  ==============  ===============
west   clk    both    340 ps          340 ps          486 ps
east   clk    both    425 ps          425 ps          401 ps
north  aclk   both    765 ps          765 ps          912 ps
south  clk    shift   2,000 ps        2,000 ps        7,975 ps
south  clk    func    200 ps          200 ps          626 ps
=====  =====  ======  ==============  ==============  ===============

The block's share is given for the functional period. The south figures
apply to ``scan_en`` (shift mode only), ``scan_in`` and ``scan_out``. In functional mode the chain ports carry no data and their
200 ps is nominal. ``scan_en`` must then be held low. The resets have no
budget. Each is bounded to one period from its port to the first stage of its
synchronizer (851 ps in functional mode, 10 ns in shift mode) and has no
hold check.

At the slow corner the block's worst setup slack is +22.7 ps and its worst
hold slack at the fast corner +9.8 ps in the sign-off run of the final top
(run T17). Flat timing reads +133.6 ps from the egress request ports to
their registers and +67.5 ps from the output registers to the egress
response ports (run F18).

Resets
------

``rst_n`` and ``aresetn`` may change at any time, and both edges pass
through a two-stage synchronizer on ``clk`` and ``aclk`` respectively. Every
reset inside is synchronous, so each clock must run while its reset is low.
The top registers the synchronized main reset once for the partitions, which
register it again, and twice for its own logic, so every level is in reset in
the same cycles. A main reset that one ``clk`` edge samples is a full reset of
every level.

In the table, edge 1 is the first edge that samples the reset low, and edge
1' the first that samples it high again.

===========  =============================================  =============================================
Reset alone  Effect                                         Ports
===========  =============================================  =============================================
``rst_n``    Every level is in reset from ``clk`` edge 5    The link readies fall at ``clk`` edge 4 and
             to edge 4'. Every queue is emptied, the        rise at edge 133'. The AXI readies fall at
             configuration and status registers return to   the first ``aclk`` edge from ``clk`` edge 3
             their reset values, and the three counter      on, and rise at the first ``aclk`` edge from
             macros are cleared from edge 5' to edge 132'   ``clk`` edge 133' on. A transfer that the
             (STATUS bit 0 is high meanwhile). The AXI      reset cut is answered with SLVERR.
             handshake state is kept.
``aresetn``  Only the AXI handshake state is cleared. A     The AXI readies fall at ``aclk`` edge 2 and
             write in flight may or may not reach its       rise at ``aclk`` edge 3'. The link ports are
             register. Queues, configuration and counters   not affected.
             are kept.
===========  =============================================  =============================================

Every ready is low in the cycle before each edge at which the logic behind it
is reset, so no transfer is accepted by logic in reset. A link response due
at ``clk`` edge 5 or later is not given, so requests accepted in the last
cycles before the readies fall get none. Each edge can come one cycle later
where the first synchronizer stage resolves late. The edges above are counted
in the RTL. The testbench holds the main reset low for 1, 2, 3, 8, 10 and
12 ``clk`` cycles and the AXI reset for 1, 2, 3 and 6 ``aclk`` cycles, each
alone and in traffic on every port, with accesses from the first cycle
after each reset ends (``test=main_reset`` and ``test=axi_reset``).
Four-state simulation of every level's RTL from reset left no control
output unknown (run RS4).

Supplies
--------

The block has one supply, VDD and VSS, at the kit's 0.7 V. The drop
analysis assumes flip-chip bumps on the array below, with 16 um pads, and its
figures hold for that array only. The floorplan writes the array to
``build/mmu_top/plan/bumps.csv``.

=====  ================  =============  =========================
Net    First bump (um)   Pitch (um)     Bumps
=====  ================  =============  =========================
VDD    22.896, 13.06     40 in x and y  14 columns by 9 rows, 126
VSS    42.896, 33.06     40 in x and y  14 columns by 9 rows, 126
=====  ================  =============  =========================

=====  ===========  ==========  ==========  ==========================================
Layer  Straps       Width (um)  Pitch (um)  Note
=====  ===========  ==========  ==========  ==========================================
M8     east-west    1.6         5.714       per net, seven per bump pitch
M9     north-south  2.0         8           per net, one strap under each bump column,
                                            supply pins of the block
=====  ===========  ==========  ==========  ==========================================

The grid below M8 and the partitions' connection on M6 and M7 are given in
the floorplan description (Cornetfish-MMU floorplan, Power grid). The static
drop limit of 3% of the supply is shared as 2% for the top and 1% for each
partition. The sign-off analysis feeds each bump at three points on M9 under
its pad, at its centre and 7 um to either side along the strap, and draws
each partition's current from the middle of its M6 supply pins.

=============  =====  =======  ====  ============================================
Level          Share  Worst    Run   Note
=============  =====  =======  ====  ============================================
mmu_top        2%     1.24%    T19   at bank 0's supply pins, partitions at their power
link_bank      1%     0.59%    L18   on VDD, at a clock buffer near the west edge
victim_select  1%     0.37%    V14
=============  =====  =======  ====  ============================================

The worst figure is the larger of the VDD and VSS drops. All three runs
were made on the final layouts, the top's by ``make signoff`` (run RS6) and
the partitions' again in sign-off runs of their own. Summed for each
partition instance, the top's drop at its supply pins and the partition's
own worst drop reach at most 1.83% (bank 0) and 0.62% at the selector,
against the 3% of the supply (run D6, on the partitions' runs of RS6, whose
drops L18 and V14 repeat).

=============  ==========  ====  ==========================================================
Level          Power (TT)  Run   Basis
=============  ==========  ====  ==========================================================
link_bank      47.3 mW     L18   the workload of the testbench, 21.0 mW of it the eight
                                 register file macros at 2.5 mW each
victim_select  5.65 mW     V14   the workload of the testbench
mmu_top        208.7 mW    T19   the workload of the testbench, with each bank and the
                                 selector at the figures above; the top's own cells draw
                                 6.0 mW, and the partitions and the three register file
                                 macros the other 202.7 mW
=============  ==========  ====  ==========================================================

Process monitor site
--------------------

The floorplan keeps a site free for the chip's process monitor, to be
reached by the sensor network. It lies in the top region at the north-west,
at 0.30 of the die width and 0.65 of its height, centred on a row boundary.

==================  ==========================================================
Item                Value
==================  ==========================================================
lower-left corner   163.738, 225.87 um
size                24 x 24 um
cells               none (placement blockage, rows split around the site, so
                    no tap or filler cell lies in it)
blocked layers      M1 to M6, by obstructions
open layers         M7 to M9, which carry the top's supply straps across the
                    site, and M7 signal wires may cross it
clearance           at least 5.184 um to ``u_bank3``, the hub band and the
                    counter macros
==================  ==========================================================

The block has no port for the sensor network.

Scan
----

Every flip-flop is a scan flip-flop, and each partition's chains run
straight to the top's scan ports with no register at the partition edge.
Each partition's chain pins lie on the south edge directly below it, so the
chains of the north banks cross the hub band and the south row on M7.

=================  ===========================================================  ====
Item               Value                                                        Run
=================  ===========================================================  ====
ports              ``scan_en``, ``scan_in[95:0]``, ``scan_out[95:0]``,
                   south edge, M5 and M7
chains             96: ``u_bank0`` on 0 to 19, ``u_bank1`` on 20 to 39,
                   ``u_bank2`` on 40 to 59, ``u_bank3`` on 60 to 79,
                   ``u_select`` on 80 to 87 and the top on 88 to 95
longest chain      737 flip-flops                                               SC5
chain rules        at most 1,000 flip-flops, never mixing ``clk`` and
                   ``aclk``, never leaving a partition
shift clock        ``clk`` and ``aclk`` at 10 ns, in phase
shift budget       2,000 ps in and out at the top's ports (2,500 ps at the
                   partitions' ports inside)
``scan_en``        shift enable and test enable of every clock gate, held low
                   in functional mode
=================  ===========================================================  ====

Run SC5 shifted a pattern through all 96 chains of the top's routed netlist
(layout R21, with the partitions' netlists under it) at 10 ns, and no chain
failed. No test patterns for stuck-at or transition faults have been
generated for the block.

Estimates
---------

The register file macros are abstract models, and the figures that rest on
them are estimates:

* Every timing figure through a register file macro uses its one typical
  view, derated by 10% at every corner. This matters most at the slow
  corner, and the block's timing models carry the same view.
* Every power figure counts each macro at a fixed 2.5 mW, from a view
  without its internal power.
* Every static drop figure follows from those power figures.
