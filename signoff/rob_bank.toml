include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank.json"

[files]
synth = "build/rob_bank/results/asap7/rob_bank/base/1_2_yosys.v"
odb = "build/rob_bank/results/asap7/rob_bank/base/6_final.odb"
gds = "build/rob_bank/results/asap7/rob_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by our own scripts after synthesis"

# PORT BUDGETS
# One set for all eight instances, from the top's launch and capture
# registers at the centre of the band (specification, section Port budgets).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "queue_pop"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.86]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
