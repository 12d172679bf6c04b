set_case_analysis 0 [get_ports scan_en_i]
set_case_analysis 0 [get_ports test_mode_i]
