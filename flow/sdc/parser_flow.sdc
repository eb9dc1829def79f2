# constraints of the layout flow: the functional mode with the memory test
# timed as well; sign-off runs the modes one at a time
source [file join [file dirname [info script]] clock_period.sdc]
set period $core_period
create_clock -name clk -period $period [get_ports clk]

# the AXI4-Lite clock is clk behind the gate that axi_phase opens on every
# second rising edge, so it keeps a fixed phase to clk
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} [get_pins u_axi_clock.u_axi_gate.u_cell/GCLK]

# The layout flow times the functional and the memory-test mode in one
# pass: bist_mode is left free, so that the collars' and the test fabric's
# paths are placed, sized and repaired too, and only scan is held off.
# bist_mode itself is static in both modes (each sign-off mode holds it by
# case analysis), so it is no timing startpoint here.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_false_path -from [get_ports bist_mode]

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

# In shift, test_mode opens the AXI clock gate and the AXI registers run on
# clk itself, with their inputs timed against clk's mean arrival; there they
# missed hold by 60 ps. The flow times the functional mode alone, so those
# inputs also get a hold check against clk here, for the repair to see it.
set_input_delay {*}$core -min 0 -add_delay $axi_in

# The flow repairs the vector outputs' hold against 12 ps below the
# budget's minimum of 0, as far as their setup allows. Flat timing reads
# their hold as this flow does, and the top's own sign-off timing, which
# counts the budget from a top register, about 30 ps higher
# (runs/release-2.0.rst, section Flat timing and the levels' views).
set_output_delay {*}$core -min -12 $vector_out

