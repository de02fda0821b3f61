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
# taps at x 37.9, 82.9, 127.9, 172.9, 217.9, 262.9, 307.9, 352.9, 397.9, 442.9, 487.9 and y 8.3, 53.3, 98.3, 143.3, 188.3 um
[power]
sources.VDD = [["M9", 40.500, 0.791], ["M9", 40.500, 8.280], ["M9", 40.500, 16.280], ["M9", 40.500, 45.280], ["M9", 40.500, 53.280], ["M9", 40.500, 61.280], ["M9", 40.500, 90.280], ["M9", 40.500, 98.280], ["M9", 40.500, 106.280], ["M9", 40.500, 135.280], ["M9", 40.500, 143.280], ["M9", 40.500, 151.280], ["M9", 40.500, 180.280], ["M9", 40.500, 188.280], ["M9", 40.500, 195.769], ["M9", 83.700, 0.791], ["M9", 83.700, 8.280], ["M9", 83.700, 16.280], ["M9", 83.700, 45.280], ["M9", 83.700, 53.280], ["M9", 83.700, 61.280], ["M9", 83.700, 90.280], ["M9", 83.700, 98.280], ["M9", 83.700, 106.280], ["M9", 83.700, 135.280], ["M9", 83.700, 143.280], ["M9", 83.700, 151.280], ["M9", 83.700, 180.280], ["M9", 83.700, 188.280], ["M9", 83.700, 195.769], ["M9", 126.900, 0.791], ["M9", 126.900, 8.280], ["M9", 126.900, 16.280], ["M9", 126.900, 45.280], ["M9", 126.900, 53.280], ["M9", 126.900, 61.280], ["M9", 126.900, 90.280], ["M9", 126.900, 98.280], ["M9", 126.900, 106.280], ["M9", 126.900, 135.280], ["M9", 126.900, 143.280], ["M9", 126.900, 151.280], ["M9", 126.900, 180.280], ["M9", 126.900, 188.280], ["M9", 126.900, 195.769], ["M9", 170.100, 0.791], ["M9", 170.100, 8.280], ["M9", 170.100, 16.280], ["M9", 170.100, 45.280], ["M9", 170.100, 53.280], ["M9", 170.100, 61.280], ["M9", 170.100, 90.280], ["M9", 170.100, 98.280], ["M9", 170.100, 106.280], ["M9", 170.100, 135.280], ["M9", 170.100, 143.280], ["M9", 170.100, 151.280], ["M9", 170.100, 180.280], ["M9", 170.100, 188.280], ["M9", 170.100, 195.769], ["M9", 224.100, 0.791], ["M9", 224.100, 8.280], ["M9", 224.100, 16.280], ["M9", 213.300, 0.791], ["M9", 213.300, 8.280], ["M9", 213.300, 16.280], ["M9", 224.100, 45.280], ["M9", 224.100, 53.280], ["M9", 224.100, 61.280], ["M9", 213.300, 45.280], ["M9", 213.300, 53.280], ["M9", 213.300, 61.280], ["M9", 224.100, 90.280], ["M9", 224.100, 98.280], ["M9", 224.100, 106.280], ["M9", 213.300, 90.280], ["M9", 213.300, 98.280], ["M9", 213.300, 106.280], ["M9", 224.100, 135.280], ["M9", 224.100, 143.280], ["M9", 224.100, 151.280], ["M9", 213.300, 135.280], ["M9", 213.300, 143.280], ["M9", 213.300, 151.280], ["M9", 224.100, 180.280], ["M9", 224.100, 188.280], ["M9", 224.100, 195.769], ["M9", 213.300, 180.280], ["M9", 213.300, 188.280], ["M9", 213.300, 195.769], ["M9", 267.300, 0.791], ["M9", 267.300, 8.280], ["M9", 267.300, 16.280], ["M9", 256.500, 0.791], ["M9", 256.500, 8.280], ["M9", 256.500, 16.280], ["M9", 267.300, 45.280], ["M9", 267.300, 53.280], ["M9", 267.300, 61.280], ["M9", 256.500, 45.280], ["M9", 256.500, 53.280], ["M9", 256.500, 61.280], ["M9", 267.300, 90.280], ["M9", 267.300, 98.280], ["M9", 267.300, 106.280], ["M9", 256.500, 90.280], ["M9", 256.500, 98.280], ["M9", 256.500, 106.280], ["M9", 267.300, 135.280], ["M9", 267.300, 143.280], ["M9", 267.300, 151.280], ["M9", 256.500, 135.280], ["M9", 256.500, 143.280], ["M9", 256.500, 151.280], ["M9", 267.300, 180.280], ["M9", 267.300, 188.280], ["M9", 267.300, 195.769], ["M9", 256.500, 180.280], ["M9", 256.500, 188.280], ["M9", 256.500, 195.769], ["M9", 310.500, 0.791], ["M9", 310.500, 8.280], ["M9", 310.500, 16.280], ["M9", 310.500, 45.280], ["M9", 310.500, 53.280], ["M9", 310.500, 61.280], ["M9", 310.500, 90.280], ["M9", 310.500, 98.280], ["M9", 310.500, 106.280], ["M9", 310.500, 135.280], ["M9", 310.500, 143.280], ["M9", 310.500, 151.280], ["M9", 310.500, 180.280], ["M9", 310.500, 188.280], ["M9", 310.500, 195.769], ["M9", 353.700, 0.791], ["M9", 353.700, 8.280], ["M9", 353.700, 16.280], ["M9", 353.700, 45.280], ["M9", 353.700, 53.280], ["M9", 353.700, 61.280], ["M9", 353.700, 90.280], ["M9", 353.700, 98.280], ["M9", 353.700, 106.280], ["M9", 353.700, 135.280], ["M9", 353.700, 143.280], ["M9", 353.700, 151.280], ["M9", 353.700, 180.280], ["M9", 353.700, 188.280], ["M9", 353.700, 195.769], ["M9", 396.900, 0.791], ["M9", 396.900, 8.280], ["M9", 396.900, 16.280], ["M9", 396.900, 45.280], ["M9", 396.900, 53.280], ["M9", 396.900, 61.280], ["M9", 396.900, 90.280], ["M9", 396.900, 98.280], ["M9", 396.900, 106.280], ["M9", 396.900, 135.280], ["M9", 396.900, 143.280], ["M9", 396.900, 151.280], ["M9", 396.900, 180.280], ["M9", 396.900, 188.280], ["M9", 396.900, 195.769], ["M9", 440.100, 0.791], ["M9", 440.100, 8.280], ["M9", 440.100, 16.280], ["M9", 440.100, 45.280], ["M9", 440.100, 53.280], ["M9", 440.100, 61.280], ["M9", 440.100, 90.280], ["M9", 440.100, 98.280], ["M9", 440.100, 106.280], ["M9", 440.100, 135.280], ["M9", 440.100, 143.280], ["M9", 440.100, 151.280], ["M9", 440.100, 180.280], ["M9", 440.100, 188.280], ["M9", 440.100, 195.769], ["M9", 494.100, 0.791], ["M9", 494.100, 8.280], ["M9", 494.100, 16.280], ["M9", 483.300, 0.791], ["M9", 483.300, 8.280], ["M9", 483.300, 16.280], ["M9", 494.100, 45.280], ["M9", 494.100, 53.280], ["M9", 494.100, 61.280], ["M9", 483.300, 45.280], ["M9", 483.300, 53.280], ["M9", 483.300, 61.280], ["M9", 494.100, 90.280], ["M9", 494.100, 98.280], ["M9", 494.100, 106.280], ["M9", 483.300, 90.280], ["M9", 483.300, 98.280], ["M9", 483.300, 106.280], ["M9", 494.100, 135.280], ["M9", 494.100, 143.280], ["M9", 494.100, 151.280], ["M9", 483.300, 135.280], ["M9", 483.300, 143.280], ["M9", 483.300, 151.280], ["M9", 494.100, 180.280], ["M9", 494.100, 188.280], ["M9", 494.100, 195.769], ["M9", 483.300, 180.280], ["M9", 483.300, 188.280], ["M9", 483.300, 195.769]]
sources.VSS = [["M9", 35.100, 0.791], ["M9", 35.100, 8.280], ["M9", 35.100, 16.280], ["M9", 35.100, 45.280], ["M9", 35.100, 53.280], ["M9", 35.100, 61.280], ["M9", 35.100, 90.280], ["M9", 35.100, 98.280], ["M9", 35.100, 106.280], ["M9", 35.100, 135.280], ["M9", 35.100, 143.280], ["M9", 35.100, 151.280], ["M9", 35.100, 180.280], ["M9", 35.100, 188.280], ["M9", 35.100, 195.769], ["M9", 89.100, 0.791], ["M9", 89.100, 8.280], ["M9", 89.100, 16.280], ["M9", 78.300, 0.791], ["M9", 78.300, 8.280], ["M9", 78.300, 16.280], ["M9", 89.100, 45.280], ["M9", 89.100, 53.280], ["M9", 89.100, 61.280], ["M9", 78.300, 45.280], ["M9", 78.300, 53.280], ["M9", 78.300, 61.280], ["M9", 89.100, 90.280], ["M9", 89.100, 98.280], ["M9", 89.100, 106.280], ["M9", 78.300, 90.280], ["M9", 78.300, 98.280], ["M9", 78.300, 106.280], ["M9", 89.100, 135.280], ["M9", 89.100, 143.280], ["M9", 89.100, 151.280], ["M9", 78.300, 135.280], ["M9", 78.300, 143.280], ["M9", 78.300, 151.280], ["M9", 89.100, 180.280], ["M9", 89.100, 188.280], ["M9", 89.100, 195.769], ["M9", 78.300, 180.280], ["M9", 78.300, 188.280], ["M9", 78.300, 195.769], ["M9", 132.300, 0.791], ["M9", 132.300, 8.280], ["M9", 132.300, 16.280], ["M9", 121.500, 0.791], ["M9", 121.500, 8.280], ["M9", 121.500, 16.280], ["M9", 132.300, 45.280], ["M9", 132.300, 53.280], ["M9", 132.300, 61.280], ["M9", 121.500, 45.280], ["M9", 121.500, 53.280], ["M9", 121.500, 61.280], ["M9", 132.300, 90.280], ["M9", 132.300, 98.280], ["M9", 132.300, 106.280], ["M9", 121.500, 90.280], ["M9", 121.500, 98.280], ["M9", 121.500, 106.280], ["M9", 132.300, 135.280], ["M9", 132.300, 143.280], ["M9", 132.300, 151.280], ["M9", 121.500, 135.280], ["M9", 121.500, 143.280], ["M9", 121.500, 151.280], ["M9", 132.300, 180.280], ["M9", 132.300, 188.280], ["M9", 132.300, 195.769], ["M9", 121.500, 180.280], ["M9", 121.500, 188.280], ["M9", 121.500, 195.769], ["M9", 175.500, 0.791], ["M9", 175.500, 8.280], ["M9", 175.500, 16.280], ["M9", 175.500, 45.280], ["M9", 175.500, 53.280], ["M9", 175.500, 61.280], ["M9", 175.500, 90.280], ["M9", 175.500, 98.280], ["M9", 175.500, 106.280], ["M9", 175.500, 135.280], ["M9", 175.500, 143.280], ["M9", 175.500, 151.280], ["M9", 175.500, 180.280], ["M9", 175.500, 188.280], ["M9", 175.500, 195.769], ["M9", 218.700, 0.791], ["M9", 218.700, 8.280], ["M9", 218.700, 16.280], ["M9", 218.700, 45.280], ["M9", 218.700, 53.280], ["M9", 218.700, 61.280], ["M9", 218.700, 90.280], ["M9", 218.700, 98.280], ["M9", 218.700, 106.280], ["M9", 218.700, 135.280], ["M9", 218.700, 143.280], ["M9", 218.700, 151.280], ["M9", 218.700, 180.280], ["M9", 218.700, 188.280], ["M9", 218.700, 195.769], ["M9", 261.900, 0.791], ["M9", 261.900, 8.280], ["M9", 261.900, 16.280], ["M9", 261.900, 45.280], ["M9", 261.900, 53.280], ["M9", 261.900, 61.280], ["M9", 261.900, 90.280], ["M9", 261.900, 98.280], ["M9", 261.900, 106.280], ["M9", 261.900, 135.280], ["M9", 261.900, 143.280], ["M9", 261.900, 151.280], ["M9", 261.900, 180.280], ["M9", 261.900, 188.280], ["M9", 261.900, 195.769], ["M9", 305.100, 0.791], ["M9", 305.100, 8.280], ["M9", 305.100, 16.280], ["M9", 305.100, 45.280], ["M9", 305.100, 53.280], ["M9", 305.100, 61.280], ["M9", 305.100, 90.280], ["M9", 305.100, 98.280], ["M9", 305.100, 106.280], ["M9", 305.100, 135.280], ["M9", 305.100, 143.280], ["M9", 305.100, 151.280], ["M9", 305.100, 180.280], ["M9", 305.100, 188.280], ["M9", 305.100, 195.769], ["M9", 359.100, 0.791], ["M9", 359.100, 8.280], ["M9", 359.100, 16.280], ["M9", 348.300, 0.791], ["M9", 348.300, 8.280], ["M9", 348.300, 16.280], ["M9", 359.100, 45.280], ["M9", 359.100, 53.280], ["M9", 359.100, 61.280], ["M9", 348.300, 45.280], ["M9", 348.300, 53.280], ["M9", 348.300, 61.280], ["M9", 359.100, 90.280], ["M9", 359.100, 98.280], ["M9", 359.100, 106.280], ["M9", 348.300, 90.280], ["M9", 348.300, 98.280], ["M9", 348.300, 106.280], ["M9", 359.100, 135.280], ["M9", 359.100, 143.280], ["M9", 359.100, 151.280], ["M9", 348.300, 135.280], ["M9", 348.300, 143.280], ["M9", 348.300, 151.280], ["M9", 359.100, 180.280], ["M9", 359.100, 188.280], ["M9", 359.100, 195.769], ["M9", 348.300, 180.280], ["M9", 348.300, 188.280], ["M9", 348.300, 195.769], ["M9", 402.300, 0.791], ["M9", 402.300, 8.280], ["M9", 402.300, 16.280], ["M9", 391.500, 0.791], ["M9", 391.500, 8.280], ["M9", 391.500, 16.280], ["M9", 402.300, 45.280], ["M9", 402.300, 53.280], ["M9", 402.300, 61.280], ["M9", 391.500, 45.280], ["M9", 391.500, 53.280], ["M9", 391.500, 61.280], ["M9", 402.300, 90.280], ["M9", 402.300, 98.280], ["M9", 402.300, 106.280], ["M9", 391.500, 90.280], ["M9", 391.500, 98.280], ["M9", 391.500, 106.280], ["M9", 402.300, 135.280], ["M9", 402.300, 143.280], ["M9", 402.300, 151.280], ["M9", 391.500, 135.280], ["M9", 391.500, 143.280], ["M9", 391.500, 151.280], ["M9", 402.300, 180.280], ["M9", 402.300, 188.280], ["M9", 402.300, 195.769], ["M9", 391.500, 180.280], ["M9", 391.500, 188.280], ["M9", 391.500, 195.769], ["M9", 445.500, 0.791], ["M9", 445.500, 8.280], ["M9", 445.500, 16.280], ["M9", 445.500, 45.280], ["M9", 445.500, 53.280], ["M9", 445.500, 61.280], ["M9", 445.500, 90.280], ["M9", 445.500, 98.280], ["M9", 445.500, 106.280], ["M9", 445.500, 135.280], ["M9", 445.500, 143.280], ["M9", 445.500, 151.280], ["M9", 445.500, 180.280], ["M9", 445.500, 188.280], ["M9", 445.500, 195.769], ["M9", 488.700, 0.791], ["M9", 488.700, 8.280], ["M9", 488.700, 16.280], ["M9", 488.700, 45.280], ["M9", 488.700, 53.280], ["M9", 488.700, 61.280], ["M9", 488.700, 90.280], ["M9", 488.700, 98.280], ["M9", 488.700, 106.280], ["M9", 488.700, 135.280], ["M9", 488.700, 143.280], ["M9", 488.700, 151.280], ["M9", 488.700, 180.280], ["M9", 488.700, 188.280], ["M9", 488.700, 195.769]]
