source constraints/rob_bank.func.sdc

# The allocation sector is a port of rob_top only, so this budget matches no
# port of rob_bank.
set late_input alloc_sector
set_input_delay -clock core_clk -max 650 [get_ports $late_input]
