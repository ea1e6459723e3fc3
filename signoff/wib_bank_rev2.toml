include = "signoff/wib_bank_rev2.limits.toml"
design = "designs/wib_bank.json"

# the second revision's partition: the first revision's netlist, reshaped for the shorter column
[files]
synth = "build/wib_bank/synth.v"
def = "build/wib_bank_rev2/final.def"
gds = "build/wib_bank_rev2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wib_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wib_bank.shift.sdc"]

# port budgets, derived from the top's in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.583]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["flush_*", "stage_credit", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.416]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.499]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["flush_*", "stage_credit", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"
