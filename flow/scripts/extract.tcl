# Extraction of a routed level as sign-off extracts it: the kit's pattern
# rules in OpenRCX, on the level's DEF, with each via's resistance from the
# platform's RC settings. The router's own extraction gave the merge's
# credit register a clock some 5 ps later against its input than this one,
# so the merge's views read vec_credit's setup 6.2 ps better at SS and its
# hold 4.4 ps worse at FF than flat timing on sign-off's extraction.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the platform gives each via's resistance in kilohms, the database in ohms
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "extract: no layer $via in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $settings
if {!$vias} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extract: $vias via resistances from the platform's RC settings"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
