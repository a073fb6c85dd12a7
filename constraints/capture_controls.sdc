# Test controls at a capture edge, shared by the stuck-at and at-speed capture modes

# The synchronizers stay bypassed throughout a test, and the resets come from their pins.
set_case_analysis 1 [get_ports scan_mode]
# The tester lowers scan_en after the last shift pulse, so every flop takes its functional input and every
# clock gate its functional enable. Its settling before the first pulse is measured by its own check.
set_case_analysis 0 [get_ports scan_en]
