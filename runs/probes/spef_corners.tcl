# Probe: does one read_spef without -corner annotate every corner of the
# session, as the ECO stage (flow/scripts/eco.tcl) assumes? It loads a
# routed level with the slow and fast corners, prints the worst hold and
# setup ends of each corner after one read_spef, then again after one
# read_spef a corner. Equal figures mean the single read serves both.
#
# Run from the build of a level, for example the top:
#   LIBS=libs.txt ODB=results/5_4_eco.odb SPEF=results/5_4_eco.spef \
#   SDC=../flow/sdc/parser_flow.sdc PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#   <place-and-route shell> -exit -no_init -threads 4 spef_corners.tcl
# where libs.txt holds one "corner liberty-file" pair a line, as the ECO
# stage's log lists them.
# Run on the top of release 1.1 (run record "Release 1.1").
define_corners slow fast
set f [open $::env(LIBS)]
while {[gets $f line] >= 0} {
  lassign $line corner lib
  read_liberty -corner $corner $lib
}
close $f
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc worst {label} {
  puts "probe: $label"
  foreach corner {slow fast} {
    puts "probe: corner $corner"
    report_checks -path_delay min -corner $corner -digits 2 -format end
    report_checks -path_delay max -corner $corner -digits 2 -format end
  }
}

# PROBE_FIRST=slow makes the first read one of the slow corner alone: the
# bad case, in which the fast corner's figures must differ from the second.
if {[info exists ::env(PROBE_FIRST)]} {
  read_spef -corner $::env(PROBE_FIRST) $::env(SPEF)
} else {
  read_spef $::env(SPEF)
}
worst "one read_spef"
report_parasitic_annotation
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
worst "one read_spef a corner"
