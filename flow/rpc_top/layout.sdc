# Compositor top, layout constraints

# Functional constraints
source constraints/rpc_top.func.sdc

# Scan enable
# scan_en is left free in the layout, so that the shift paths through the scan inputs get hold repair. Its own
# paths are not timed, because both sign-off modes hold it constant. It still gets a buffer tree for its slew and
# fanout.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Scan inputs of the top's own chains
# The functional constraints cut every core scan_in, but the first flop of each of the top's two core chains
# needs hold repair for the shift mode. Restore the timing of those two ports, and keep the tile chains cut.
unset_path_exceptions -from [get_ports $core_scan_in]
set_false_path -from [get_ports [lrange $core_scan_in 0 end-2]]
