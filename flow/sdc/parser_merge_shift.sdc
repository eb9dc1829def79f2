set period 10000
create_clock -name clk -period $period [get_ports clk]

# scan shift with the test clock
set_case_analysis 1 [get_ports {test_mode scan_en}]
# the memory test is off during shift
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] margins.sdc]

# inputs come from the top's buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every pin gets three quarters of the shift clock outside, as between levels
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]
set level_budget [expr {0.75 * $period}]
set_input_delay {*}$shift -max $level_budget [all_inputs -no_clocks]

# Ports that the far end drives from a register keep the functional
# minimum of 20 ps, since the same register drives them in shift.
set registered [get_ports {cfg_valid cfg_addr* cfg_wdata* bist_valid bist_write bist_addr* bist_data bist_clear}]
set unregistered {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $registered $port] < 0} {
    lappend unregistered $port
  }
}
set_input_delay {*}$shift -min 0 $unregistered
set_input_delay {*}$shift -min 20 $registered

# the lanes' vector words come from the lanes' output registers in shift
# too, with the functional mode's credit (parser_merge_ports.sdc)
set_input_delay {*}$shift -min 20 [get_ports {lane*_data* lane*_meta*}]
set_output_delay {*}$shift -max $level_budget [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
