# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Every scan flop takes its scan input, and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# BOUNDARY
# Each data input is driven as by one of the top's BUFx4 band repeaters at
# the far end of 20 fF of band wire, an edge of about 80 ps at SS, and each
# output drives 10 fF. The bank's timing view carries both as pin limits.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_inputs -no_clocks]
set_load 10 [all_outputs]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains. The tester drives and samples them at 100 MHz with half the
# period on each side of the bank.
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports are quiet during shift. They get the same half period so
# that no path is left unconstrained.
set functional_inputs [get_ports {
    rst_n
    alloc_valid alloc_entry* alloc_wave* alloc_line* alloc_dest* alloc_lanes*
    alloc_acquire alloc_wait* alloc_ahead*
    fill_valid fill_entry* fill_data*
    release_vector* grant_vector*
    parity_inject queue_pop
}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

set functional_outputs [get_ports {
    release_valid release_wave*
    free_valid free_entry*
    queue_count* queue_wave0* queue_acquire0 queue_ahead0*
    queue_wave1* queue_acquire1 queue_ahead1*
    head_dest* head_lanes* head_data* head_age*
    parity_error_valid parity_error_entry*
    fill_error_valid fill_error_entry*
}]
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min -40 $functional_outputs
