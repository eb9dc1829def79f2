# uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, which is stretched to the slow
# and fast corners by twice the derate of the cells
set memory_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memory_cells]} {
  set_timing_derate -early 0.90 -cell_delay $memory_cells
  set_timing_derate -late 1.10 -cell_delay $memory_cells
}
