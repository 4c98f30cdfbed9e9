Cornetfish-MMU floorplan
========================

The die is a rectangle of aspect 1.6:1. A horizontal hub band crosses it at
43% to 57% of its height and holds the bank crossbar and the queue table in
its middle, the ingress front at its west end and the egress front at its
east end. The north row holds the top region in the north-west corner (the
AXI register file, the three counter macros on the north edge and the
process monitor site), ``u_bank3`` and ``u_bank2``. The south row holds
``u_bank0``, ``u_select`` and ``u_bank1``. Every partition faces the hub band
with its pin edge, so the north banks are placed mirrored (MX). The plain
channels between partitions are at most 12 um wide.

The figures below come from the routed layouts of run R12 (``QUEUES`` = 64);
they follow the partition outlines and move when those change.

Sizes
-----

=============================  ===================  ===============================
Item                           Value                Source
=============================  ===================  ===============================
link_bank outline              188.352 x 150.12 um  62% utilization at the floorplan
victim_select outline          95.04 x 76.14 um     60% utilization at the floorplan
counter macro                  8.36 x 33.6 um       macro LEF
top standard cell area         4,566 um2            after synthesis
partition to die edge (e)      5.184 um             three placement grid steps
channel between partitions     10.368 um            limit 12 um
monitor site                   24 x 24 um           centered at 0.30 W, 0.65 H
=============================  ===================  ===============================

Partition origins and widths lie on a 1.728 um grid, the least common
multiple of the M3 to M7 track pitches and the site width, so that every
partition pin is on a top-level track in R0 and in MX, and the channels come
out as whole grid steps.

Two rules set the die. Each row is 0.43 H tall and must hold a bank with
its edge clearance, so 0.43 H >= 150.12 + 6.91 and H >= 365.2 um. The
monitor site at 0.30 W takes one bank's place in the north row, so two banks
fit between it and the east edge only if
0.70 W >= 12 + 5.18 + 2 x 188.35 + 10.37 + 5.18, that is W >= 585.0 um. The
south row (two banks, the selector and two channels, 492.5 um) fits inside
that width. The floorplan script steps the height by rows until every rule
holds, which gives a die of 585.792 x 366.12 um (0.2145 mm2) at an aspect of
1.600. The top's own cells then use 4.9% of the area left to them, so the
die is set by the rows and the monitor site, not by the top logic.

Placement
---------

=================  ==================  ===========  ================================
Item               Origin (um)         Orientation  Note
=================  ==================  ===========  ================================
u_bank0            46.656, 6.912       R0           farthest bank from the east edge
u_select           245.376, 81.216     R0           centered at W / 2
u_bank1            350.784, 6.912      R0
u_bank3            193.536, 209.088    MX
u_bank2            392.256, 209.088    MX
counter macros     36.328, 55.32,      MY, R0, MY   north edge, pins facing, each
                   69.16 (y 326.592)                pin column between M5 tracks
monitor site       163.738, 225.87     none         placement blockage and
                                                    M1 to M6 obstructions, centered
                                                    on a row boundary
hub band           y 157.41 to 208.71  none         51.3 um tall
=================  ==================  ===========  ================================

About 816 nets cross the middle of the hub band from east to west. Half of
the M2, M4 and M6 tracks over 51.3 um give 1,647, and the global route of
the top ended without overflow (run R12).

Inside a bank the eight link macros stand along the far edge in facing
pairs (one mirrored, one not), with a 14 um channel between the pin columns
of each pair and a soft blockage over it for hold buffers. The macro row
stands at y = 2.16 um, the first row height that is a whole number of M4
pitches, so that the macros' M4 pins lie on tracks. Each pin column lies
midway between two M5 tracks, and an M5 obstruction 0.076 um wide just inside
it keeps the router's vias off the macro's supply bars. The bank's pins
are on the edge toward the hub. The selector's pins are on its north edge.

Pins
----

=======  ========================================  =======  ===============================
Edge     Ports                                     Layers   Place
=======  ========================================  =======  ===============================
west     ``ing0_*``, ``ing1_*``                    M4, M6   hub band, link 0 north
east     ``egr0_*``, ``egr1_*``, ``egr_nonempty``  M4, M6   hub band
north    ``aclk``, ``aresetn``, ``s_axi_*``        M5, M7   west of the counter macros
south    ``scan_*``, ``clk``, ``rst_n``            M5, M7   each partition's chains below
                                                            it
=======  ========================================  =======  ===============================

The floorplan writes the west and east pin orders for the neighbouring
blocks. Each lists the pins of its edge from north to south, one a row.

==========  =====================================================
Column      Content
==========  =====================================================
port        port name
bit         bit of a bus, ``-`` for a single-bit port
direction   ``input`` or ``output``
layer       pin layer
x_um        pin centre, on the die edge
y_um        pin centre along the edge
pitch_um    distance from the pin above it on the same layer,
            ``-`` for the first pin of each layer
==========  =====================================================

The hand-off copies both files, and a check compares every row with the
routed layout. A pin whose layer, direction or position differs, a pin of the
edge that is not listed, and a pitch that the positions do not give all fail
it.

Power grid
----------

=========  =========  ========  =================================================
Layer      Width um   Pitch um  Role
=========  =========  ========  =================================================
M1, M2     0.018      row       rails of the top's cells
M5         0.12       5.4       top cells; 2.7 over the counter macros
M6         0.288      5.4       top cells
M7         0.544      5.4       joins the partitions' M6 supply pins; in VDD
                                and VSS pairs over the partitions
M8         1.6        5.714     seven per bump pitch
M9         2.0        8         five per bump pitch, one under each bump column
=========  =========  ========  =================================================

VDD bumps lie on a 40 um grid from (22.896, 13.06) um and VSS bumps on the
same grid moved by 20 um in x and y, 252 bumps in all, with 16 um pads. The
drop analysis of the sign-off run feeds each supply at three points on M9
under each pad, at its centre and 7 um to either side. Vias from M6 upward use cut pitches of 0.078 um
(M6 to M8) and 0.114 um (M8 to M9), at which the kit's cut spacing holds. The
partitions bring their supplies up on M6.

The static drop limit of 3% is shared as 2% for the top and 1% for each
partition. The drop analysis of the sign-off run draws each partition's
current from the middle of its M6 pins, one point a pin, so at the top the
drop gathers on the banks' centre lines. With one 1.6 um strap a rail every
40 um on M8 and M9, run T6 read 4.85% on VDD and 4.92% on VSS, nearly all
of it between the bumps and those points. Two changes bring it down. M8 and M9
carry no signals, so their straps are dense, and over each partition the M7
straps come in VDD and VSS pairs spaced 0.076 um apart, with one pair astride
the partition's centre line, so that each point lies 0.31 um from a via of
its net. The selector's own run measures no power, so the top's analysis
counts it at the flow's vectorless estimate (36.9 mW at 10% input activity).
Run T8 reads 1.38% on VDD and 1.62% on VSS, worst at the selector's pins.
Every drop figure is an estimate, because the macros have no characterized
power.

Clocking
--------

``clk`` enters on the south edge beside the selector's scan pins and clocks
every level. ``aclk`` enters on the north edge with the AXI ports and clocks
only the AXI side of the register file and its reset synchronizer, both at
the top. Each level builds its own trees in its own layout. The bank and the
selector have one tree each, for ``clk``. The top has one tree for ``clk``,
whose sinks include the clock pins of the five partitions, and one for
``aclk``.

The register file macros hang on the register tree of their level, the eight
link macros of each bank and the three counter macros of the top alike, all
on ``clk``. The tree builder would give the macros a tree of their own, which
clocked them well ahead of the registers and cost hold buffers, so their
clock pins are taken off the clock net before the tree is built. Once the
tree stands, each macro gets a clock buffer of its own
(``BUFx12f_ASAP7_75t_R``), driven from the net that feeds the nearest leaf
buffer of the register tree. The buffer is placed in the rows just past the
macro's nearer end, level with its clock pin, not in the channel beside the
pin, where the rails stop at the macro halo and are fed from one strap only.
At the pin it took the bank's worst static drop to 1.11% (run L7). The macro is so
clocked at the leaf stage without loading the leaf, and no leaf serves two
macros. With the clock pins of two counter macros on one leaf, its registers
missed their minimum pulse width at the slow corner (run T3). With one
macro's pins on a leaf, the leaf's registers still exceeded the 60 ps clock
slew limit at the typical corner (run L3).

Every port is registered at the die edge. At the top the 64 ``egr_nonempty``
registers are placed by the flow rather than the placer. Each register, with
the buffers and inverters between it and its port, is put level with the
port and locked, the cell nearest the port 6 um inside the core edge and each
further cell 6 um further in. Left to the placer, these registers sat in the
hub 265 um from their ports and missed the east output budget by 30.7 ps in
flat timing (run F4). The other port registers are placed by the placer. At
the top the net between each signal port other than the clocks and its first
buffer is held, so that setup repair cannot remove the buffer.

The top registers the configuration once more on its way to the selector.
These 44 registers (alpha, headroom and the pushout enable) are also placed
by the flow, each just outside the selector's halo and level with the pin it
drives. Left to the placer, they sat beside the register file, and alpha
reached the selector 11 ps over its input budget in flat timing (run F13).

Balance between the trees
~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's constraints count its port budgets from the mean clock arrival
at its own registers, and are read again once its tree is built. Each level
is therefore closed against its own tree, whatever its insertion delay. At
the top the tree builder counts the insertion delay of every sink when it
balances a tree, which is its default and is kept. Each partition's clock
pin is thus balanced with the partition's own insertion, as the clock tree
path of its timing model gives it. The flow does not check that balance
itself.

No tree is given an insertion target or a skew limit, and no delay is added
between the partitions and the top. The one balancing step that the flow
adds is for ``aclk``. That clock enters on a port of its own, and its tree
knows nothing of the latency of ``clk``. Buffers (``BUFx2_ASAP7_75t_R``,
about 25 ps each at the slow corner) are therefore added at the ``aclk``
root until its mean arrival at the slow corner is within half a buffer of
that of ``clk``. The flow stops with an error after 40 buffers. The first
routed top needed 14 buffers and ended 6.6 ps apart (run R12). Paths between
the two clocks are repaired again on the routed layout.

The skew that remains across levels is measured, not aimed at. Flat timing
(``make flat-timing-mmu_top``) reads the routed netlist and parasitics of
every level and reports the clock arrival at each level's registers (least,
mean and greatest) and the skew from the earliest to the latest register over
all levels. Run F18 was made on the final layouts, built from commit 2422d27.

========================================  ========================  ====
Figure                                    Value                     Run
========================================  ========================  ====
``clk`` arrival, top registers, SS        487.5 to 552.6 ps         F18
``clk`` arrival, ``u_bank0`` to 3, SS     483.5 to 528.7 ps         F18
``clk`` arrival, ``u_select``, SS         485.7 to 509.9 ps         F18
``clk`` arrival, all levels, FF           235.8 to 271.9 ps         F18
``clk`` skew across levels, SS and FF     69.0 ps and 36.1 ps       F18
``aclk`` skew (top only), SS and FF       5.1 ps and 6.4 ps         F18
setup slack SS, hold slack FF             +16.8 ps, +8.9 ps         F18
========================================  ========================  ====

The setup uncertainty of 25 ps and the margins of the partition budgets
(Partition port budgets, Derivation) absorb this skew. Where flat timing
read a level's paths worse than the level alone, its setup repair margin
after the tree was raised, to 20 ps at the bank and 15 ps at the top (5 ps at
the selector). Hold is repaired to 10 ps at every level. The skew across
levels was 214.9 ps at the slow corner while the counter macros shared leaves
with the top's registers (run F3), 95.0 ps with one macro a leaf (run F7) and
73.4 ps with a buffer for each macro (run F8).
