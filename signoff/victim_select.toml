include = "signoff/victim_select.limits.toml"
design = "designs/victim_select.json"

[files]
synth = "build/victim_select/synth/victim_select.v"
def = "build/victim_select/final.def"
gds = "build/victim_select/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/victim_select.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/victim_select.shift.sdc"]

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

# the bank's link macro appears only in the testbench, around the selector
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan, and the RTL ties the chain outputs low"
