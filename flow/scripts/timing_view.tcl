set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB)

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# the top's clock tree brings its own source latency
set_clock_latency -source 0 [all_clocks]

# mean clock arrival at the registers, which the top's tree balances against
set latency [open [file rootname $::env(LIBERTY)].latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIBERTY)
