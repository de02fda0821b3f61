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
sources.VDD = [["M9", 43.200, 3.790], ["M9", 43.200, 11.790], ["M9", 43.200, 19.790], ["M9", 37.800, 3.790], ["M9", 37.800, 11.790], ["M9", 37.800, 19.790], ["M9", 32.400, 3.790], ["M9", 32.400, 11.790], ["M9", 32.400, 19.790], ["M9", 43.200, 48.790], ["M9", 43.200, 56.790], ["M9", 43.200, 64.790], ["M9", 37.800, 48.790], ["M9", 37.800, 56.790], ["M9", 37.800, 64.790], ["M9", 32.400, 48.790], ["M9", 32.400, 56.790], ["M9", 32.400, 64.790], ["M9", 43.200, 93.790], ["M9", 43.200, 101.790], ["M9", 43.200, 109.790], ["M9", 37.800, 93.790], ["M9", 37.800, 101.790], ["M9", 37.800, 109.790], ["M9", 32.400, 93.790], ["M9", 32.400, 101.790], ["M9", 32.400, 109.790], ["M9", 43.200, 138.790], ["M9", 43.200, 146.790], ["M9", 43.200, 154.790], ["M9", 37.800, 138.790], ["M9", 37.800, 146.790], ["M9", 37.800, 154.790], ["M9", 32.400, 138.790], ["M9", 32.400, 146.790], ["M9", 32.400, 154.790], ["M9", 43.200, 183.790], ["M9", 43.200, 191.790], ["M9", 43.200, 199.790], ["M9", 37.800, 183.790], ["M9", 37.800, 191.790], ["M9", 37.800, 199.790], ["M9", 32.400, 183.790], ["M9", 32.400, 191.790], ["M9", 32.400, 199.790], ["M9", 86.400, 3.790], ["M9", 86.400, 11.790], ["M9", 86.400, 19.790], ["M9", 81.000, 3.790], ["M9", 81.000, 11.790], ["M9", 81.000, 19.790], ["M9", 75.600, 3.790], ["M9", 75.600, 11.790], ["M9", 75.600, 19.790], ["M9", 86.400, 48.790], ["M9", 86.400, 56.790], ["M9", 86.400, 64.790], ["M9", 81.000, 48.790], ["M9", 81.000, 56.790], ["M9", 81.000, 64.790], ["M9", 75.600, 48.790], ["M9", 75.600, 56.790], ["M9", 75.600, 64.790], ["M9", 86.400, 93.790], ["M9", 86.400, 101.790], ["M9", 86.400, 109.790], ["M9", 81.000, 93.790], ["M9", 81.000, 101.790], ["M9", 81.000, 109.790], ["M9", 75.600, 93.790], ["M9", 75.600, 101.790], ["M9", 75.600, 109.790], ["M9", 86.400, 138.790], ["M9", 86.400, 146.790], ["M9", 86.400, 154.790], ["M9", 81.000, 138.790], ["M9", 81.000, 146.790], ["M9", 81.000, 154.790], ["M9", 75.600, 138.790], ["M9", 75.600, 146.790], ["M9", 75.600, 154.790], ["M9", 86.400, 183.790], ["M9", 86.400, 191.790], ["M9", 86.400, 199.790], ["M9", 81.000, 183.790], ["M9", 81.000, 191.790], ["M9", 81.000, 199.790], ["M9", 75.600, 183.790], ["M9", 75.600, 191.790], ["M9", 75.600, 199.790], ["M9", 135.000, 3.790], ["M9", 135.000, 11.790], ["M9", 135.000, 19.790], ["M9", 129.600, 3.790], ["M9", 129.600, 11.790], ["M9", 129.600, 19.790], ["M9", 124.200, 3.790], ["M9", 124.200, 11.790], ["M9", 124.200, 19.790], ["M9", 135.000, 48.790], ["M9", 135.000, 56.790], ["M9", 135.000, 64.790], ["M9", 129.600, 48.790], ["M9", 129.600, 56.790], ["M9", 129.600, 64.790], ["M9", 124.200, 48.790], ["M9", 124.200, 56.790], ["M9", 124.200, 64.790], ["M9", 135.000, 93.790], ["M9", 135.000, 101.790], ["M9", 135.000, 109.790], ["M9", 129.600, 93.790], ["M9", 129.600, 101.790], ["M9", 129.600, 109.790], ["M9", 124.200, 93.790], ["M9", 124.200, 101.790], ["M9", 124.200, 109.790], ["M9", 135.000, 138.790], ["M9", 135.000, 146.790], ["M9", 135.000, 154.790], ["M9", 129.600, 138.790], ["M9", 129.600, 146.790], ["M9", 129.600, 154.790], ["M9", 124.200, 138.790], ["M9", 124.200, 146.790], ["M9", 124.200, 154.790], ["M9", 135.000, 183.790], ["M9", 135.000, 191.790], ["M9", 135.000, 199.790], ["M9", 129.600, 183.790], ["M9", 129.600, 191.790], ["M9", 129.600, 199.790], ["M9", 124.200, 183.790], ["M9", 124.200, 191.790], ["M9", 124.200, 199.790], ["M9", 178.200, 3.790], ["M9", 178.200, 11.790], ["M9", 178.200, 19.790], ["M9", 172.800, 3.790], ["M9", 172.800, 11.790], ["M9", 172.800, 19.790], ["M9", 167.400, 3.790], ["M9", 167.400, 11.790], ["M9", 167.400, 19.790], ["M9", 178.200, 48.790], ["M9", 178.200, 56.790], ["M9", 178.200, 64.790], ["M9", 172.800, 48.790], ["M9", 172.800, 56.790], ["M9", 172.800, 64.790], ["M9", 167.400, 48.790], ["M9", 167.400, 56.790], ["M9", 167.400, 64.790], ["M9", 178.200, 93.790], ["M9", 178.200, 101.790], ["M9", 178.200, 109.790], ["M9", 172.800, 93.790], ["M9", 172.800, 101.790], ["M9", 172.800, 109.790], ["M9", 167.400, 93.790], ["M9", 167.400, 101.790], ["M9", 167.400, 109.790], ["M9", 178.200, 138.790], ["M9", 178.200, 146.790], ["M9", 178.200, 154.790], ["M9", 172.800, 138.790], ["M9", 172.800, 146.790], ["M9", 172.800, 154.790], ["M9", 167.400, 138.790], ["M9", 167.400, 146.790], ["M9", 167.400, 154.790], ["M9", 178.200, 183.790], ["M9", 178.200, 191.790], ["M9", 178.200, 199.790], ["M9", 172.800, 183.790], ["M9", 172.800, 191.790], ["M9", 172.800, 199.790], ["M9", 167.400, 183.790], ["M9", 167.400, 191.790], ["M9", 167.400, 199.790], ["M9", 221.400, 3.790], ["M9", 221.400, 11.790], ["M9", 221.400, 19.790], ["M9", 216.000, 3.790], ["M9", 216.000, 11.790], ["M9", 216.000, 19.790], ["M9", 210.600, 3.790], ["M9", 210.600, 11.790], ["M9", 210.600, 19.790], ["M9", 221.400, 48.790], ["M9", 221.400, 56.790], ["M9", 221.400, 64.790], ["M9", 216.000, 48.790], ["M9", 216.000, 56.790], ["M9", 216.000, 64.790], ["M9", 210.600, 48.790], ["M9", 210.600, 56.790], ["M9", 210.600, 64.790], ["M9", 221.400, 93.790], ["M9", 221.400, 101.790], ["M9", 221.400, 109.790], ["M9", 216.000, 93.790], ["M9", 216.000, 101.790], ["M9", 216.000, 109.790], ["M9", 210.600, 93.790], ["M9", 210.600, 101.790], ["M9", 210.600, 109.790], ["M9", 221.400, 138.790], ["M9", 221.400, 146.790], ["M9", 221.400, 154.790], ["M9", 216.000, 138.790], ["M9", 216.000, 146.790], ["M9", 216.000, 154.790], ["M9", 210.600, 138.790], ["M9", 210.600, 146.790], ["M9", 210.600, 154.790], ["M9", 221.400, 183.790], ["M9", 221.400, 191.790], ["M9", 221.400, 199.790], ["M9", 216.000, 183.790], ["M9", 216.000, 191.790], ["M9", 216.000, 199.790], ["M9", 210.600, 183.790], ["M9", 210.600, 191.790], ["M9", 210.600, 199.790], ["M9", 270.000, 3.790], ["M9", 270.000, 11.790], ["M9", 270.000, 19.790], ["M9", 264.600, 3.790], ["M9", 264.600, 11.790], ["M9", 264.600, 19.790], ["M9", 259.200, 3.790], ["M9", 259.200, 11.790], ["M9", 259.200, 19.790], ["M9", 270.000, 48.790], ["M9", 270.000, 56.790], ["M9", 270.000, 64.790], ["M9", 264.600, 48.790], ["M9", 264.600, 56.790], ["M9", 264.600, 64.790], ["M9", 259.200, 48.790], ["M9", 259.200, 56.790], ["M9", 259.200, 64.790], ["M9", 270.000, 93.790], ["M9", 270.000, 101.790], ["M9", 270.000, 109.790], ["M9", 264.600, 93.790], ["M9", 264.600, 101.790], ["M9", 264.600, 109.790], ["M9", 259.200, 93.790], ["M9", 259.200, 101.790], ["M9", 259.200, 109.790], ["M9", 270.000, 138.790], ["M9", 270.000, 146.790], ["M9", 270.000, 154.790], ["M9", 264.600, 138.790], ["M9", 264.600, 146.790], ["M9", 264.600, 154.790], ["M9", 259.200, 138.790], ["M9", 259.200, 146.790], ["M9", 259.200, 154.790], ["M9", 270.000, 183.790], ["M9", 270.000, 191.790], ["M9", 270.000, 199.790], ["M9", 264.600, 183.790], ["M9", 264.600, 191.790], ["M9", 264.600, 199.790], ["M9", 259.200, 183.790], ["M9", 259.200, 191.790], ["M9", 259.200, 199.790], ["M9", 313.200, 3.790], ["M9", 313.200, 11.790], ["M9", 313.200, 19.790], ["M9", 307.800, 3.790], ["M9", 307.800, 11.790], ["M9", 307.800, 19.790], ["M9", 302.400, 3.790], ["M9", 302.400, 11.790], ["M9", 302.400, 19.790], ["M9", 313.200, 48.790], ["M9", 313.200, 56.790], ["M9", 313.200, 64.790], ["M9", 307.800, 48.790], ["M9", 307.800, 56.790], ["M9", 307.800, 64.790], ["M9", 302.400, 48.790], ["M9", 302.400, 56.790], ["M9", 302.400, 64.790], ["M9", 313.200, 93.790], ["M9", 313.200, 101.790], ["M9", 313.200, 109.790], ["M9", 307.800, 93.790], ["M9", 307.800, 101.790], ["M9", 307.800, 109.790], ["M9", 302.400, 93.790], ["M9", 302.400, 101.790], ["M9", 302.400, 109.790], ["M9", 313.200, 138.790], ["M9", 313.200, 146.790], ["M9", 313.200, 154.790], ["M9", 307.800, 138.790], ["M9", 307.800, 146.790], ["M9", 307.800, 154.790], ["M9", 302.400, 138.790], ["M9", 302.400, 146.790], ["M9", 302.400, 154.790], ["M9", 313.200, 183.790], ["M9", 313.200, 191.790], ["M9", 313.200, 199.790], ["M9", 307.800, 183.790], ["M9", 307.800, 191.790], ["M9", 307.800, 199.790], ["M9", 302.400, 183.790], ["M9", 302.400, 191.790], ["M9", 302.400, 199.790], ["M9", 356.400, 3.790], ["M9", 356.400, 11.790], ["M9", 356.400, 19.790], ["M9", 351.000, 3.790], ["M9", 351.000, 11.790], ["M9", 351.000, 19.790], ["M9", 345.600, 3.790], ["M9", 345.600, 11.790], ["M9", 345.600, 19.790], ["M9", 356.400, 48.790], ["M9", 356.400, 56.790], ["M9", 356.400, 64.790], ["M9", 351.000, 48.790], ["M9", 351.000, 56.790], ["M9", 351.000, 64.790], ["M9", 345.600, 48.790], ["M9", 345.600, 56.790], ["M9", 345.600, 64.790], ["M9", 356.400, 93.790], ["M9", 356.400, 101.790], ["M9", 356.400, 109.790], ["M9", 351.000, 93.790], ["M9", 351.000, 101.790], ["M9", 351.000, 109.790], ["M9", 345.600, 93.790], ["M9", 345.600, 101.790], ["M9", 345.600, 109.790], ["M9", 356.400, 138.790], ["M9", 356.400, 146.790], ["M9", 356.400, 154.790], ["M9", 351.000, 138.790], ["M9", 351.000, 146.790], ["M9", 351.000, 154.790], ["M9", 345.600, 138.790], ["M9", 345.600, 146.790], ["M9", 345.600, 154.790], ["M9", 356.400, 183.790], ["M9", 356.400, 191.790], ["M9", 356.400, 199.790], ["M9", 351.000, 183.790], ["M9", 351.000, 191.790], ["M9", 351.000, 199.790], ["M9", 345.600, 183.790], ["M9", 345.600, 191.790], ["M9", 345.600, 199.790], ["M9", 405.000, 3.790], ["M9", 405.000, 11.790], ["M9", 405.000, 19.790], ["M9", 399.600, 3.790], ["M9", 399.600, 11.790], ["M9", 399.600, 19.790], ["M9", 394.200, 3.790], ["M9", 394.200, 11.790], ["M9", 394.200, 19.790], ["M9", 405.000, 48.790], ["M9", 405.000, 56.790], ["M9", 405.000, 64.790], ["M9", 399.600, 48.790], ["M9", 399.600, 56.790], ["M9", 399.600, 64.790], ["M9", 394.200, 48.790], ["M9", 394.200, 56.790], ["M9", 394.200, 64.790], ["M9", 405.000, 93.790], ["M9", 405.000, 101.790], ["M9", 405.000, 109.790], ["M9", 399.600, 93.790], ["M9", 399.600, 101.790], ["M9", 399.600, 109.790], ["M9", 394.200, 93.790], ["M9", 394.200, 101.790], ["M9", 394.200, 109.790], ["M9", 405.000, 138.790], ["M9", 405.000, 146.790], ["M9", 405.000, 154.790], ["M9", 399.600, 138.790], ["M9", 399.600, 146.790], ["M9", 399.600, 154.790], ["M9", 394.200, 138.790], ["M9", 394.200, 146.790], ["M9", 394.200, 154.790], ["M9", 405.000, 183.790], ["M9", 405.000, 191.790], ["M9", 405.000, 199.790], ["M9", 399.600, 183.790], ["M9", 399.600, 191.790], ["M9", 399.600, 199.790], ["M9", 394.200, 183.790], ["M9", 394.200, 191.790], ["M9", 394.200, 199.790], ["M9", 448.200, 3.790], ["M9", 448.200, 11.790], ["M9", 448.200, 19.790], ["M9", 442.800, 3.790], ["M9", 442.800, 11.790], ["M9", 442.800, 19.790], ["M9", 437.400, 3.790], ["M9", 437.400, 11.790], ["M9", 437.400, 19.790], ["M9", 448.200, 48.790], ["M9", 448.200, 56.790], ["M9", 448.200, 64.790], ["M9", 442.800, 48.790], ["M9", 442.800, 56.790], ["M9", 442.800, 64.790], ["M9", 437.400, 48.790], ["M9", 437.400, 56.790], ["M9", 437.400, 64.790], ["M9", 448.200, 93.790], ["M9", 448.200, 101.790], ["M9", 448.200, 109.790], ["M9", 442.800, 93.790], ["M9", 442.800, 101.790], ["M9", 442.800, 109.790], ["M9", 437.400, 93.790], ["M9", 437.400, 101.790], ["M9", 437.400, 109.790], ["M9", 448.200, 138.790], ["M9", 448.200, 146.790], ["M9", 448.200, 154.790], ["M9", 442.800, 138.790], ["M9", 442.800, 146.790], ["M9", 442.800, 154.790], ["M9", 437.400, 138.790], ["M9", 437.400, 146.790], ["M9", 437.400, 154.790], ["M9", 448.200, 183.790], ["M9", 448.200, 191.790], ["M9", 448.200, 199.790], ["M9", 442.800, 183.790], ["M9", 442.800, 191.790], ["M9", 442.800, 199.790], ["M9", 437.400, 183.790], ["M9", 437.400, 191.790], ["M9", 437.400, 199.790], ["M9", 491.400, 3.790], ["M9", 491.400, 11.790], ["M9", 491.400, 19.790], ["M9", 486.000, 3.790], ["M9", 486.000, 11.790], ["M9", 486.000, 19.790], ["M9", 480.600, 3.790], ["M9", 480.600, 11.790], ["M9", 480.600, 19.790], ["M9", 491.400, 48.790], ["M9", 491.400, 56.790], ["M9", 491.400, 64.790], ["M9", 486.000, 48.790], ["M9", 486.000, 56.790], ["M9", 486.000, 64.790], ["M9", 480.600, 48.790], ["M9", 480.600, 56.790], ["M9", 480.600, 64.790], ["M9", 491.400, 93.790], ["M9", 491.400, 101.790], ["M9", 491.400, 109.790], ["M9", 486.000, 93.790], ["M9", 486.000, 101.790], ["M9", 486.000, 109.790], ["M9", 480.600, 93.790], ["M9", 480.600, 101.790], ["M9", 480.600, 109.790], ["M9", 491.400, 138.790], ["M9", 491.400, 146.790], ["M9", 491.400, 154.790], ["M9", 486.000, 138.790], ["M9", 486.000, 146.790], ["M9", 486.000, 154.790], ["M9", 480.600, 138.790], ["M9", 480.600, 146.790], ["M9", 480.600, 154.790], ["M9", 491.400, 183.790], ["M9", 491.400, 191.790], ["M9", 491.400, 199.790], ["M9", 486.000, 183.790], ["M9", 486.000, 191.790], ["M9", 486.000, 199.790], ["M9", 480.600, 183.790], ["M9", 480.600, 191.790], ["M9", 480.600, 199.790]]
sources.VSS = [["M9", 40.500, 3.790], ["M9", 40.500, 11.790], ["M9", 40.500, 19.790], ["M9", 35.100, 3.790], ["M9", 35.100, 11.790], ["M9", 35.100, 19.790], ["M9", 40.500, 48.790], ["M9", 40.500, 56.790], ["M9", 40.500, 64.790], ["M9", 35.100, 48.790], ["M9", 35.100, 56.790], ["M9", 35.100, 64.790], ["M9", 40.500, 93.790], ["M9", 40.500, 101.790], ["M9", 40.500, 109.790], ["M9", 35.100, 93.790], ["M9", 35.100, 101.790], ["M9", 35.100, 109.790], ["M9", 40.500, 138.790], ["M9", 40.500, 146.790], ["M9", 40.500, 154.790], ["M9", 35.100, 138.790], ["M9", 35.100, 146.790], ["M9", 35.100, 154.790], ["M9", 40.500, 183.790], ["M9", 40.500, 191.790], ["M9", 40.500, 199.790], ["M9", 35.100, 183.790], ["M9", 35.100, 191.790], ["M9", 35.100, 199.790], ["M9", 89.100, 3.790], ["M9", 89.100, 11.790], ["M9", 89.100, 19.790], ["M9", 83.700, 3.790], ["M9", 83.700, 11.790], ["M9", 83.700, 19.790], ["M9", 78.300, 3.790], ["M9", 78.300, 11.790], ["M9", 78.300, 19.790], ["M9", 89.100, 48.790], ["M9", 89.100, 56.790], ["M9", 89.100, 64.790], ["M9", 83.700, 48.790], ["M9", 83.700, 56.790], ["M9", 83.700, 64.790], ["M9", 78.300, 48.790], ["M9", 78.300, 56.790], ["M9", 78.300, 64.790], ["M9", 89.100, 93.790], ["M9", 89.100, 101.790], ["M9", 89.100, 109.790], ["M9", 83.700, 93.790], ["M9", 83.700, 101.790], ["M9", 83.700, 109.790], ["M9", 78.300, 93.790], ["M9", 78.300, 101.790], ["M9", 78.300, 109.790], ["M9", 89.100, 138.790], ["M9", 89.100, 146.790], ["M9", 89.100, 154.790], ["M9", 83.700, 138.790], ["M9", 83.700, 146.790], ["M9", 83.700, 154.790], ["M9", 78.300, 138.790], ["M9", 78.300, 146.790], ["M9", 78.300, 154.790], ["M9", 89.100, 183.790], ["M9", 89.100, 191.790], ["M9", 89.100, 199.790], ["M9", 83.700, 183.790], ["M9", 83.700, 191.790], ["M9", 83.700, 199.790], ["M9", 78.300, 183.790], ["M9", 78.300, 191.790], ["M9", 78.300, 199.790], ["M9", 132.300, 3.790], ["M9", 132.300, 11.790], ["M9", 132.300, 19.790], ["M9", 126.900, 3.790], ["M9", 126.900, 11.790], ["M9", 126.900, 19.790], ["M9", 121.500, 3.790], ["M9", 121.500, 11.790], ["M9", 121.500, 19.790], ["M9", 132.300, 48.790], ["M9", 132.300, 56.790], ["M9", 132.300, 64.790], ["M9", 126.900, 48.790], ["M9", 126.900, 56.790], ["M9", 126.900, 64.790], ["M9", 121.500, 48.790], ["M9", 121.500, 56.790], ["M9", 121.500, 64.790], ["M9", 132.300, 93.790], ["M9", 132.300, 101.790], ["M9", 132.300, 109.790], ["M9", 126.900, 93.790], ["M9", 126.900, 101.790], ["M9", 126.900, 109.790], ["M9", 121.500, 93.790], ["M9", 121.500, 101.790], ["M9", 121.500, 109.790], ["M9", 132.300, 138.790], ["M9", 132.300, 146.790], ["M9", 132.300, 154.790], ["M9", 126.900, 138.790], ["M9", 126.900, 146.790], ["M9", 126.900, 154.790], ["M9", 121.500, 138.790], ["M9", 121.500, 146.790], ["M9", 121.500, 154.790], ["M9", 132.300, 183.790], ["M9", 132.300, 191.790], ["M9", 132.300, 199.790], ["M9", 126.900, 183.790], ["M9", 126.900, 191.790], ["M9", 126.900, 199.790], ["M9", 121.500, 183.790], ["M9", 121.500, 191.790], ["M9", 121.500, 199.790], ["M9", 175.500, 3.790], ["M9", 175.500, 11.790], ["M9", 175.500, 19.790], ["M9", 170.100, 3.790], ["M9", 170.100, 11.790], ["M9", 170.100, 19.790], ["M9", 175.500, 48.790], ["M9", 175.500, 56.790], ["M9", 175.500, 64.790], ["M9", 170.100, 48.790], ["M9", 170.100, 56.790], ["M9", 170.100, 64.790], ["M9", 175.500, 93.790], ["M9", 175.500, 101.790], ["M9", 175.500, 109.790], ["M9", 170.100, 93.790], ["M9", 170.100, 101.790], ["M9", 170.100, 109.790], ["M9", 175.500, 138.790], ["M9", 175.500, 146.790], ["M9", 175.500, 154.790], ["M9", 170.100, 138.790], ["M9", 170.100, 146.790], ["M9", 170.100, 154.790], ["M9", 175.500, 183.790], ["M9", 175.500, 191.790], ["M9", 175.500, 199.790], ["M9", 170.100, 183.790], ["M9", 170.100, 191.790], ["M9", 170.100, 199.790], ["M9", 224.100, 3.790], ["M9", 224.100, 11.790], ["M9", 224.100, 19.790], ["M9", 218.700, 3.790], ["M9", 218.700, 11.790], ["M9", 218.700, 19.790], ["M9", 213.300, 3.790], ["M9", 213.300, 11.790], ["M9", 213.300, 19.790], ["M9", 224.100, 48.790], ["M9", 224.100, 56.790], ["M9", 224.100, 64.790], ["M9", 218.700, 48.790], ["M9", 218.700, 56.790], ["M9", 218.700, 64.790], ["M9", 213.300, 48.790], ["M9", 213.300, 56.790], ["M9", 213.300, 64.790], ["M9", 224.100, 93.790], ["M9", 224.100, 101.790], ["M9", 224.100, 109.790], ["M9", 218.700, 93.790], ["M9", 218.700, 101.790], ["M9", 218.700, 109.790], ["M9", 213.300, 93.790], ["M9", 213.300, 101.790], ["M9", 213.300, 109.790], ["M9", 224.100, 138.790], ["M9", 224.100, 146.790], ["M9", 224.100, 154.790], ["M9", 218.700, 138.790], ["M9", 218.700, 146.790], ["M9", 218.700, 154.790], ["M9", 213.300, 138.790], ["M9", 213.300, 146.790], ["M9", 213.300, 154.790], ["M9", 224.100, 183.790], ["M9", 224.100, 191.790], ["M9", 224.100, 199.790], ["M9", 218.700, 183.790], ["M9", 218.700, 191.790], ["M9", 218.700, 199.790], ["M9", 213.300, 183.790], ["M9", 213.300, 191.790], ["M9", 213.300, 199.790], ["M9", 267.300, 3.790], ["M9", 267.300, 11.790], ["M9", 267.300, 19.790], ["M9", 261.900, 3.790], ["M9", 261.900, 11.790], ["M9", 261.900, 19.790], ["M9", 256.500, 3.790], ["M9", 256.500, 11.790], ["M9", 256.500, 19.790], ["M9", 267.300, 48.790], ["M9", 267.300, 56.790], ["M9", 267.300, 64.790], ["M9", 261.900, 48.790], ["M9", 261.900, 56.790], ["M9", 261.900, 64.790], ["M9", 256.500, 48.790], ["M9", 256.500, 56.790], ["M9", 256.500, 64.790], ["M9", 267.300, 93.790], ["M9", 267.300, 101.790], ["M9", 267.300, 109.790], ["M9", 261.900, 93.790], ["M9", 261.900, 101.790], ["M9", 261.900, 109.790], ["M9", 256.500, 93.790], ["M9", 256.500, 101.790], ["M9", 256.500, 109.790], ["M9", 267.300, 138.790], ["M9", 267.300, 146.790], ["M9", 267.300, 154.790], ["M9", 261.900, 138.790], ["M9", 261.900, 146.790], ["M9", 261.900, 154.790], ["M9", 256.500, 138.790], ["M9", 256.500, 146.790], ["M9", 256.500, 154.790], ["M9", 267.300, 183.790], ["M9", 267.300, 191.790], ["M9", 267.300, 199.790], ["M9", 261.900, 183.790], ["M9", 261.900, 191.790], ["M9", 261.900, 199.790], ["M9", 256.500, 183.790], ["M9", 256.500, 191.790], ["M9", 256.500, 199.790], ["M9", 310.500, 3.790], ["M9", 310.500, 11.790], ["M9", 310.500, 19.790], ["M9", 305.100, 3.790], ["M9", 305.100, 11.790], ["M9", 305.100, 19.790], ["M9", 310.500, 48.790], ["M9", 310.500, 56.790], ["M9", 310.500, 64.790], ["M9", 305.100, 48.790], ["M9", 305.100, 56.790], ["M9", 305.100, 64.790], ["M9", 310.500, 93.790], ["M9", 310.500, 101.790], ["M9", 310.500, 109.790], ["M9", 305.100, 93.790], ["M9", 305.100, 101.790], ["M9", 305.100, 109.790], ["M9", 310.500, 138.790], ["M9", 310.500, 146.790], ["M9", 310.500, 154.790], ["M9", 305.100, 138.790], ["M9", 305.100, 146.790], ["M9", 305.100, 154.790], ["M9", 310.500, 183.790], ["M9", 310.500, 191.790], ["M9", 310.500, 199.790], ["M9", 305.100, 183.790], ["M9", 305.100, 191.790], ["M9", 305.100, 199.790], ["M9", 359.100, 3.790], ["M9", 359.100, 11.790], ["M9", 359.100, 19.790], ["M9", 353.700, 3.790], ["M9", 353.700, 11.790], ["M9", 353.700, 19.790], ["M9", 348.300, 3.790], ["M9", 348.300, 11.790], ["M9", 348.300, 19.790], ["M9", 359.100, 48.790], ["M9", 359.100, 56.790], ["M9", 359.100, 64.790], ["M9", 353.700, 48.790], ["M9", 353.700, 56.790], ["M9", 353.700, 64.790], ["M9", 348.300, 48.790], ["M9", 348.300, 56.790], ["M9", 348.300, 64.790], ["M9", 359.100, 93.790], ["M9", 359.100, 101.790], ["M9", 359.100, 109.790], ["M9", 353.700, 93.790], ["M9", 353.700, 101.790], ["M9", 353.700, 109.790], ["M9", 348.300, 93.790], ["M9", 348.300, 101.790], ["M9", 348.300, 109.790], ["M9", 359.100, 138.790], ["M9", 359.100, 146.790], ["M9", 359.100, 154.790], ["M9", 353.700, 138.790], ["M9", 353.700, 146.790], ["M9", 353.700, 154.790], ["M9", 348.300, 138.790], ["M9", 348.300, 146.790], ["M9", 348.300, 154.790], ["M9", 359.100, 183.790], ["M9", 359.100, 191.790], ["M9", 359.100, 199.790], ["M9", 353.700, 183.790], ["M9", 353.700, 191.790], ["M9", 353.700, 199.790], ["M9", 348.300, 183.790], ["M9", 348.300, 191.790], ["M9", 348.300, 199.790], ["M9", 402.300, 3.790], ["M9", 402.300, 11.790], ["M9", 402.300, 19.790], ["M9", 396.900, 3.790], ["M9", 396.900, 11.790], ["M9", 396.900, 19.790], ["M9", 391.500, 3.790], ["M9", 391.500, 11.790], ["M9", 391.500, 19.790], ["M9", 402.300, 48.790], ["M9", 402.300, 56.790], ["M9", 402.300, 64.790], ["M9", 396.900, 48.790], ["M9", 396.900, 56.790], ["M9", 396.900, 64.790], ["M9", 391.500, 48.790], ["M9", 391.500, 56.790], ["M9", 391.500, 64.790], ["M9", 402.300, 93.790], ["M9", 402.300, 101.790], ["M9", 402.300, 109.790], ["M9", 396.900, 93.790], ["M9", 396.900, 101.790], ["M9", 396.900, 109.790], ["M9", 391.500, 93.790], ["M9", 391.500, 101.790], ["M9", 391.500, 109.790], ["M9", 402.300, 138.790], ["M9", 402.300, 146.790], ["M9", 402.300, 154.790], ["M9", 396.900, 138.790], ["M9", 396.900, 146.790], ["M9", 396.900, 154.790], ["M9", 391.500, 138.790], ["M9", 391.500, 146.790], ["M9", 391.500, 154.790], ["M9", 402.300, 183.790], ["M9", 402.300, 191.790], ["M9", 402.300, 199.790], ["M9", 396.900, 183.790], ["M9", 396.900, 191.790], ["M9", 396.900, 199.790], ["M9", 391.500, 183.790], ["M9", 391.500, 191.790], ["M9", 391.500, 199.790], ["M9", 445.500, 3.790], ["M9", 445.500, 11.790], ["M9", 445.500, 19.790], ["M9", 440.100, 3.790], ["M9", 440.100, 11.790], ["M9", 440.100, 19.790], ["M9", 445.500, 48.790], ["M9", 445.500, 56.790], ["M9", 445.500, 64.790], ["M9", 440.100, 48.790], ["M9", 440.100, 56.790], ["M9", 440.100, 64.790], ["M9", 445.500, 93.790], ["M9", 445.500, 101.790], ["M9", 445.500, 109.790], ["M9", 440.100, 93.790], ["M9", 440.100, 101.790], ["M9", 440.100, 109.790], ["M9", 445.500, 138.790], ["M9", 445.500, 146.790], ["M9", 445.500, 154.790], ["M9", 440.100, 138.790], ["M9", 440.100, 146.790], ["M9", 440.100, 154.790], ["M9", 445.500, 183.790], ["M9", 445.500, 191.790], ["M9", 445.500, 199.790], ["M9", 440.100, 183.790], ["M9", 440.100, 191.790], ["M9", 440.100, 199.790], ["M9", 494.100, 3.790], ["M9", 494.100, 11.790], ["M9", 494.100, 19.790], ["M9", 488.700, 3.790], ["M9", 488.700, 11.790], ["M9", 488.700, 19.790], ["M9", 483.300, 3.790], ["M9", 483.300, 11.790], ["M9", 483.300, 19.790], ["M9", 494.100, 48.790], ["M9", 494.100, 56.790], ["M9", 494.100, 64.790], ["M9", 488.700, 48.790], ["M9", 488.700, 56.790], ["M9", 488.700, 64.790], ["M9", 483.300, 48.790], ["M9", 483.300, 56.790], ["M9", 483.300, 64.790], ["M9", 494.100, 93.790], ["M9", 494.100, 101.790], ["M9", 494.100, 109.790], ["M9", 488.700, 93.790], ["M9", 488.700, 101.790], ["M9", 488.700, 109.790], ["M9", 483.300, 93.790], ["M9", 483.300, 101.790], ["M9", 483.300, 109.790], ["M9", 494.100, 138.790], ["M9", 494.100, 146.790], ["M9", 494.100, 154.790], ["M9", 488.700, 138.790], ["M9", 488.700, 146.790], ["M9", 488.700, 154.790], ["M9", 483.300, 138.790], ["M9", 483.300, 146.790], ["M9", 483.300, 154.790], ["M9", 494.100, 183.790], ["M9", 494.100, 191.790], ["M9", 494.100, 199.790], ["M9", 488.700, 183.790], ["M9", 488.700, 191.790], ["M9", 488.700, 199.790], ["M9", 483.300, 183.790], ["M9", 483.300, 191.790], ["M9", 483.300, 199.790]]
