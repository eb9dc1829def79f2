set period 10000
create_clock -name clk -period $period [get_ports clk]

# scan shift at the test clock, where test_mode also holds the AXI clock gate
# open and the AXI registers shift on clk itself
set_case_analysis 1 [get_ports {test_mode scan_en}]
# the memory test is off during shift
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] parser_partitions.sdc]
source [file join [file dirname [info script]] margins.sdc]

# pins of the die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {vec_valid vec_data* vec_meta*}]

# every pin but the reset gets half of the shift clock outside
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]
set pin_budget [expr {0.5 * $period}]
set timed_in [delete_from_list [all_inputs -no_clocks] [get_ports rst_n]]
set_input_delay {*}$shift -max $pin_budget $timed_in
set_input_delay {*}$shift -min 0 $timed_in
set_output_delay {*}$shift -max $pin_budget [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

source [file join [file dirname [info script]] parser_reset.sdc]
