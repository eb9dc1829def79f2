source [file join [file dirname [info script]] clock_period.sdc]
set period $core_period
create_clock -name clk -period $period [get_ports clk]

# the views are timed in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

source [file join [file dirname [info script]] margins.sdc]

# the views take no input drivers, since the timing model would count them into every arc
source [file join [file dirname [info script]] parser_lane_ports.sdc]
