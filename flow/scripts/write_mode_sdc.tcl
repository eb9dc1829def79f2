foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_SDC)
