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

# The merge's views come from the flow's extraction, which gives the vector
# outputs' clock to output some picoseconds more than sign-off's: flat
# timing on sign-off's extraction missed their hold by 2.5 ps at FF where
# the flow read 10 ps to spare, and by 2.9 ps on the first layout built at
# 625 ps, where the top's own sign-off read +40.0 ps. The flow repairs
# their hold against 20 ps below the budget's minimum of 0.
set_output_delay {*}$core -min -20 $vector_out

# vec_credit's hold at the merge is padded against 8 ps above the budget's
# minimum of 0, so that the ECO's margin of 10 ps leaves it 2 ps: flat
# timing on sign-off's extraction read its hold 11 ps better than the top's
# own timing at FF (+22.3 ps against +10.9 ps), where the hold buffer that
# the full margin asked for cost it 10.6 ps of setup at SS (-7.8 ps).
set_input_delay {*}$core -min 8 [get_ports vec_credit]

# The credit return has no window at 625 ps (Specification, section Speed
# grade), and the 1.45 GHz grade must pass. Built against the 625 ps
# budget, the flow spent its setup repair and its hold padding at
# vec_credit on a target it could not reach, and flat timing at 689.6 ps
# then missed setup there by 1.4 to 13.4 ps. The flow therefore times
# vec_credit's setup with the room that it has at 689.6 ps: the period's
# 64.6 ps less the budget's 42.15 ps, so 22.45 ps more than the 625 ps
# budget leaves, and nothing at 689.6 ps. Sign-off judges it at each
# grade's own budget.
source [file join [file dirname [info script]] credit_room.sdc]
set_input_delay {*}$core -max [expr {$vector_budget - $credit_room}] [get_ports vec_credit]
