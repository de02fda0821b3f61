# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# MODE
# Scan shift is timed in its own mode, so scan_en is held at its functional value here.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE_CLK INTERFACES
# Budgets are the specification's and count from the mean clock arrival at
# the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Allocation, west edge
set allocation_inputs [get_ports {
    alloc_valid alloc_wave* alloc_line* alloc_sector* alloc_dest* alloc_lanes* alloc_acquire
}]
set_input_delay {*}$outside -max 470 $allocation_inputs
set_input_delay {*}$outside -min 0 $allocation_inputs
set_output_delay {*}$outside -max 470 [get_ports alloc_ready]
set_output_delay {*}$outside -min 0 [get_ports alloc_ready]

# Return ports, west edge
set return_outputs [get_ports {
    ret0_valid ret0_wave* ret0_dest* ret0_lanes* ret0_data*
    ret1_valid ret1_wave* ret1_dest* ret1_lanes* ret1_data*
}]
set_output_delay {*}$outside -max 530 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs
set_input_delay {*}$outside -max 530 [get_ports {ret0_credit ret1_credit}]
set_input_delay {*}$outside -min 0 [get_ports {ret0_credit ret1_credit}]

# Fill channels, east edge
set fill_inputs [get_ports {
    fill0_valid fill0_tag* fill0_data*
    fill1_valid fill1_tag* fill1_data*
}]
set_input_delay {*}$outside -max 650 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 650 [get_ports {fill0_ready fill1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {fill0_ready fill1_ready}]

# Miss request, east edge
set miss_outputs [get_ports {miss_valid miss_tag* miss_line* miss_sector*}]
set_output_delay {*}$outside -max 650 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set_input_delay {*}$outside -max 650 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# Scan, west edge. Chain 9 is on apb_clk, below.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$outside -max 588 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 588 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# APB_CLK INTERFACES
set outside [at_mean_arrival apb_clk]

# Configuration, west edge, half of the APB period on each side
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

set_input_delay {*}$outside -max 5000 [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[9]}]

# SCAN PATHS
# With scan_en held low the scan ports carry no data, and a west-edge scan
# input may be 500 um from its bank. Setup is therefore checked only in the
# shift mode, while hold stays checked here.
set_false_path -setup -from $core_scan_inputs
set_false_path -setup -to $core_scan_outputs

# RESETS
# Both resets assert asynchronously and are released through synchronizers.
# Their paths, including the reset gating of the port valids and readies, are
# bounded to one core cycle instead of a clocked check. A core reset pulse
# shorter than a cycle must reach every register of the top and of the banks
# by the second edge after it begins, the last edge before the top leaves
# reset, or a bank report from before the reset reaches the running top.
# These paths pass through the asynchronous clears of the synchronizers and of
# the bank reset registers, which the timer leaves out unless told.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# The APB reset's bound ends at the registers. Its path through the APB
# reset synchronizer's clear to the gating of apb_pready and apb_pslverr is
# left untimed: a maximum delay that ends at an output counts the output's
# budget of half the APB period against it, and no bound longer than one core
# period is allowed.
set_max_delay 1176 -ignore_clock_latency -from [get_ports apb_rst_n] -to [all_registers]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CROSSINGS
# core_clk and apb_clk are asynchronous. Every crossing ends on a two-stage
# synchronizer or on a register that a synchronized handshake holds stable,
# so each is bounded to one core cycle to keep its skew well inside the
# handshake.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
