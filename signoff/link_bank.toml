include = "signoff/link_bank.limits.toml"
design = "designs/link_bank.json"

# the bank alone at its own ports, for operation sequences that the top never sends
[[extra_bench]]
top = "bank_port_tb"
files = ["tb/bank_port_tb.sv"]
plusargs = ["+test=forwarded_tail"]

[files]
synth = "build/link_bank/synth/link_bank.v"
def = "build/link_bank/final.def"
gds = "build/link_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_bank.shift.sdc"]

# boundary budgets, as derived in Partition port budgets
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the macro view is a copy without its placeholder internal power, since
# power runs count each instance at a fixed figure
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/signoff_work/views/fakeregfile_128x64.lib", typical = "build/signoff_work/views/fakeregfile_128x64.lib", fast = "build/signoff_work/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan, and the RTL ties the chain outputs low"
