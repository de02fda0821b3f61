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

# Registered inputs. The top launches them from a register at the centre of
# the band and crosses at most about 300 um of band to the farthest bank pin.
# The plan gave that 370 ps; measured at the top's global route on the
# release 1.1 bank, the allocation path to the east column took 665 ps and
# the fill path to the west column 655 ps, after the clock to output, the
# fanout at the band register and the band repeaters. A budget of 700 ps
# leaves the top 35 ps of margin on them, and the bank 441 ps from its pin
# to the edge register, of which it used at most 268 ps. The scan ports,
# idle in this mode, take the same budgets as the functional ports.
set registered_inputs [get_ports {
    rst_n scan_in*
    alloc_valid alloc_entry* alloc_wave* alloc_line* alloc_dest* alloc_lanes*
    alloc_acquire alloc_wait* alloc_ahead*
    fill_valid fill_entry* fill_data*
    release_vector* grant_vector*
    parity_inject
}]
set_input_delay {*}$outside -max 700 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# Queue pop. It comes straight from the grant register at the centre of the
# band (370 ps as above) and is used without a bank register. A budget of
# 450 ps leaves the bank 640 ps for the pop fanout and the release enable.
set_input_delay {*}$outside -max 450 [get_ports queue_pop]
set_input_delay {*}$outside -min 0 [get_ports queue_pop]

# Outputs, each driven from a register. The plan gave the top up to about
# 700 ps after the bank pin for the distributed return mux or the arbiter.
# Measured at the top's global route on the release 1.1 bank, the queue
# reports took 836 ps from the pin of the east column's bank through the
# band and the arbiter's credit logic. A budget of 860 ps leaves the top
# 24 ps of margin there, and the bank 281 ps for clock to output and the
# wire to its north edge, of which it used at most 251 ps. Each output also
# holds its value 40 ps past the mean clock arrival, for the top's registers
# that sit next to the bank and are clocked after the bank flops' mean.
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
