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

# CLOCK DOMAIN CROSSINGS
# Handshake between the APB side (apb_clk) and the core registers (core_clk).
# Each control bit is taken through a two-flop rob_sync in the receiving domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.apb_clear", "u_apb_port.request", "u_core_registers.acknowledge", "u_core_registers.core_ready"]
reason = "request and clear into core_clk, acknowledge and core-ready into apb_clk, each through its own rob_sync (architecture, section Units, Configuration)"

# Request payload, held by the APB side from before request rises until the
# acknowledge falls, and read only once the synchronized request is seen.
[[crossing]]
scheme = "qualified"
from = ["u_apb_port.request_wdata", "u_apb_port.request_address", "u_apb_port.request_write"]
reason = "held while request is high and used only behind u_core_registers.u_request_sync"

# Read data, held by the core side while acknowledge is high and loaded into
# prdata only once the synchronized acknowledge is seen.
[[crossing]]
scheme = "qualified"
from = ["u_core_registers.response_data"]
to = ["u_apb_port.prdata"]
reason = "held while acknowledge is high and loaded only behind u_apb_port.u_acknowledge_sync"

# RESETS
# Both resets assert asynchronously and are released through rob_sync
# chains of their own domain (architecture, section Resets).
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.stage", "u_reset_control.u_east_sync.stage"]
modes = ["func"]
reason = "core reset synchronizers, the east copy with a third stage"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset_control.u_apb_sync.stage", "u_reset_control.u_register_sync.stage"]
modes = ["func"]
reason = "APB reset synchronizers in apb_clk and, for the core-domain registers, in core_clk"

# SCAN
# The bank chains are fed straight from the top's scan inputs. Setup from
# these ports is checked only in the shift mode (rob_top.func.sdc, section
# Scan paths), so the functional search takes them as asynchronous.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "scan_in carries data only in the shift mode; in the functional mode scan_en holds every bank scan mux on its functional input"

# UNREAD INPUTS
# APB addresses are word addresses and no writable field lies above bit 7
# (interface, section Registers), so these port bits are never read.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "apb_paddr[1:0] is ignored and no register has a writable bit above 7 (interface, section Registers)"

# POWER SOURCES
# Written by flow/rob_top/power_sources.tcl from the floorplan database: three
# points on every M9 strap under each 16 um grid tap at a 45 um pitch.
# taps at x 37.9, 82.9, 127.9, 172.9, 217.9, 262.9, 307.9, 352.9, 397.9, 442.9, 487.9 and y 11.8, 56.8, 101.8, 146.8, 191.8 um
[power]
sources.VDD = [["M9", 40.500, 3.790], ["M9", 40.500, 11.790], ["M9", 40.500, 19.790], ["M9", 40.500, 48.790], ["M9", 40.500, 56.790], ["M9", 40.500, 64.790], ["M9", 40.500, 93.790], ["M9", 40.500, 101.790], ["M9", 40.500, 109.790], ["M9", 40.500, 138.790], ["M9", 40.500, 146.790], ["M9", 40.500, 154.790], ["M9", 40.500, 183.790], ["M9", 40.500, 191.790], ["M9", 40.500, 199.790], ["M9", 83.700, 3.790], ["M9", 83.700, 11.790], ["M9", 83.700, 19.790], ["M9", 83.700, 48.790], ["M9", 83.700, 56.790], ["M9", 83.700, 64.790], ["M9", 83.700, 93.790], ["M9", 83.700, 101.790], ["M9", 83.700, 109.790], ["M9", 83.700, 138.790], ["M9", 83.700, 146.790], ["M9", 83.700, 154.790], ["M9", 83.700, 183.790], ["M9", 83.700, 191.790], ["M9", 83.700, 199.790], ["M9", 126.900, 3.790], ["M9", 126.900, 11.790], ["M9", 126.900, 19.790], ["M9", 126.900, 48.790], ["M9", 126.900, 56.790], ["M9", 126.900, 64.790], ["M9", 126.900, 93.790], ["M9", 126.900, 101.790], ["M9", 126.900, 109.790], ["M9", 126.900, 138.790], ["M9", 126.900, 146.790], ["M9", 126.900, 154.790], ["M9", 126.900, 183.790], ["M9", 126.900, 191.790], ["M9", 126.900, 199.790], ["M9", 170.100, 3.790], ["M9", 170.100, 11.790], ["M9", 170.100, 19.790], ["M9", 170.100, 48.790], ["M9", 170.100, 56.790], ["M9", 170.100, 64.790], ["M9", 170.100, 93.790], ["M9", 170.100, 101.790], ["M9", 170.100, 109.790], ["M9", 170.100, 138.790], ["M9", 170.100, 146.790], ["M9", 170.100, 154.790], ["M9", 170.100, 183.790], ["M9", 170.100, 191.790], ["M9", 170.100, 199.790], ["M9", 224.100, 3.790], ["M9", 224.100, 11.790], ["M9", 224.100, 19.790], ["M9", 213.300, 3.790], ["M9", 213.300, 11.790], ["M9", 213.300, 19.790], ["M9", 224.100, 48.790], ["M9", 224.100, 56.790], ["M9", 224.100, 64.790], ["M9", 213.300, 48.790], ["M9", 213.300, 56.790], ["M9", 213.300, 64.790], ["M9", 224.100, 93.790], ["M9", 224.100, 101.790], ["M9", 224.100, 109.790], ["M9", 213.300, 93.790], ["M9", 213.300, 101.790], ["M9", 213.300, 109.790], ["M9", 224.100, 138.790], ["M9", 224.100, 146.790], ["M9", 224.100, 154.790], ["M9", 213.300, 138.790], ["M9", 213.300, 146.790], ["M9", 213.300, 154.790], ["M9", 224.100, 183.790], ["M9", 224.100, 191.790], ["M9", 224.100, 199.790], ["M9", 213.300, 183.790], ["M9", 213.300, 191.790], ["M9", 213.300, 199.790], ["M9", 267.300, 3.790], ["M9", 267.300, 11.790], ["M9", 267.300, 19.790], ["M9", 256.500, 3.790], ["M9", 256.500, 11.790], ["M9", 256.500, 19.790], ["M9", 267.300, 48.790], ["M9", 267.300, 56.790], ["M9", 267.300, 64.790], ["M9", 256.500, 48.790], ["M9", 256.500, 56.790], ["M9", 256.500, 64.790], ["M9", 267.300, 93.790], ["M9", 267.300, 101.790], ["M9", 267.300, 109.790], ["M9", 256.500, 93.790], ["M9", 256.500, 101.790], ["M9", 256.500, 109.790], ["M9", 267.300, 138.790], ["M9", 267.300, 146.790], ["M9", 267.300, 154.790], ["M9", 256.500, 138.790], ["M9", 256.500, 146.790], ["M9", 256.500, 154.790], ["M9", 267.300, 183.790], ["M9", 267.300, 191.790], ["M9", 267.300, 199.790], ["M9", 256.500, 183.790], ["M9", 256.500, 191.790], ["M9", 256.500, 199.790], ["M9", 310.500, 3.790], ["M9", 310.500, 11.790], ["M9", 310.500, 19.790], ["M9", 310.500, 48.790], ["M9", 310.500, 56.790], ["M9", 310.500, 64.790], ["M9", 310.500, 93.790], ["M9", 310.500, 101.790], ["M9", 310.500, 109.790], ["M9", 310.500, 138.790], ["M9", 310.500, 146.790], ["M9", 310.500, 154.790], ["M9", 310.500, 183.790], ["M9", 310.500, 191.790], ["M9", 310.500, 199.790], ["M9", 353.700, 3.790], ["M9", 353.700, 11.790], ["M9", 353.700, 19.790], ["M9", 353.700, 48.790], ["M9", 353.700, 56.790], ["M9", 353.700, 64.790], ["M9", 353.700, 93.790], ["M9", 353.700, 101.790], ["M9", 353.700, 109.790], ["M9", 353.700, 138.790], ["M9", 353.700, 146.790], ["M9", 353.700, 154.790], ["M9", 353.700, 183.790], ["M9", 353.700, 191.790], ["M9", 353.700, 199.790], ["M9", 396.900, 3.790], ["M9", 396.900, 11.790], ["M9", 396.900, 19.790], ["M9", 396.900, 48.790], ["M9", 396.900, 56.790], ["M9", 396.900, 64.790], ["M9", 396.900, 93.790], ["M9", 396.900, 101.790], ["M9", 396.900, 109.790], ["M9", 396.900, 138.790], ["M9", 396.900, 146.790], ["M9", 396.900, 154.790], ["M9", 396.900, 183.790], ["M9", 396.900, 191.790], ["M9", 396.900, 199.790], ["M9", 440.100, 3.790], ["M9", 440.100, 11.790], ["M9", 440.100, 19.790], ["M9", 440.100, 48.790], ["M9", 440.100, 56.790], ["M9", 440.100, 64.790], ["M9", 440.100, 93.790], ["M9", 440.100, 101.790], ["M9", 440.100, 109.790], ["M9", 440.100, 138.790], ["M9", 440.100, 146.790], ["M9", 440.100, 154.790], ["M9", 440.100, 183.790], ["M9", 440.100, 191.790], ["M9", 440.100, 199.790], ["M9", 494.100, 3.790], ["M9", 494.100, 11.790], ["M9", 494.100, 19.790], ["M9", 483.300, 3.790], ["M9", 483.300, 11.790], ["M9", 483.300, 19.790], ["M9", 494.100, 48.790], ["M9", 494.100, 56.790], ["M9", 494.100, 64.790], ["M9", 483.300, 48.790], ["M9", 483.300, 56.790], ["M9", 483.300, 64.790], ["M9", 494.100, 93.790], ["M9", 494.100, 101.790], ["M9", 494.100, 109.790], ["M9", 483.300, 93.790], ["M9", 483.300, 101.790], ["M9", 483.300, 109.790], ["M9", 494.100, 138.790], ["M9", 494.100, 146.790], ["M9", 494.100, 154.790], ["M9", 483.300, 138.790], ["M9", 483.300, 146.790], ["M9", 483.300, 154.790], ["M9", 494.100, 183.790], ["M9", 494.100, 191.790], ["M9", 494.100, 199.790], ["M9", 483.300, 183.790], ["M9", 483.300, 191.790], ["M9", 483.300, 199.790]]
sources.VSS = [["M9", 35.100, 3.790], ["M9", 35.100, 11.790], ["M9", 35.100, 19.790], ["M9", 35.100, 48.790], ["M9", 35.100, 56.790], ["M9", 35.100, 64.790], ["M9", 35.100, 93.790], ["M9", 35.100, 101.790], ["M9", 35.100, 109.790], ["M9", 35.100, 138.790], ["M9", 35.100, 146.790], ["M9", 35.100, 154.790], ["M9", 35.100, 183.790], ["M9", 35.100, 191.790], ["M9", 35.100, 199.790], ["M9", 89.100, 3.790], ["M9", 89.100, 11.790], ["M9", 89.100, 19.790], ["M9", 78.300, 3.790], ["M9", 78.300, 11.790], ["M9", 78.300, 19.790], ["M9", 89.100, 48.790], ["M9", 89.100, 56.790], ["M9", 89.100, 64.790], ["M9", 78.300, 48.790], ["M9", 78.300, 56.790], ["M9", 78.300, 64.790], ["M9", 89.100, 93.790], ["M9", 89.100, 101.790], ["M9", 89.100, 109.790], ["M9", 78.300, 93.790], ["M9", 78.300, 101.790], ["M9", 78.300, 109.790], ["M9", 89.100, 138.790], ["M9", 89.100, 146.790], ["M9", 89.100, 154.790], ["M9", 78.300, 138.790], ["M9", 78.300, 146.790], ["M9", 78.300, 154.790], ["M9", 89.100, 183.790], ["M9", 89.100, 191.790], ["M9", 89.100, 199.790], ["M9", 78.300, 183.790], ["M9", 78.300, 191.790], ["M9", 78.300, 199.790], ["M9", 132.300, 3.790], ["M9", 132.300, 11.790], ["M9", 132.300, 19.790], ["M9", 121.500, 3.790], ["M9", 121.500, 11.790], ["M9", 121.500, 19.790], ["M9", 132.300, 48.790], ["M9", 132.300, 56.790], ["M9", 132.300, 64.790], ["M9", 121.500, 48.790], ["M9", 121.500, 56.790], ["M9", 121.500, 64.790], ["M9", 132.300, 93.790], ["M9", 132.300, 101.790], ["M9", 132.300, 109.790], ["M9", 121.500, 93.790], ["M9", 121.500, 101.790], ["M9", 121.500, 109.790], ["M9", 132.300, 138.790], ["M9", 132.300, 146.790], ["M9", 132.300, 154.790], ["M9", 121.500, 138.790], ["M9", 121.500, 146.790], ["M9", 121.500, 154.790], ["M9", 132.300, 183.790], ["M9", 132.300, 191.790], ["M9", 132.300, 199.790], ["M9", 121.500, 183.790], ["M9", 121.500, 191.790], ["M9", 121.500, 199.790], ["M9", 175.500, 3.790], ["M9", 175.500, 11.790], ["M9", 175.500, 19.790], ["M9", 175.500, 48.790], ["M9", 175.500, 56.790], ["M9", 175.500, 64.790], ["M9", 175.500, 93.790], ["M9", 175.500, 101.790], ["M9", 175.500, 109.790], ["M9", 175.500, 138.790], ["M9", 175.500, 146.790], ["M9", 175.500, 154.790], ["M9", 175.500, 183.790], ["M9", 175.500, 191.790], ["M9", 175.500, 199.790], ["M9", 218.700, 3.790], ["M9", 218.700, 11.790], ["M9", 218.700, 19.790], ["M9", 218.700, 48.790], ["M9", 218.700, 56.790], ["M9", 218.700, 64.790], ["M9", 218.700, 93.790], ["M9", 218.700, 101.790], ["M9", 218.700, 109.790], ["M9", 218.700, 138.790], ["M9", 218.700, 146.790], ["M9", 218.700, 154.790], ["M9", 218.700, 183.790], ["M9", 218.700, 191.790], ["M9", 218.700, 199.790], ["M9", 261.900, 3.790], ["M9", 261.900, 11.790], ["M9", 261.900, 19.790], ["M9", 261.900, 48.790], ["M9", 261.900, 56.790], ["M9", 261.900, 64.790], ["M9", 261.900, 93.790], ["M9", 261.900, 101.790], ["M9", 261.900, 109.790], ["M9", 261.900, 138.790], ["M9", 261.900, 146.790], ["M9", 261.900, 154.790], ["M9", 261.900, 183.790], ["M9", 261.900, 191.790], ["M9", 261.900, 199.790], ["M9", 305.100, 3.790], ["M9", 305.100, 11.790], ["M9", 305.100, 19.790], ["M9", 305.100, 48.790], ["M9", 305.100, 56.790], ["M9", 305.100, 64.790], ["M9", 305.100, 93.790], ["M9", 305.100, 101.790], ["M9", 305.100, 109.790], ["M9", 305.100, 138.790], ["M9", 305.100, 146.790], ["M9", 305.100, 154.790], ["M9", 305.100, 183.790], ["M9", 305.100, 191.790], ["M9", 305.100, 199.790], ["M9", 359.100, 3.790], ["M9", 359.100, 11.790], ["M9", 359.100, 19.790], ["M9", 348.300, 3.790], ["M9", 348.300, 11.790], ["M9", 348.300, 19.790], ["M9", 359.100, 48.790], ["M9", 359.100, 56.790], ["M9", 359.100, 64.790], ["M9", 348.300, 48.790], ["M9", 348.300, 56.790], ["M9", 348.300, 64.790], ["M9", 359.100, 93.790], ["M9", 359.100, 101.790], ["M9", 359.100, 109.790], ["M9", 348.300, 93.790], ["M9", 348.300, 101.790], ["M9", 348.300, 109.790], ["M9", 359.100, 138.790], ["M9", 359.100, 146.790], ["M9", 359.100, 154.790], ["M9", 348.300, 138.790], ["M9", 348.300, 146.790], ["M9", 348.300, 154.790], ["M9", 359.100, 183.790], ["M9", 359.100, 191.790], ["M9", 359.100, 199.790], ["M9", 348.300, 183.790], ["M9", 348.300, 191.790], ["M9", 348.300, 199.790], ["M9", 402.300, 3.790], ["M9", 402.300, 11.790], ["M9", 402.300, 19.790], ["M9", 391.500, 3.790], ["M9", 391.500, 11.790], ["M9", 391.500, 19.790], ["M9", 402.300, 48.790], ["M9", 402.300, 56.790], ["M9", 402.300, 64.790], ["M9", 391.500, 48.790], ["M9", 391.500, 56.790], ["M9", 391.500, 64.790], ["M9", 402.300, 93.790], ["M9", 402.300, 101.790], ["M9", 402.300, 109.790], ["M9", 391.500, 93.790], ["M9", 391.500, 101.790], ["M9", 391.500, 109.790], ["M9", 402.300, 138.790], ["M9", 402.300, 146.790], ["M9", 402.300, 154.790], ["M9", 391.500, 138.790], ["M9", 391.500, 146.790], ["M9", 391.500, 154.790], ["M9", 402.300, 183.790], ["M9", 402.300, 191.790], ["M9", 402.300, 199.790], ["M9", 391.500, 183.790], ["M9", 391.500, 191.790], ["M9", 391.500, 199.790], ["M9", 445.500, 3.790], ["M9", 445.500, 11.790], ["M9", 445.500, 19.790], ["M9", 445.500, 48.790], ["M9", 445.500, 56.790], ["M9", 445.500, 64.790], ["M9", 445.500, 93.790], ["M9", 445.500, 101.790], ["M9", 445.500, 109.790], ["M9", 445.500, 138.790], ["M9", 445.500, 146.790], ["M9", 445.500, 154.790], ["M9", 445.500, 183.790], ["M9", 445.500, 191.790], ["M9", 445.500, 199.790], ["M9", 488.700, 3.790], ["M9", 488.700, 11.790], ["M9", 488.700, 19.790], ["M9", 488.700, 48.790], ["M9", 488.700, 56.790], ["M9", 488.700, 64.790], ["M9", 488.700, 93.790], ["M9", 488.700, 101.790], ["M9", 488.700, 109.790], ["M9", 488.700, 138.790], ["M9", 488.700, 146.790], ["M9", 488.700, 154.790], ["M9", 488.700, 183.790], ["M9", 488.700, 191.790], ["M9", 488.700, 199.790]]
