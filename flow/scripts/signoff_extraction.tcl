# Extraction of the open database as sign-off extracts it: the database is
# written as DEF and extracted by flow/scripts/extract.tcl in OpenRCX, and
# the timer reads that back. The router's own extraction read the top's
# die inputs into the lanes some picoseconds apart from sign-off's: on the
# first top built with the views of flow/scripts/extract.tcl, an ECO on it
# left hdr2_data[74] at 3.7 ps of hold at FF in the top's own timing on
# sign-off's extraction, under the ECO's margin of 10 ps.
proc signoff_extraction {spef} {
  set def [file rootname $spef].extract.def
  write_def $def
  set log [file rootname $spef].extract.log
  if {[catch {exec env DEF=$def SPEF_OUT=$spef EXTRACT_LEFS=$::env(EXTRACT_LEFS) \
      $::env(VIEWER) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def failed ($message); see $log"
  }
  file delete $def
  read_spef $spef
}
