source [file join [file dirname [info script]] .. common flow.sdc]

# scan_en is static in the functional mode and shifts at 10 ns, so its paths
# across the whole top are not held to one core_clk cycle in the flow. Their
# hold is still repaired for the shift mode.
set_false_path -setup -from [get_ports scan_en]
