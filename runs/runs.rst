Runs
====

Each row is one run of the flow or of the testbench that decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C) against 851 ps, with 25 ps
setup and 8 ps hold uncertainty and 5% derates; before the clock tree the
clock is ideal and hold is read on the slow view. Overflow and DRC count
are blank until a run reaches global or detailed routing. Slow-corner figures
rest on the abstract SRAM timing model and are estimates in that respect.

===  ========  =============  ============  ========  ========  =========  ========  ===  ==========  ===================================
Run  Commit    Level          Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  ========  =============  ============  ========  ========  =========  ========  ===  ==========  ===================================
S1   b4d4cf2   all            synthesis                                                               Sizing from the first synthesis
S2   b52abfb   all            synthesis                                                               Sizing from the first synthesis
P1   3d722d6   link_bank      placement     +39.6     0.0       +16.3                                 Bank rework for timing and area
P1   3d722d6   victim_select  placement     +41.3     0.0       +14.7                     4,270
P2   b52abfb   link_bank      placement     +40.7     0.0       +15.6                     17,439      Bank rework for timing and area
P2   b52abfb   victim_select  placement     +41.3     0.0       +14.7                     4,270
P2   b52abfb   mmu_top        placement     +26.0     0.0       +28.9                     125,588
B1   3d722d6   mmu_top        testbench                                                               Testbench at the trial netlist
B2   b52abfb   mmu_top        testbench                                                               Testbench at the trial netlist
B3   2766ffb   mmu_top        testbench                                                               Testbench at the trial netlist
R5   c8cd4a5   link_bank      route         +25.6     0.0       +10.6      0         0                Clock trees, routing and stream-out
R11  1e0749f   victim_select  final         +24.9     0.0       +8.9       0         0    4,427       Clock trees, routing and stream-out
R11  1e0749f   link_bank      final         +3.8      0.0       +9.3       0         0    17,718
R12  1e0749f   mmu_top        final         +4.9      0.0       +13.2      0         0    126,904
F1   fa37874   all            flat, placed  +13.6               -3.8                                  Flat timing across the hierarchy
F2   4947edd   all            flat, routed  -7.1                +8.9
R13  0e1afbb   link_bank      final         +7.1      0.0       +10.9      0         0    17,783      Flat timing across the hierarchy
R13  0e1afbb   mmu_top        final         +14.9     0.0       +14.5      0         0    126,952
F3   0e1afbb   all            flat, routed  +4.2      0.0       +8.9                                  Flat timing across the hierarchy
V1   1e0749f   victim_select  sign-off      +32.6               +7.4                 0                Sign-off runs
L1   1e0749f   link_bank      sign-off      +17.2               +8.6                                  Sign-off runs
L2   1e0749f   link_bank      sign-off      +6.6                +8.9                                  Sign-off runs
T1   1e0749f   mmu_top        sign-off      +9.5                                                      Sign-off runs
V2   0e1afbb   victim_select  sign-off      +32.6     0.0       +7.4                 0    4,399       Sign-off runs
M1   c389333   all            testbench                                                               Sign-off runs
B5   c389333   mmu_top        testbench                                                               Sign-off runs
I1   dbe80f3   victim_select  drop                                                                    Sign-off runs
T2   c389333   mmu_top        sign-off                                                                Sign-off runs
SC1  07ddbd7   all            scan shift                                                              Scan shift and four-state reset runs
X1   07ddbd7   all            four-state                                                              Scan shift and four-state reset runs
R14  e8f8cd2   mmu_top        final         +16.0     0.0       +12.4      0         0    126,849     Closure of the final layouts
F4   e8f8cd2   all            flat, routed  -30.7               +3.4
R15  2f17163   mmu_top        final         +13.5     0.0       +13.5      0         0
F5   2f17163   all            flat, routed  +4.9                +8.9
T3   2f17163   mmu_top        sign-off
B6   e8f8cd2   mmu_top        testbench
M2   e42f289   all            testbench
R16  e2bdd9a   link_bank      final         +4.9      0.0       +7.9       0         0    17,744
R16  0f4d335   mmu_top        final         +15.0     0.0       +14.4      0         0
F6   0f4d335   all            flat, routed  +16.2               +1.3
TS1  0f4d335   mmu_top        sign-off      +8.3                +14.6
R17  1f97fe7   mmu_top        final         +13.4     0.0       +15.6      0         0    126,852
F7   1f97fe7   all            flat, routed  +15.7               +6.8
V3   e6b7775   victim_select  sign-off      +32.6               +7.4                 0    4,399
SC2  1f97fe7   all            scan shift                                                              Scan shift and four-state reset runs
X2   1f97fe7   all            four-state                                                              Scan shift and four-state reset runs
L3   0f4d335   link_bank      sign-off                                                                Closure of the final layouts
T4   90484f1   mmu_top        sign-off
R18  ef33bdb   link_bank      final         +14.1     0.0       +9.4       0         0    17,686
R18  ef33bdb   mmu_top        final         +15.2     0.0       +12.4      0         0    126,860
F8   ef33bdb   all            flat, routed  +10.8               +8.9
SC3  ef33bdb   all            scan shift                                                              Scan shift and four-state reset runs
L4   ef33bdb   link_bank      sign-off      +12.0               +9.1                 0    15,317      Closure of the final layouts
T5   ef33bdb   mmu_top        sign-off
R19  22286cc   mmu_top        final         +15.5     0.0       +12.4      0         0    126,859
F9   22286cc   all            flat, routed  +15.5               +8.9
T6   22286cc   mmu_top        sign-off
SC4  22286cc   mmu_top        scan shift                                                              Scan shift and four-state reset runs
R20  2c93fa3   mmu_top        final         +15.9     0.0       +14.2      0         0    126,841     Top power grid for the banks' drop
F10  2c93fa3   all            flat, routed  +3.7                +8.9
R21  7eb3cc6   mmu_top        final         -1.9      -1.9      +13.0      0         0    126,846     Top power grid for the banks' drop
F11  7eb3cc6   all            flat, routed  +8.8                +8.9
TS2  7eb3cc6   mmu_top        sign-off      +2.1                +12.7
T7   7eb3cc6   mmu_top        sign-off
SC5  055041c   mmu_top        scan shift                                                              Scan shift and four-state reset runs
M3   ae819a3   all            testbench                                                               Closure of the final layouts
T8   62d716a   mmu_top        sign-off      +2.1                +12.7                0    5,251       Closure of the final layouts
V4   d26efe4   victim_select  sign-off      +32.6               +7.4                 0    4,399       Closure of the final layouts
TL1  d26efe4   mmu_top        sign-off                                                                Closure of the final layouts
H1   65fd8c4   all            hand-off      +2.1                +8.9                                  Hand-off views and constraints
Q1   79bbb30   all            equivalence                                                             Equivalence x values and a seeded fault
B7   2772086   mmu_top        testbench                                                               Allocation hold rework
B8   fb26520   mmu_top        testbench
G1   963a02d   victim_select  stream-out
V5   963a02d   victim_select  sign-off
R22  fb26520   link_bank      final         +0.3      0.0       +9.8       0         0    17,866
R23  fb26520   mmu_top        final         +15.6     0.0       +12.4      0         0    126,798
L5   fb26520   link_bank      sign-off      +4.6                +9.5
F12  fb26520   all            flat, routed  +15.6               +8.9
T9   fb26520   mmu_top        sign-off      +18.6               +12.3                0
L6   2e3ee9d   link_bank      sign-off      +4.6                +9.5                 0    15,498
V6   2e3ee9d   victim_select  sign-off      +32.6               +7.4                 0    4,399
M4   ad2fe0c   mmu_top        testbench                                                               Top mutants, macro clock buffers and the release run
M5   163e6fb   mmu_top        testbench
L7   467ff47   link_bank      sign-off
R24  3a73572   link_bank      final         +3.7      0.0       +8.9       0         0
R25  3a73572   mmu_top        final         +15.1     0.0       +13.3      0         0
L8   3a73572   link_bank      sign-off
F13  3a73572   all            flat, routed  +15.1               +8.9
R26  b0638f5   mmu_top        final         +15.1     0.0       +13.5      0         0
F14  b0638f5   all            flat, routed  +15.8               +8.9
RS1  b0638f5   all            sign-off
L9   b0638f5   link_bank      sign-off      +7.0                +9.4                 0    15,479
V7   b0638f5   victim_select  sign-off      +32.6               +7.4                 0    4,399
T10  b0638f5   mmu_top        sign-off
V8   b0638f5   victim_select  release       +32.6               +7.4                 0    4,399
T11  b0638f5   mmu_top        sign-off
H2   b0638f5   all            hand-off
T12  30afdfe   mmu_top        record        +20.2               +13.4                0
L10  30afdfe   link_bank      release       +7.0                +9.4                 0    15,479
T13  4686015   mmu_top        release
RS2  ed7b448   all            release
L11  ed7b448   link_bank      release       +7.0                +9.4                 0    15,479
V9   ed7b448   victim_select  release       +32.6               +7.4                 0    4,399
T14  ed7b448   mmu_top        release       +20.2               +13.4                0
F15  ed7b448   all            flat, routed  +15.8               +8.9
D1   ed7b448   all            drop sum
D2   ed7b448   all            drop sum
H3   ed7b448   all            hand-off
C1   ed7b448   all            CI trial
H4   ed7b448   all            hand-off
L12  33731ca   link_bank      record        +30.0               +9.4                                  Port budgets as numbers and the third release run
T15  33731ca   mmu_top        record        +22.7               +9.8
F16  33731ca   all            flat, routed  +15.8               +8.9
H5   33731ca   all            hand-off      +15.8               +8.9
RS3  adf9dab   all            release
L13  adf9dab   link_bank      release       +30.0               +9.4                 0    15,479
V10  adf9dab   victim_select  release       +32.6               +7.4                 0    4,399
T16  adf9dab   mmu_top        release       +22.7               +9.8                 0
F17  adf9dab   all            flat, routed  +15.8               +8.9
D3   adf9dab   all            drop sum
H6   adf9dab   all            hand-off      +15.8               +8.9
C2   adf9dab   all            CI trial
B9   067a21b   mmu_top        testbench                                                               Reset and write queue repairs after release 1.0
B10  067a21b   mmu_top        testbench
R27  067a21b   link_bank      final         +27.1     0.0       +9.3       0         0
R28  067a21b   victim_select  final         +24.9     0.0       +8.9       0         0    4,427
R29  067a21b   mmu_top        final         +29.5     0.0       +10.5      0         0
W1   067a21b   mmu_top        testbench                                                               Pushout rate with victim lengths from walks
W2   067a21b   mmu_top        testbench
B11  22ff74c   all            testbench                                                               Reset and write queue repairs after release 1.0
N1   22ff74c   mmu_top        testbench                                                               Egress nonempty timing
R30  22ff74c   link_bank      final         +29.2     0.0       +10.5      0         0    18,221      Reset and write queue repairs after release 1.0
R31  22ff74c   mmu_top        final         -33.4     -60.4     +14.1      0         0
R32  2422d27   mmu_top        final         +16.8     0.0       +9.4       0         0    126,814
RS4  2422d27   all            sign-off
L14  2422d27   link_bank      sign-off      +35.1               +10.0                0    15,852
V11  2422d27   victim_select  sign-off      +32.6               +7.4                 0    4,399
T17  2422d27   mmu_top        sign-off      +16.0               +9.1
F18  2422d27   all            flat, routed  +16.8               +8.9
C3   d08e4d8   all            CI trial
RS5  a5cf708   all            sign-off                                                                Bank mutant cases and the top's sign-off
L15  a5cf708   link_bank      sign-off      +35.1               +10.0                0    15,852
V12  a5cf708   victim_select  sign-off      +32.6               +7.4                 0    4,399
T18  a5cf708   mmu_top        sign-off      +16.0               +9.1                 0    5,219
F19  a5cf708   all            flat, routed  +16.8               +8.9
D5   a5cf708   all            drop sum
M1   75cfeb7   link_bank      mutants                                                                 Bank mutant cases and the top's sign-off
C4   7fa7070   all            CI trial
B12  d4ea465   mmu_top        testbench                                                               Refill hold for stretches to one bank
B13  d4ea465   mmu_top        testbench
B14  dae10ed   mmu_top        testbench
R33  dae10ed   link_bank      final         +20.9     0.0       +11.2      0         0    18,637
R34  dae10ed   mmu_top        final         +17.1     0.0       +10.0      0         0    126,774
RS6  dae10ed   all            sign-off
L16  dae10ed   link_bank      sign-off      +23.6               +10.8                0    16,269
V13  dae10ed   victim_select  sign-off      +32.6               +7.4                 0    4,399
F20  dae10ed   all            flat, routed  +19.4               +8.9
T19  dae10ed   mmu_top        sign-off      +15.2               +9.0                 0    5,180
D6   dae10ed   all            drop sum
C5   841a873   all            CI trial
M6   c984098   link_bank      mutants                                                                 Bank mutant cases and the top's sign-off
B15  fdabeae   mmu_top        testbench                                                               Refill hold for stretches to one bank
M7   3701d84   link_bank      mutants                                                                 Bank mutant cases and the top's sign-off
C6   e655390   all            CI trial
B16  ea237d2   mmu_top        testbench                                                               Bank mutant cases and the top's sign-off
V14  ea237d2   victim_select  sign-off      +32.6               +7.4                 0    4,399
B17  bec5f58   link_bank      testbench
M8   bec5f58   link_bank      mutants
L18  dff27e6   link_bank      sign-off      +23.6               +10.8                0    16,269
C7   8df1b84   all            CI trial
===  ========  =============  ============  ========  ========  =========  ========  ===  ==========  ===================================

The area column is the placed standard-cell and macro area as the placer
reports it. Sign-off rows give the command's own setup and hold slack, the
flat rows the flat timing script's. The hand-off row gives the worst level's
setup slack at SS and hold slack at FF, which are the same under the
project's and the plain constraints. The commit is the one that holds the
sources the run was made from.
