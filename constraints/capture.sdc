# Scan capture mode

# Hold test mode on, so the core clock pad clocks every domain and rst_n drives every asynchronous reset
set_case_analysis 1 [get_ports test_mode]

# Hold scan enable off, so every scan flop captures its functional data and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
