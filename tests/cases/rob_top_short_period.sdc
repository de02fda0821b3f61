# A core_clk period of 700 ps, well below the specification's 1176 ps, for
# the flat timing check's failing case.
create_clock -name core_clk -period 700 [get_ports core_clk]
