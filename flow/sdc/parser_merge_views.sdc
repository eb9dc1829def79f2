source [file join [file dirname [info script]] clock_period.sdc]
set period $core_period
create_clock -name clk -period $period [get_ports clk]

# The views are timed in functional mode, with the scan ports' arcs kept,
# so that the top times its scan wiring in shift.
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

source [file join [file dirname [info script]] margins.sdc]

# the views take no input drivers, since the timing model would count them into every arc
source [file join [file dirname [info script]] parser_merge_ports.sdc]
