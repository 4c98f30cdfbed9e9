include = "signoff/mmu_top.limits.toml"
design = "designs/mmu_top.json"
related_clocks = [["clk", "aclk"]]

# where the partitions' whole runs are, whose verdict, GDS and power the top takes
[vars]
partition_runs = "build/signoff_work"

[files]
synth = "build/mmu_top/synth/mmu_top.v"
def = "build/mmu_top/final.def"
gds = "build/mmu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_top.shift.sdc"]

# ports that the limits leave open in one of the modes
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "egr*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi*"
modes = ["shift"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the macro view is a copy without its placeholder internal power, since
# power runs count each instance at a fixed figure
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/signoff_work/views/fakeregfile_128x64.lib", typical = "build/signoff_work/views/fakeregfile_128x64.lib", fast = "build/signoff_work/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "link_bank"
lef = "build/link_bank/abstract/link_bank.lef"
gds = "build/link_bank/final.gds"
lib = { slow = "build/link_bank/abstract/link_bank_slow.lib", typical = "build/link_bank/abstract/link_bank_typical.lib", fast = "build/link_bank/abstract/link_bank_fast.lib" }
report = "$partition_runs/link_bank/report.json"

[[macro]]
name = "victim_select"
lef = "build/victim_select/abstract/victim_select.lef"
gds = "build/victim_select/final.gds"
lib = { slow = "build/victim_select/abstract/victim_select_slow.lib", typical = "build/victim_select/abstract/victim_select_typical.lib", fast = "build/victim_select/abstract/victim_select_fast.lib" }
report = "$partition_runs/victim_select/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both edges of rst_n and aresetn pass through reset_sync in their own clock domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan, and the RTL ties the chain outputs low"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot", "s_axi_awprot"]
reason = "AXI4-Lite protection bits; the register file answers every access alike (interface description, AXI4-Lite slave)"

# supply bumps of the floorplan, three feed points on M9 under each 16 um pad,
# written by flow/mmu_top/bump_sources.py from the floorplan's bump list
[power]
sources.VDD = [["M9", 22.896, 6.06], ["M9", 22.896, 13.06], ["M9", 22.896, 20.06], ["M9", 62.896, 6.06], ["M9", 62.896, 13.06], ["M9", 62.896, 20.06], ["M9", 102.896, 6.06], ["M9", 102.896, 13.06], ["M9", 102.896, 20.06], ["M9", 142.896, 6.06], ["M9", 142.896, 13.06], ["M9", 142.896, 20.06], ["M9", 182.896, 6.06], ["M9", 182.896, 13.06], ["M9", 182.896, 20.06], ["M9", 222.896, 6.06], ["M9", 222.896, 13.06], ["M9", 222.896, 20.06], ["M9", 262.896, 6.06], ["M9", 262.896, 13.06], ["M9", 262.896, 20.06], ["M9", 302.896, 6.06], ["M9", 302.896, 13.06], ["M9", 302.896, 20.06], ["M9", 342.896, 6.06], ["M9", 342.896, 13.06], ["M9", 342.896, 20.06], ["M9", 382.896, 6.06], ["M9", 382.896, 13.06], ["M9", 382.896, 20.06], ["M9", 422.896, 6.06], ["M9", 422.896, 13.06], ["M9", 422.896, 20.06], ["M9", 462.896, 6.06], ["M9", 462.896, 13.06], ["M9", 462.896, 20.06], ["M9", 502.896, 6.06], ["M9", 502.896, 13.06], ["M9", 502.896, 20.06], ["M9", 542.896, 6.06], ["M9", 542.896, 13.06], ["M9", 542.896, 20.06], ["M9", 22.896, 46.06], ["M9", 22.896, 53.06], ["M9", 22.896, 60.06], ["M9", 62.896, 46.06], ["M9", 62.896, 53.06], ["M9", 62.896, 60.06], ["M9", 102.896, 46.06], ["M9", 102.896, 53.06], ["M9", 102.896, 60.06], ["M9", 142.896, 46.06], ["M9", 142.896, 53.06], ["M9", 142.896, 60.06], ["M9", 182.896, 46.06], ["M9", 182.896, 53.06], ["M9", 182.896, 60.06], ["M9", 222.896, 46.06], ["M9", 222.896, 53.06], ["M9", 222.896, 60.06], ["M9", 262.896, 46.06], ["M9", 262.896, 53.06], ["M9", 262.896, 60.06], ["M9", 302.896, 46.06], ["M9", 302.896, 53.06], ["M9", 302.896, 60.06], ["M9", 342.896, 46.06], ["M9", 342.896, 53.06], ["M9", 342.896, 60.06], ["M9", 382.896, 46.06], ["M9", 382.896, 53.06], ["M9", 382.896, 60.06], ["M9", 422.896, 46.06], ["M9", 422.896, 53.06], ["M9", 422.896, 60.06], ["M9", 462.896, 46.06], ["M9", 462.896, 53.06], ["M9", 462.896, 60.06], ["M9", 502.896, 46.06], ["M9", 502.896, 53.06], ["M9", 502.896, 60.06], ["M9", 542.896, 46.06], ["M9", 542.896, 53.06], ["M9", 542.896, 60.06], ["M9", 22.896, 86.06], ["M9", 22.896, 93.06], ["M9", 22.896, 100.06], ["M9", 62.896, 86.06], ["M9", 62.896, 93.06], ["M9", 62.896, 100.06], ["M9", 102.896, 86.06], ["M9", 102.896, 93.06], ["M9", 102.896, 100.06], ["M9", 142.896, 86.06], ["M9", 142.896, 93.06], ["M9", 142.896, 100.06], ["M9", 182.896, 86.06], ["M9", 182.896, 93.06], ["M9", 182.896, 100.06], ["M9", 222.896, 86.06], ["M9", 222.896, 93.06], ["M9", 222.896, 100.06], ["M9", 262.896, 86.06], ["M9", 262.896, 93.06], ["M9", 262.896, 100.06], ["M9", 302.896, 86.06], ["M9", 302.896, 93.06], ["M9", 302.896, 100.06], ["M9", 342.896, 86.06], ["M9", 342.896, 93.06], ["M9", 342.896, 100.06], ["M9", 382.896, 86.06], ["M9", 382.896, 93.06], ["M9", 382.896, 100.06], ["M9", 422.896, 86.06], ["M9", 422.896, 93.06], ["M9", 422.896, 100.06], ["M9", 462.896, 86.06], ["M9", 462.896, 93.06], ["M9", 462.896, 100.06], ["M9", 502.896, 86.06], ["M9", 502.896, 93.06], ["M9", 502.896, 100.06], ["M9", 542.896, 86.06], ["M9", 542.896, 93.06], ["M9", 542.896, 100.06], ["M9", 22.896, 126.06], ["M9", 22.896, 133.06], ["M9", 22.896, 140.06], ["M9", 62.896, 126.06], ["M9", 62.896, 133.06], ["M9", 62.896, 140.06], ["M9", 102.896, 126.06], ["M9", 102.896, 133.06], ["M9", 102.896, 140.06], ["M9", 142.896, 126.06], ["M9", 142.896, 133.06], ["M9", 142.896, 140.06], ["M9", 182.896, 126.06], ["M9", 182.896, 133.06], ["M9", 182.896, 140.06], ["M9", 222.896, 126.06], ["M9", 222.896, 133.06], ["M9", 222.896, 140.06], ["M9", 262.896, 126.06], ["M9", 262.896, 133.06], ["M9", 262.896, 140.06], ["M9", 302.896, 126.06], ["M9", 302.896, 133.06], ["M9", 302.896, 140.06], ["M9", 342.896, 126.06], ["M9", 342.896, 133.06], ["M9", 342.896, 140.06], ["M9", 382.896, 126.06], ["M9", 382.896, 133.06], ["M9", 382.896, 140.06], ["M9", 422.896, 126.06], ["M9", 422.896, 133.06], ["M9", 422.896, 140.06], ["M9", 462.896, 126.06], ["M9", 462.896, 133.06], ["M9", 462.896, 140.06], ["M9", 502.896, 126.06], ["M9", 502.896, 133.06], ["M9", 502.896, 140.06], ["M9", 542.896, 126.06], ["M9", 542.896, 133.06], ["M9", 542.896, 140.06], ["M9", 22.896, 166.06], ["M9", 22.896, 173.06], ["M9", 22.896, 180.06], ["M9", 62.896, 166.06], ["M9", 62.896, 173.06], ["M9", 62.896, 180.06], ["M9", 102.896, 166.06], ["M9", 102.896, 173.06], ["M9", 102.896, 180.06], ["M9", 142.896, 166.06], ["M9", 142.896, 173.06], ["M9", 142.896, 180.06], ["M9", 182.896, 166.06], ["M9", 182.896, 173.06], ["M9", 182.896, 180.06], ["M9", 222.896, 166.06], ["M9", 222.896, 173.06], ["M9", 222.896, 180.06], ["M9", 262.896, 166.06], ["M9", 262.896, 173.06], ["M9", 262.896, 180.06], ["M9", 302.896, 166.06], ["M9", 302.896, 173.06], ["M9", 302.896, 180.06], ["M9", 342.896, 166.06], ["M9", 342.896, 173.06], ["M9", 342.896, 180.06], ["M9", 382.896, 166.06], ["M9", 382.896, 173.06], ["M9", 382.896, 180.06], ["M9", 422.896, 166.06], ["M9", 422.896, 173.06], ["M9", 422.896, 180.06], ["M9", 462.896, 166.06], ["M9", 462.896, 173.06], ["M9", 462.896, 180.06], ["M9", 502.896, 166.06], ["M9", 502.896, 173.06], ["M9", 502.896, 180.06], ["M9", 542.896, 166.06], ["M9", 542.896, 173.06], ["M9", 542.896, 180.06], ["M9", 22.896, 206.06], ["M9", 22.896, 213.06], ["M9", 22.896, 220.06], ["M9", 62.896, 206.06], ["M9", 62.896, 213.06], ["M9", 62.896, 220.06], ["M9", 102.896, 206.06], ["M9", 102.896, 213.06], ["M9", 102.896, 220.06], ["M9", 142.896, 206.06], ["M9", 142.896, 213.06], ["M9", 142.896, 220.06], ["M9", 182.896, 206.06], ["M9", 182.896, 213.06], ["M9", 182.896, 220.06], ["M9", 222.896, 206.06], ["M9", 222.896, 213.06], ["M9", 222.896, 220.06], ["M9", 262.896, 206.06], ["M9", 262.896, 213.06], ["M9", 262.896, 220.06], ["M9", 302.896, 206.06], ["M9", 302.896, 213.06], ["M9", 302.896, 220.06], ["M9", 342.896, 206.06], ["M9", 342.896, 213.06], ["M9", 342.896, 220.06], ["M9", 382.896, 206.06], ["M9", 382.896, 213.06], ["M9", 382.896, 220.06], ["M9", 422.896, 206.06], ["M9", 422.896, 213.06], ["M9", 422.896, 220.06], ["M9", 462.896, 206.06], ["M9", 462.896, 213.06], ["M9", 462.896, 220.06], ["M9", 502.896, 206.06], ["M9", 502.896, 213.06], ["M9", 502.896, 220.06], ["M9", 542.896, 206.06], ["M9", 542.896, 213.06], ["M9", 542.896, 220.06], ["M9", 22.896, 246.06], ["M9", 22.896, 253.06], ["M9", 22.896, 260.06], ["M9", 62.896, 246.06], ["M9", 62.896, 253.06], ["M9", 62.896, 260.06], ["M9", 102.896, 246.06], ["M9", 102.896, 253.06], ["M9", 102.896, 260.06], ["M9", 142.896, 246.06], ["M9", 142.896, 253.06], ["M9", 142.896, 260.06], ["M9", 182.896, 246.06], ["M9", 182.896, 253.06], ["M9", 182.896, 260.06], ["M9", 222.896, 246.06], ["M9", 222.896, 253.06], ["M9", 222.896, 260.06], ["M9", 262.896, 246.06], ["M9", 262.896, 253.06], ["M9", 262.896, 260.06], ["M9", 302.896, 246.06], ["M9", 302.896, 253.06], ["M9", 302.896, 260.06], ["M9", 342.896, 246.06], ["M9", 342.896, 253.06], ["M9", 342.896, 260.06], ["M9", 382.896, 246.06], ["M9", 382.896, 253.06], ["M9", 382.896, 260.06], ["M9", 422.896, 246.06], ["M9", 422.896, 253.06], ["M9", 422.896, 260.06], ["M9", 462.896, 246.06], ["M9", 462.896, 253.06], ["M9", 462.896, 260.06], ["M9", 502.896, 246.06], ["M9", 502.896, 253.06], ["M9", 502.896, 260.06], ["M9", 542.896, 246.06], ["M9", 542.896, 253.06], ["M9", 542.896, 260.06], ["M9", 22.896, 286.06], ["M9", 22.896, 293.06], ["M9", 22.896, 300.06], ["M9", 62.896, 286.06], ["M9", 62.896, 293.06], ["M9", 62.896, 300.06], ["M9", 102.896, 286.06], ["M9", 102.896, 293.06], ["M9", 102.896, 300.06], ["M9", 142.896, 286.06], ["M9", 142.896, 293.06], ["M9", 142.896, 300.06], ["M9", 182.896, 286.06], ["M9", 182.896, 293.06], ["M9", 182.896, 300.06], ["M9", 222.896, 286.06], ["M9", 222.896, 293.06], ["M9", 222.896, 300.06], ["M9", 262.896, 286.06], ["M9", 262.896, 293.06], ["M9", 262.896, 300.06], ["M9", 302.896, 286.06], ["M9", 302.896, 293.06], ["M9", 302.896, 300.06], ["M9", 342.896, 286.06], ["M9", 342.896, 293.06], ["M9", 342.896, 300.06], ["M9", 382.896, 286.06], ["M9", 382.896, 293.06], ["M9", 382.896, 300.06], ["M9", 422.896, 286.06], ["M9", 422.896, 293.06], ["M9", 422.896, 300.06], ["M9", 462.896, 286.06], ["M9", 462.896, 293.06], ["M9", 462.896, 300.06], ["M9", 502.896, 286.06], ["M9", 502.896, 293.06], ["M9", 502.896, 300.06], ["M9", 542.896, 286.06], ["M9", 542.896, 293.06], ["M9", 542.896, 300.06], ["M9", 22.896, 326.06], ["M9", 22.896, 333.06], ["M9", 22.896, 340.06], ["M9", 62.896, 326.06], ["M9", 62.896, 333.06], ["M9", 62.896, 340.06], ["M9", 102.896, 326.06], ["M9", 102.896, 333.06], ["M9", 102.896, 340.06], ["M9", 142.896, 326.06], ["M9", 142.896, 333.06], ["M9", 142.896, 340.06], ["M9", 182.896, 326.06], ["M9", 182.896, 333.06], ["M9", 182.896, 340.06], ["M9", 222.896, 326.06], ["M9", 222.896, 333.06], ["M9", 222.896, 340.06], ["M9", 262.896, 326.06], ["M9", 262.896, 333.06], ["M9", 262.896, 340.06], ["M9", 302.896, 326.06], ["M9", 302.896, 333.06], ["M9", 302.896, 340.06], ["M9", 342.896, 326.06], ["M9", 342.896, 333.06], ["M9", 342.896, 340.06], ["M9", 382.896, 326.06], ["M9", 382.896, 333.06], ["M9", 382.896, 340.06], ["M9", 422.896, 326.06], ["M9", 422.896, 333.06], ["M9", 422.896, 340.06], ["M9", 462.896, 326.06], ["M9", 462.896, 333.06], ["M9", 462.896, 340.06], ["M9", 502.896, 326.06], ["M9", 502.896, 333.06], ["M9", 502.896, 340.06], ["M9", 542.896, 326.06], ["M9", 542.896, 333.06], ["M9", 542.896, 340.06]]
sources.VSS = [["M9", 42.896, 26.06], ["M9", 42.896, 33.06], ["M9", 42.896, 40.06], ["M9", 82.896, 26.06], ["M9", 82.896, 33.06], ["M9", 82.896, 40.06], ["M9", 122.896, 26.06], ["M9", 122.896, 33.06], ["M9", 122.896, 40.06], ["M9", 162.896, 26.06], ["M9", 162.896, 33.06], ["M9", 162.896, 40.06], ["M9", 202.896, 26.06], ["M9", 202.896, 33.06], ["M9", 202.896, 40.06], ["M9", 242.896, 26.06], ["M9", 242.896, 33.06], ["M9", 242.896, 40.06], ["M9", 282.896, 26.06], ["M9", 282.896, 33.06], ["M9", 282.896, 40.06], ["M9", 322.896, 26.06], ["M9", 322.896, 33.06], ["M9", 322.896, 40.06], ["M9", 362.896, 26.06], ["M9", 362.896, 33.06], ["M9", 362.896, 40.06], ["M9", 402.896, 26.06], ["M9", 402.896, 33.06], ["M9", 402.896, 40.06], ["M9", 442.896, 26.06], ["M9", 442.896, 33.06], ["M9", 442.896, 40.06], ["M9", 482.896, 26.06], ["M9", 482.896, 33.06], ["M9", 482.896, 40.06], ["M9", 522.896, 26.06], ["M9", 522.896, 33.06], ["M9", 522.896, 40.06], ["M9", 562.896, 26.06], ["M9", 562.896, 33.06], ["M9", 562.896, 40.06], ["M9", 42.896, 66.06], ["M9", 42.896, 73.06], ["M9", 42.896, 80.06], ["M9", 82.896, 66.06], ["M9", 82.896, 73.06], ["M9", 82.896, 80.06], ["M9", 122.896, 66.06], ["M9", 122.896, 73.06], ["M9", 122.896, 80.06], ["M9", 162.896, 66.06], ["M9", 162.896, 73.06], ["M9", 162.896, 80.06], ["M9", 202.896, 66.06], ["M9", 202.896, 73.06], ["M9", 202.896, 80.06], ["M9", 242.896, 66.06], ["M9", 242.896, 73.06], ["M9", 242.896, 80.06], ["M9", 282.896, 66.06], ["M9", 282.896, 73.06], ["M9", 282.896, 80.06], ["M9", 322.896, 66.06], ["M9", 322.896, 73.06], ["M9", 322.896, 80.06], ["M9", 362.896, 66.06], ["M9", 362.896, 73.06], ["M9", 362.896, 80.06], ["M9", 402.896, 66.06], ["M9", 402.896, 73.06], ["M9", 402.896, 80.06], ["M9", 442.896, 66.06], ["M9", 442.896, 73.06], ["M9", 442.896, 80.06], ["M9", 482.896, 66.06], ["M9", 482.896, 73.06], ["M9", 482.896, 80.06], ["M9", 522.896, 66.06], ["M9", 522.896, 73.06], ["M9", 522.896, 80.06], ["M9", 562.896, 66.06], ["M9", 562.896, 73.06], ["M9", 562.896, 80.06], ["M9", 42.896, 106.06], ["M9", 42.896, 113.06], ["M9", 42.896, 120.06], ["M9", 82.896, 106.06], ["M9", 82.896, 113.06], ["M9", 82.896, 120.06], ["M9", 122.896, 106.06], ["M9", 122.896, 113.06], ["M9", 122.896, 120.06], ["M9", 162.896, 106.06], ["M9", 162.896, 113.06], ["M9", 162.896, 120.06], ["M9", 202.896, 106.06], ["M9", 202.896, 113.06], ["M9", 202.896, 120.06], ["M9", 242.896, 106.06], ["M9", 242.896, 113.06], ["M9", 242.896, 120.06], ["M9", 282.896, 106.06], ["M9", 282.896, 113.06], ["M9", 282.896, 120.06], ["M9", 322.896, 106.06], ["M9", 322.896, 113.06], ["M9", 322.896, 120.06], ["M9", 362.896, 106.06], ["M9", 362.896, 113.06], ["M9", 362.896, 120.06], ["M9", 402.896, 106.06], ["M9", 402.896, 113.06], ["M9", 402.896, 120.06], ["M9", 442.896, 106.06], ["M9", 442.896, 113.06], ["M9", 442.896, 120.06], ["M9", 482.896, 106.06], ["M9", 482.896, 113.06], ["M9", 482.896, 120.06], ["M9", 522.896, 106.06], ["M9", 522.896, 113.06], ["M9", 522.896, 120.06], ["M9", 562.896, 106.06], ["M9", 562.896, 113.06], ["M9", 562.896, 120.06], ["M9", 42.896, 146.06], ["M9", 42.896, 153.06], ["M9", 42.896, 160.06], ["M9", 82.896, 146.06], ["M9", 82.896, 153.06], ["M9", 82.896, 160.06], ["M9", 122.896, 146.06], ["M9", 122.896, 153.06], ["M9", 122.896, 160.06], ["M9", 162.896, 146.06], ["M9", 162.896, 153.06], ["M9", 162.896, 160.06], ["M9", 202.896, 146.06], ["M9", 202.896, 153.06], ["M9", 202.896, 160.06], ["M9", 242.896, 146.06], ["M9", 242.896, 153.06], ["M9", 242.896, 160.06], ["M9", 282.896, 146.06], ["M9", 282.896, 153.06], ["M9", 282.896, 160.06], ["M9", 322.896, 146.06], ["M9", 322.896, 153.06], ["M9", 322.896, 160.06], ["M9", 362.896, 146.06], ["M9", 362.896, 153.06], ["M9", 362.896, 160.06], ["M9", 402.896, 146.06], ["M9", 402.896, 153.06], ["M9", 402.896, 160.06], ["M9", 442.896, 146.06], ["M9", 442.896, 153.06], ["M9", 442.896, 160.06], ["M9", 482.896, 146.06], ["M9", 482.896, 153.06], ["M9", 482.896, 160.06], ["M9", 522.896, 146.06], ["M9", 522.896, 153.06], ["M9", 522.896, 160.06], ["M9", 562.896, 146.06], ["M9", 562.896, 153.06], ["M9", 562.896, 160.06], ["M9", 42.896, 186.06], ["M9", 42.896, 193.06], ["M9", 42.896, 200.06], ["M9", 82.896, 186.06], ["M9", 82.896, 193.06], ["M9", 82.896, 200.06], ["M9", 122.896, 186.06], ["M9", 122.896, 193.06], ["M9", 122.896, 200.06], ["M9", 162.896, 186.06], ["M9", 162.896, 193.06], ["M9", 162.896, 200.06], ["M9", 202.896, 186.06], ["M9", 202.896, 193.06], ["M9", 202.896, 200.06], ["M9", 242.896, 186.06], ["M9", 242.896, 193.06], ["M9", 242.896, 200.06], ["M9", 282.896, 186.06], ["M9", 282.896, 193.06], ["M9", 282.896, 200.06], ["M9", 322.896, 186.06], ["M9", 322.896, 193.06], ["M9", 322.896, 200.06], ["M9", 362.896, 186.06], ["M9", 362.896, 193.06], ["M9", 362.896, 200.06], ["M9", 402.896, 186.06], ["M9", 402.896, 193.06], ["M9", 402.896, 200.06], ["M9", 442.896, 186.06], ["M9", 442.896, 193.06], ["M9", 442.896, 200.06], ["M9", 482.896, 186.06], ["M9", 482.896, 193.06], ["M9", 482.896, 200.06], ["M9", 522.896, 186.06], ["M9", 522.896, 193.06], ["M9", 522.896, 200.06], ["M9", 562.896, 186.06], ["M9", 562.896, 193.06], ["M9", 562.896, 200.06], ["M9", 42.896, 226.06], ["M9", 42.896, 233.06], ["M9", 42.896, 240.06], ["M9", 82.896, 226.06], ["M9", 82.896, 233.06], ["M9", 82.896, 240.06], ["M9", 122.896, 226.06], ["M9", 122.896, 233.06], ["M9", 122.896, 240.06], ["M9", 162.896, 226.06], ["M9", 162.896, 233.06], ["M9", 162.896, 240.06], ["M9", 202.896, 226.06], ["M9", 202.896, 233.06], ["M9", 202.896, 240.06], ["M9", 242.896, 226.06], ["M9", 242.896, 233.06], ["M9", 242.896, 240.06], ["M9", 282.896, 226.06], ["M9", 282.896, 233.06], ["M9", 282.896, 240.06], ["M9", 322.896, 226.06], ["M9", 322.896, 233.06], ["M9", 322.896, 240.06], ["M9", 362.896, 226.06], ["M9", 362.896, 233.06], ["M9", 362.896, 240.06], ["M9", 402.896, 226.06], ["M9", 402.896, 233.06], ["M9", 402.896, 240.06], ["M9", 442.896, 226.06], ["M9", 442.896, 233.06], ["M9", 442.896, 240.06], ["M9", 482.896, 226.06], ["M9", 482.896, 233.06], ["M9", 482.896, 240.06], ["M9", 522.896, 226.06], ["M9", 522.896, 233.06], ["M9", 522.896, 240.06], ["M9", 562.896, 226.06], ["M9", 562.896, 233.06], ["M9", 562.896, 240.06], ["M9", 42.896, 266.06], ["M9", 42.896, 273.06], ["M9", 42.896, 280.06], ["M9", 82.896, 266.06], ["M9", 82.896, 273.06], ["M9", 82.896, 280.06], ["M9", 122.896, 266.06], ["M9", 122.896, 273.06], ["M9", 122.896, 280.06], ["M9", 162.896, 266.06], ["M9", 162.896, 273.06], ["M9", 162.896, 280.06], ["M9", 202.896, 266.06], ["M9", 202.896, 273.06], ["M9", 202.896, 280.06], ["M9", 242.896, 266.06], ["M9", 242.896, 273.06], ["M9", 242.896, 280.06], ["M9", 282.896, 266.06], ["M9", 282.896, 273.06], ["M9", 282.896, 280.06], ["M9", 322.896, 266.06], ["M9", 322.896, 273.06], ["M9", 322.896, 280.06], ["M9", 362.896, 266.06], ["M9", 362.896, 273.06], ["M9", 362.896, 280.06], ["M9", 402.896, 266.06], ["M9", 402.896, 273.06], ["M9", 402.896, 280.06], ["M9", 442.896, 266.06], ["M9", 442.896, 273.06], ["M9", 442.896, 280.06], ["M9", 482.896, 266.06], ["M9", 482.896, 273.06], ["M9", 482.896, 280.06], ["M9", 522.896, 266.06], ["M9", 522.896, 273.06], ["M9", 522.896, 280.06], ["M9", 562.896, 266.06], ["M9", 562.896, 273.06], ["M9", 562.896, 280.06], ["M9", 42.896, 306.06], ["M9", 42.896, 313.06], ["M9", 42.896, 320.06], ["M9", 82.896, 306.06], ["M9", 82.896, 313.06], ["M9", 82.896, 320.06], ["M9", 122.896, 306.06], ["M9", 122.896, 313.06], ["M9", 122.896, 320.06], ["M9", 162.896, 306.06], ["M9", 162.896, 313.06], ["M9", 162.896, 320.06], ["M9", 202.896, 306.06], ["M9", 202.896, 313.06], ["M9", 202.896, 320.06], ["M9", 242.896, 306.06], ["M9", 242.896, 313.06], ["M9", 242.896, 320.06], ["M9", 282.896, 306.06], ["M9", 282.896, 313.06], ["M9", 282.896, 320.06], ["M9", 322.896, 306.06], ["M9", 322.896, 313.06], ["M9", 322.896, 320.06], ["M9", 362.896, 306.06], ["M9", 362.896, 313.06], ["M9", 362.896, 320.06], ["M9", 402.896, 306.06], ["M9", 402.896, 313.06], ["M9", 402.896, 320.06], ["M9", 442.896, 306.06], ["M9", 442.896, 313.06], ["M9", 442.896, 320.06], ["M9", 482.896, 306.06], ["M9", 482.896, 313.06], ["M9", 482.896, 320.06], ["M9", 522.896, 306.06], ["M9", 522.896, 313.06], ["M9", 522.896, 320.06], ["M9", 562.896, 306.06], ["M9", 562.896, 313.06], ["M9", 562.896, 320.06], ["M9", 42.896, 346.06], ["M9", 42.896, 353.06], ["M9", 42.896, 360.06], ["M9", 82.896, 346.06], ["M9", 82.896, 353.06], ["M9", 82.896, 360.06], ["M9", 122.896, 346.06], ["M9", 122.896, 353.06], ["M9", 122.896, 360.06], ["M9", 162.896, 346.06], ["M9", 162.896, 353.06], ["M9", 162.896, 360.06], ["M9", 202.896, 346.06], ["M9", 202.896, 353.06], ["M9", 202.896, 360.06], ["M9", 242.896, 346.06], ["M9", 242.896, 353.06], ["M9", 242.896, 360.06], ["M9", 282.896, 346.06], ["M9", 282.896, 353.06], ["M9", 282.896, 360.06], ["M9", 322.896, 346.06], ["M9", 322.896, 353.06], ["M9", 322.896, 360.06], ["M9", 362.896, 346.06], ["M9", 362.896, 353.06], ["M9", 362.896, 360.06], ["M9", 402.896, 346.06], ["M9", 402.896, 353.06], ["M9", 402.896, 360.06], ["M9", 442.896, 346.06], ["M9", 442.896, 353.06], ["M9", 442.896, 360.06], ["M9", 482.896, 346.06], ["M9", 482.896, 353.06], ["M9", 482.896, 360.06], ["M9", 522.896, 346.06], ["M9", 522.896, 353.06], ["M9", 522.896, 360.06], ["M9", 562.896, 346.06], ["M9", 562.896, 353.06], ["M9", 562.896, 360.06]]
