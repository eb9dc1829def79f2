foreach corner_libs [list $::env(SLOW_LIB_FILES)] {
  foreach file $corner_libs {
    read_liberty $file
  }
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# a trial global route of the placed level, kept out of the database
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -verbose
