# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# MODE
# Every scan flop takes its scan input, and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE_CLK INTERFACES
# The tester drives and samples the chains at 100 MHz with half the period on
# each side. Functional ports are quiet during shift and get the same half
# period so that no path is left unconstrained.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {
    alloc_valid alloc_wave* alloc_line* alloc_sector* alloc_dest* alloc_lanes* alloc_acquire
    ret0_credit ret1_credit
    fill0_valid fill0_tag* fill0_data*
    fill1_valid fill1_tag* fill1_data*
    miss_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
}]
set core_outputs [get_ports {
    alloc_ready
    ret0_valid ret0_wave* ret0_dest* ret0_lanes* ret0_data*
    ret1_valid ret1_wave* ret1_dest* ret1_lanes* ret1_data*
    fill0_ready fill1_ready
    miss_valid miss_tag* miss_line* miss_sector*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
}]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB_CLK INTERFACES
set outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[9]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[9]}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# RESETS
# Both resets assert asynchronously and are released through synchronizers.
# Their paths are bounded to one core cycle instead of a clocked check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CROSSINGS
# The two clocks stay asynchronous in this mode, and the chains never cross
# between them. Functional crossings keep the bound of the functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
