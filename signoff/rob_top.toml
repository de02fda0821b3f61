include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"
patience = 4

[files]
synth = "build/rob_top/results/asap7/rob_top/base/1_2_yosys.v"
odb = "build/rob_top/results/asap7/rob_top/base/6_final.odb"
gds = "build/rob_top/results/asap7/rob_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "rob_bank"
lef = "build/views/rob_bank.lef"
gds = "build/views/rob_bank.gds"
lib = { slow = "build/views/rob_bank_ss.lib", typical = "build/views/rob_bank_tt.lib", fast = "build/views/rob_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by our own scripts after synthesis"

# Scan shift at 100 MHz: every port at half the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In the functional mode the scan ports carry no data; each gets half the
# period of the clock of its chain.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# A lost-reset mutant on a synchronizer ORs its select into the asynchronous
# clear, and the simulator then applies the clear only at the next clock
# edge, so the run with no mutant on fails the reset test. The synchronizers
# are simulated as written; the core_reset and apb runs and the four-state
# simulation test their clears.
[[mutants.keep]]
module = "rob_sync"
reason = "its asynchronous clear must act within the cycle, which the mutant select in front of it delays in simulation"
