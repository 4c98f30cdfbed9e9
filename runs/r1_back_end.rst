Clock trees, routing and stream-out
===================================

Runs R1 to R12 took every level from placement through the clock tree,
routing, the final checks and stream-out. The figures are setup at the slow
corner and hold at the fast corner, in ps, from the flow's own timing on
extracted parasitics. Slow-corner figures rest on the abstract SRAM timing
model and are estimates in that respect.

Register file pins
------------------

The first routes of ``link_bank`` stopped with 1,456 macro pins on no M4
track (DRT-0073), because the macro row stood at y = 1.080 um, 22.5 M4
pitches above the core. The row was moved to the first row height that is a
whole number of M4 pitches (y = 2.160 um). With the pin column then placed
exactly on an M5 track, the router landed a V4 on every pin and its M4
enclosure met the macro's supply bars (3,111 violations). With the column
midway between two M5 tracks, 26 violations remained in the last channel,
where the router used the track just inside the column. An M5 obstruction
0.076 um wide just inside each pin column, written at the floorplan, left no
violation.

Macro clock pins
----------------

The register files' clock pins are taken off ``clk`` before the tree is
built and put on the nearest leaf of the register tree afterwards, so that
the tree builder does not balance them on a tree of their own. At the top
the search first took a leaf of the ``aclk`` tree for the counter macros
(hold +3.1 ps into their write data, timed against ``aclk``). It now keeps
each pin on a leaf of its own clock's tree and crosses buffers and an even
number of inverters.

The AXI clock
-------------

After the top's tree, ``aclk`` arrived 342.5 ps ahead of ``clk`` at the
registers, and the crossings in the register file missed setup by 31.0 ps
(TNS -197.9 ps). Buffers are now added at the ``aclk`` root until its mean
arrival at the slow corner is within half a buffer of ``clk``'s (14
buffers, gap -6.6 ps).

Slew after hold repair
----------------------

The whole sign-off run of ``link_bank`` found two pins over the 0.32 ns slew
limit (0.575 ns at the slow corner), where hold repair had put a BUFx2 in
front of 16 write-mask pins of one macro. The flow's limit report, read in a
session with three corners, had shown nothing. Design repair now runs after
hold repair, and the final stage writes a limit report for each corner in a
session of its own.

Routed repair at the top
------------------------

With the slew repair the top routed at -37.3 ps (TNS -70.9 ps, four
endpoints), all from ``u_axi_register_file/write_toggle`` (``aclk``) to the
``alpha`` registers (``clk``). A repair stage on the routed layout now runs
setup repair in a slow-corner session and hold repair in a fast-corner
session, each with incremental global and detailed routing.

=============  =========  ==========  ============  ==========  ====
Level          Stage      Setup (ps)  TNS (ps)      Hold (ps)   DRC
=============  =========  ==========  ============  ==========  ====
victim_select  route      +24.0       0             +9.5        0
link_bank      tree       +13.5       0             +10.1
link_bank      route      +3.8        0             +9.3        0
mmu_top        route      -37.3       -70.9         +4.7        0
mmu_top        repair     +4.9        0             +13.2       0
=============  =========  ==========  ============  ==========  ====

The partition figures are from run R11 and the top's from run R12. Global
routing ended without overflow at every level.
