source $::env(FUNC_SDC)

# The flow times the functional clocks with scan_en free, so that the shift
# paths from QN to SI are seen and repaired for hold. Sign-off holds scan_en in
# each mode. It is given the whole cycle because its value is static in use.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
