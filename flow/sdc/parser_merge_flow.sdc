# constraints of the layout flow: the functional mode with the memory test
# timed as well; sign-off runs the modes one at a time
source [file join [file dirname [info script]] clock_period.sdc]
set period $core_period
create_clock -name clk -period $period [get_ports clk]

# The layout flow times the functional and the memory-test mode in one
# pass: bist_mode is left free, so that the collars' and the test fabric's
# paths are placed, sized and repaired too, and only scan is held off.
# bist_mode itself is static in both modes (each sign-off mode holds it by
# case analysis), so it is no timing startpoint here.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_false_path -from [get_ports bist_mode]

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

# The credit return has no window at 625 ps: the flow times vec_credit's
# setup with the room that it has at 689.6 ps, as the top's flow does
# (flow/sdc/parser_flow.sdc)
source [file join [file dirname [info script]] credit_room.sdc]
set_input_delay {*}$core -max [expr {$vector_budget + 90 - $credit_room}] [get_ports vec_credit]
