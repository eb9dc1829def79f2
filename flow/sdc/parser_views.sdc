source [file join [file dirname [info script]] clock_period.sdc]
set period $core_period
create_clock -name clk -period $period [get_ports clk]

# the AXI4-Lite clock is clk behind the gate that axi_phase opens on every
# second rising edge, so it keeps a fixed phase to clk
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} [get_pins u_axi_clock.u_axi_gate.u_cell/GCLK]

# functional mode holds scan and the memory test off
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

source [file join [file dirname [info script]] parser_partitions.sdc]
source [file join [file dirname [info script]] margins.sdc]

# the views take no input drivers, since the timing model would count them into every arc
source [file join [file dirname [info script]] parser_ports.sdc]
