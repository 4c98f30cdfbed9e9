include = "signoff/mmu_top.limits.toml"
design = "designs/mmu_top.json"
related_clocks = [["clk", "aclk"]]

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

[[macro]]
name = "victim_select"
lef = "build/victim_select/abstract/victim_select.lef"
gds = "build/victim_select/final.gds"
lib = { slow = "build/victim_select/abstract/victim_select_slow.lib", typical = "build/victim_select/abstract/victim_select_typical.lib", fast = "build/victim_select/abstract/victim_select_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through reset_sync in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift through the synchronizer flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan, and the RTL ties the chain outputs low"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot", "s_axi_awprot"]
reason = "AXI4-Lite protection bits; the register file answers every access alike (interface description, AXI4-Lite slave)"
