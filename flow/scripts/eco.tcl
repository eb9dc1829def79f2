source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The stages set the flow's dont-use list themselves; without it the repair
# below turned top port buffers into HB1xp67 delay cells.
set_dont_use $::env(DONT_USE_CELLS)

# timing on extracted wires against the level's own budgets
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

source $::env(FLOW_SCRIPTS)/signoff_extraction.tcl
proc extract {spef} {
  if {[info exists ::env(ECO_SIGNOFF_EXTRACTION)]} {
    signoff_extraction $spef
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc summary {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

extract $spef
# the port budgets' reference register, chosen again on the extracted wires
if {[info exists ::env(ECO_SIGNOFF_EXTRACTION)]} {
  source $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
}
summary "routed"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Port buffers may be resized now, but setup repair takes no buffer out,
# so that every port keeps one. Spare buffers stay dont_touch.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]] \
      && ![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
remove_fillers
global_route -start_incremental

# Slew on extracted wires, with the test pins free. The flow's constraints
# hold test_mode and scan_en at 0, so the timer gives their fanout no slew
# and no repair sees it, while sign-off reads slew there in every mode: the
# lane's whole run found 14 pins up to 0.336 ns against 0.32 ns at SS on
# such a net, an INVx1 driving 13 inverters.
set test_pins [get_ports -quiet {test_mode scan_en}]
unset_case_analysis $test_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins

# slack beyond the setup margin goes to power: smaller cells and a higher
# threshold voltage off the critical paths, on extracted wires
if {$::env(ECO_RECOVER_POWER)} {
  repair_timing -recover_power 100 -setup_margin $setup_margin
}

# Every input keeps a buffer ahead of its logic, as sign-off's electrical
# check asks: in the merge with its lane words credited 20 ps, the
# placement's repair took out the buffer that timing-driven placement had
# put on lane0_data[430], and the pin reached two pin slots' inputs.
# test_mode is static in every mode, held by case analysis, and sign-off
# leaves it out.
set restored 0
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] eq "test_mode"} { continue }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} { continue }
  set logic 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![regexp {^BUFx} [get_property [get_cells -of_objects $load] ref_name]]} { set logic 1 }
  }
  if {!$logic} { continue }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -buffer_name port_restored -net_name port_restored
  incr restored
  puts "eco: port buffer put back on [get_full_name $port]"
}
puts "eco: $restored port buffers put back"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
source $::env(FLOW_SCRIPTS)/eco_hold_vt.tcl
repair_timing -setup -setup_margin $setup_margin -few_cells -sequence {size swap vt_swap buffer}

# Paths between the level's own registers get the margin of the faster
# grade by sizes and threshold voltages alone; paths from and to ports keep
# their budgets' margin above, and hold is repaired again after.
if {[info exists ::env(ECO_INTERNAL_SETUP_MARGIN)]} {
  set_false_path -setup -from [all_inputs -no_clocks]
  set_false_path -setup -to [all_outputs]
  repair_timing -setup -setup_margin $::env(ECO_INTERNAL_SETUP_MARGIN) -sequence {size swap vt_swap} -skip_last_gasp \
    -skip_size_down
  unset_path_exceptions -setup -from [all_inputs -no_clocks]
  unset_path_exceptions -setup -to [all_outputs]
  # the level's own exceptions on its ports again
  source $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
  repair_timing -setup -setup_margin $setup_margin -few_cells -sequence {size swap vt_swap buffer}
}
if {[info exists ::env(ECO_CLOCK_WINDOW_PORTS)]} {
  source $::env(FLOW_SCRIPTS)/eco_clock_window.tcl
}

detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract $spef
summary "after the repair"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
