# CLOCKS
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift is timed in its own mode, so scan_en is held at its functional value here.
set_case_analysis 0 [get_ports scan_en]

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
# Budgets count from the mean clock arrival at the bank's registers. The top's
# registers next to the bank are balanced to the bank's flops, so both ends
# start from the same edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Registered inputs. The top needs up to about 665 ps to the farthest bank
# pin, across the band from a register at its centre. The scan ports, idle
# in this mode, take the same budget as the functional ports.
set registered_inputs [get_ports {
    scan_in*
    alloc_valid alloc_entry* alloc_wave* alloc_line* alloc_dest* alloc_lanes*
    alloc_acquire alloc_wait* alloc_ahead*
    fill_valid fill_entry* fill_data*
    release_vector* grant_vector*
    parity_inject
}]
set_input_delay {*}$outside -max 700 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# Reset. It is used without a bank register, so that the bank's logic is
# reset at the first edge at which it is low. It keeps the registered inputs'
# budget, because the top's longer path to it is the reset assertion through
# the asynchronous clears, bounded in the top's constraints.
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Queue pop. It comes straight from the grant register and is used without
# a bank register, for the pop fanout and the release enable.
set_input_delay {*}$outside -max 450 [get_ports queue_pop]
set_input_delay {*}$outside -min 0 [get_ports queue_pop]

# Outputs, each driven from a register. The top needs up to about 840 ps
# after the pin, for the arbiter's credit logic or the distributed return
# mux. The minimum of -40 ps holds each output past the reference register's
# early arrival, for the top's registers next to the bank, which are clocked
# after the bank flops.
set bank_outputs [get_ports {
    scan_out* release_valid release_wave*
    free_valid free_entry*
    queue_count* queue_wave0* queue_acquire0 queue_ahead0*
    queue_wave1* queue_acquire1 queue_ahead1*
    head_dest* head_lanes* head_data* head_age*
    parity_error_valid parity_error_entry*
    fill_error_valid fill_error_entry*
}]
set_output_delay {*}$outside -max 860 $bank_outputs
set_output_delay {*}$outside -min -40 $bank_outputs
