source [file join [file dirname [info script]] clock_period.sdc]
set period $core_period
create_clock -name clk -period $period [get_ports clk]

# the AXI4-Lite clock is clk behind the gate that axi_phase opens on every
# second rising edge, so it keeps a fixed phase to clk
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} [get_pins u_axi_clock.u_axi_gate.u_cell/GCLK]

# scan stays off while the memory test runs
set_case_analysis 0 [get_ports {test_mode scan_en}]
# the controller and the collars run the memory test
set_case_analysis 1 [get_ports bist_mode]

# With scan_en held at 0 the scan inputs of the registers select nothing,
# so the chains carry no functional data: the equivalence proof of each
# level's netlist with scan_en at 0 and the scan outputs taken off shows it.
# Their setup is timed in shift alone; hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -to [get_pins */SI]

source [file join [file dirname [info script]] parser_partitions.sdc]
source [file join [file dirname [info script]] margins.sdc]

# pins of the die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] parser_ports.sdc]
