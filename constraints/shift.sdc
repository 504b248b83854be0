# Scan shift mode

# Hold test mode on, so the core clock pad clocks every domain and rst_n drives every asynchronous reset
set_case_analysis 1 [get_ports test_mode]

# Hold scan enable on, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
