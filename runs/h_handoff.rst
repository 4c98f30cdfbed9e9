Hand-off views and constraints
==============================

Run H1 built the hand-off of every level with ``make handoff`` and timed its
plain constraints with ``make handoff-timing`` at commit 65fd8c4 (work tree
clean). The layouts are the present ones of every level, the bank's after
the free list change (commit fb26520) and the top's on them. The top was laid
out again for the new pin order format and every level ran its final stage
again for the new picture script, and all three final DEFs came out
byte-identical to the ones they replaced.

Static timing
-------------

Each level, mode and corner was timed twice, one session each, in the
place-and-route tool. The project session read the kit's LEF and Liberty at
that corner, the partitions' abstracts for the top, the routed database and
its SPEF, and then the project's constraints, parasitics first as sign-off
reads them, with propagated clocks. The hand-off session read the kit's LEF
and Liberty and, from ``build/handoff/`` alone, the level's netlist, SPEF
and plain constraints, and for the top the partitions' LEF and Liberty. Each
session gave the worst setup and hold path overall, from the inputs and to
the outputs. That makes 108 rows in all.

========================  =================  =================  =================  =================
Functional mode (ps)      Setup SS, project  Setup SS, plain    Hold FF, project   Hold FF, plain
========================  =================  =================  =================  =================
link_bank, worst          +2.1               +2.1               +10.4              +10.4
link_bank, outputs        +53.8              +37.3              +20.5              +16.1
victim_select, worst      +24.9              +24.9              +8.9               +8.9
victim_select, outputs    +65.2              +57.1              +22.7              +18.9
mmu_top, worst            +13.6              +13.6              +12.4              +12.4
mmu_top, outputs          +62.9              +38.2              +37.0              +12.9
========================  =================  =================  =================  =================

The worst path and its slack are the same in every session, at every corner
and in both modes, overall and from the inputs. The outputs are where they
part. An output delay with a reference pin gets reconvergence credit for the
clock path that the launching register shares with the reference register,
and an output delay written as a number gets none. All 36 output rows and 8
overall rows end at an output. In 42 of these 44 rows the plain slack is the
project's less exactly that credit, which is up to 16.5 ps in the bank and
41.0 ps at the top, where ``aclk`` runs through its delay buffers. In the
other two the credit differs enough between paths that the plain constraints
pick another worst path::

  link_bank.shift.typical  max outputs  7317.362  7309.677  7.685  DIFFERENT:
    u_table/g_row[35].control_stored[12]$_SDFF_PP0_ to scan_out[10], +1.563 ps
    (u_table/g_row[41].count_stored[0]$_SDFF_PP0_ to scan_out[4])
  mmu_top.shift.fast       max all      7693.178  7680.766  12.412  DIFFERENT:
    u_bank2 to scan_out[40], +12.412 ps  (scan_in[46] to u_bank2)
  18 runs, 2 differences

``make handoff-timing`` therefore fails, and ``signoff/pending`` lists it.
The credit is not real for a register outside the level, so the plain files
are the ones to integrate against. No slack under them is negative.

As a hand-run check, the plain functional file of the selector at SS also
loaded without error in OpenSTA 3.1.0, with only the hand-off netlist and
SPEF and the kit's Liberty. Its worst output and hold paths end where the
place-and-route tool's do (+57.0 and +26.6 ps against +57.1 and +26.6 ps).
Its worst setup path ends at another register, +26.4 ps against +24.9 ps,
because its delay calculation differs.

Pin orders
----------

The check of the pin orders read both hand-off files against the routed
top::

  pin orders against build/mmu_top/final.def: west 54 pins, east 120 pins, 0 differences

On a copy of the west file with the rows of ``ing0_req_queue[0]`` (M6) and
``[1]`` (M4) swapped, and on a copy of the east file with
``egr1_rsp_cell[3]`` and ``[5]`` (both M4) swapped, it failed as it should::

  FAIL west: ing0_req_queue[1] is on M6 in the list, M4 in the layout
  FAIL west: ing0_req_queue[1] is at y 194.192 in the list, 194.1240 in the layout
  FAIL west: ing0_req_queue[0] is on M4 in the list, M6 in the layout
  FAIL west: ing0_req_queue[0] is at y 194.124 in the list, 194.1920 in the layout
  pin orders against build/mmu_top/final.def: west 54 pins, east 120 pins, 4 differences

  FAIL east: egr1_rsp_cell[5] is at y 186.252 in the list, 185.8680 in the layout
  FAIL east: egr1_rsp_cell[3] is at y 185.868 in the list, 186.2520 in the layout
  pin orders against build/mmu_top/final.def: west 54 pins, east 120 pins, 2 differences

Reading order
-------------

The reference register that the project's constraints choose depends on the
parasitics present when the constraints are read. The flow's final figures
read the constraints before the SPEF, and the sessions above after it, which
moves the slow-corner setup slack of the bank from +0.3 to +2.1 ps and of
the top from +15.6 to +13.6 ps. On the top's previous layout the same change
moved it from +0.8 to -5.6 ps, on the input ``egr1_req_queue[0]``, because the
register nearest the mean arrival at SS was another one
(``u_queue_table/event_member[174]``, 512.8 ps late, instead of
``u_queue_table/claim_stage_issues[0]``, 506.4 ps).

Not checked
-----------

The plain constraints were not run through the sign-off command, and the
GDS, LEF and timing models of the hand-off were copied and hashed but not
compared with anything. The top's timing models were not compared with flat
timing.
