set period 689.6
create_clock -name clk -period $period [get_ports clk]

# functional mode holds scan and the memory test off
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

source [file join [file dirname [info script]] margins.sdc]

# inputs come from the top's buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] parser_lane_ports.sdc]
