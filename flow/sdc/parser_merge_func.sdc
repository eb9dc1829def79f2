source [file join [file dirname [info script]] clock_period.sdc]
set period $core_period
create_clock -name clk -period $period [get_ports clk]

# functional mode holds scan and the memory test off
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

# With scan_en held at 0 the scan inputs of the registers select nothing,
# so the chains carry no functional data: the equivalence proof of the
# level's netlist with scan_en at 0 and the scan outputs taken off shows it.
# Their setup is timed in shift alone; hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -to [get_pins */SI]

source [file join [file dirname [info script]] margins.sdc]

# inputs come from the top's buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] parser_merge_ports.sdc]
