Runs
====

Each row is one run of the flow or of the testbench that decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C) against 851 ps, with 25 ps
setup and 8 ps hold uncertainty and 5% derates; before the clock tree the
clock is ideal and hold is read on the slow view. Overflow and DRC count
are blank until a run reaches global or detailed routing. Slow-corner figures
rest on the abstract SRAM timing model and are estimates in that respect.

===  =======  =============  =========  ========  ========  =========  ========  ===  ==========  ===============================
Run  Commit   Level          Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  =======  =============  =========  ========  ========  =========  ========  ===  ==========  ===============================
S1   b4d4cf2  all            synthesis                                                            Sizing from the first synthesis
S2   b52abfb  all            synthesis                                                            Sizing from the first synthesis
P1   3d722d6  link_bank      placement  +39.6     0.0       +16.3                                 Bank rework for timing and area
P1   3d722d6  victim_select  placement  +41.3     0.0       +14.7                     4,270
P2   b52abfb  link_bank      placement  +40.7     0.0       +15.6                     17,439      Bank rework for timing and area
P2   b52abfb  victim_select  placement  +41.3     0.0       +14.7                     4,270
P2   b52abfb  mmu_top        placement  +26.0     0.0       +28.9                     125,588
B1   3d722d6  mmu_top        testbench                                                            Testbench at the trial netlist
B2   b52abfb  mmu_top        testbench                                                            Testbench at the trial netlist
===  =======  =============  =========  ========  ========  =========  ========  ===  ==========  ===============================

The area column is the core's placed standard-cell and macro area as the
placer reports it.
