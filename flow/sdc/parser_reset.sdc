source [file join [file dirname [info script]] clock_period.sdc]
# rst_n is asynchronous and enters only the first stage of its synchronizer,
# so its wire is bounded to one period of clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, since the second stage takes up an early change
set_false_path -hold -from [get_ports rst_n]
