set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sdc     $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# cells
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# registers stay one for one with the RTL, in their own polarity, so that the
# sign-off check against the RTL can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top

# the instantiated clock gates are kept even where their enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Each memory wrapper keeps its boundary, so that its collar's mux stays
# one cell in front of its macro: without it, synthesis folded the test
# select into the select shared by the four transition banks (and the nine
# reorder macros), and the macros' inputs saw two gated cells in series.
foreach collar [get_cells -hierarchical -quiet *.u_collar] {
  regsub {\.u_collar$} [get_full_name $collar] {} wrapper
  set_dont_touch [get_cells $wrapper]
}

read_sdc -read_dir /opt/signoff $sdc

# port delays count from the mean clock arrival at the registers once the
# tree is built, so the tree's depth must not be charged at the ports here
set_clock_latency 0 [all_clocks]

file mkdir $out/stages
synthesize -stages $out/stages
report_results
report_cell_usage
report_checks -path_count 5 > $out/timing.rpt
report_estimate -path_count 10 > $out/estimate.rpt
write_netlist $out/synth.new.v
write_register_record $out/registers.tsv
