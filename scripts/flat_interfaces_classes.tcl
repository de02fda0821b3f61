# Each class is {name level direction ports}. Top classes name ports of
# rob_top, bank classes ports of rob_bank, which the flat run looks up on
# every bank instance.

# TOP PORTS
set interface_classes {
  {allocation_in   top  in  {alloc_valid alloc_wave* alloc_line* alloc_sector* alloc_dest* alloc_lanes* alloc_acquire}}
  {allocation_out  top  out {alloc_ready}}
  {return_out      top  out {ret0_valid ret0_wave* ret0_dest* ret0_lanes* ret0_data*
                             ret1_valid ret1_wave* ret1_dest* ret1_lanes* ret1_data*}}
  {return_credit   top  in  {ret0_credit ret1_credit}}
  {fill_in         top  in  {fill0_valid fill0_tag* fill0_data* fill1_valid fill1_tag* fill1_data*}}
  {fill_ready      top  out {fill0_ready fill1_ready}}
  {miss_out        top  out {miss_valid miss_tag* miss_line* miss_sector*}}
  {miss_ready      top  in  {miss_ready}}
  {apb_in          top  in  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
  {apb_out         top  out {apb_prdata* apb_pready apb_pslverr}}
}

# BANK PORTS
# queue_wave0 is also the wave of the head that the return mux selects, so
# its paths into the return crossbar count with the queue reports.
lappend interface_classes \
  {bank_allocation bank in  {alloc_valid alloc_entry* alloc_wave* alloc_line* alloc_dest* alloc_lanes*
                             alloc_acquire alloc_wait* alloc_ahead*}} \
  {bank_fill       bank in  {fill_valid fill_entry* fill_data*}} \
  {bank_control    bank in  {rst_n parity_inject}} \
  {queue_pop       bank in  {queue_pop}} \
  {release_vector  bank in  {release_vector*}} \
  {grant_vector    bank in  {grant_vector*}} \
  {bank_scan_in    bank in  {scan_in*}} \
  {release_report  bank out {release_valid release_wave*}} \
  {free_report     bank out {free_valid free_entry*}} \
  {queue_report    bank out {queue_count* queue_wave0* queue_acquire0 queue_ahead0*
                             queue_wave1* queue_acquire1 queue_ahead1*}} \
  {return_head     bank out {head_dest* head_lanes* head_data* head_age*}} \
  {error_report    bank out {parity_error_valid parity_error_entry* fill_error_valid fill_error_entry*}} \
  {bank_scan_out   bank out {scan_out*}}

# UNCLASSIFIED PORTS
# Clocks, resets bounded by set_max_delay, the scan enable held by case
# analysis, and the top's scan ports, whose setup the functional mode leaves
# to the shift mode.
set unclassified_top_ports {core_clk apb_clk core_rst_n apb_rst_n scan_en scan_in* scan_out*}
set unclassified_bank_ports {clk scan_en}
