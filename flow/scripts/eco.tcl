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

proc extract {spef} {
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
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
source $::env(FLOW_SCRIPTS)/eco_hold_vt.tcl

# The last setup repair keeps hold, since hold at FF is shared by both
# speed grades: a cell that it changed on a path that ends under the hold
# margin (or under its hold before, if that was lower) takes its former
# master back, from the end of the path towards its start.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set hold_before [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  dict set hold_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

repair_timing -setup -setup_margin $setup_margin -few_cells -sequence {size swap vt_swap buffer}

set restored 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  set floor $hold_margin
  if {[dict exists $hold_before $name]} {
    set floor [dict get $hold_before $name]
  }
  foreach point [lreverse [get_property $path points]] {
    if {[path_slack min $end] >= $floor} { break }
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![dict exists $masters [$inst getName]]} { continue }
    set former [dict get $masters [$inst getName]]
    if {[[$inst getMaster] getName] eq $former} { continue }
    puts [format "eco: %s back from %s to %s for hold at %s" [$inst getName] [[$inst getMaster] getName] $former $name]
    $inst swapMaster [[ord::get_db] findMaster $former]
    incr restored
  }
  if {[path_slack min $end] < $floor} {
    puts [format "eco: hold at %s %.1f ps, under its floor of %.1f ps" $name [path_slack min $end] $floor]
  }
}
puts "eco: $restored cells back to their masters for hold"

# The setup repair goes by the worst end, and stops where it cannot mend
# that one (vec_credit into the merge at 625 ps), so ends behind it stay
# short: the merge's lane0_meta[22] missed setup by 4.3 ps at both clocks
# with 45 ps of hold at FF. Each path under the setup margin takes the next
# faster threshold voltage of its own cells, one step at a time, while hold
# through each cell keeps its margin.
set faster_flavour {R L L SL}
set sped 0
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set cell [get_property $pin instance]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed] || [string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    while {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      set setup [path_slack max $end]
      if {$setup >= $setup_margin} { break }
      set faster [[ord::get_db] findMaster $stem[dict get $faster_flavour $flavour]]
      if {$faster eq "NULL"} { break }
      $inst swapMaster $faster
      if {[cell_slack min $cell] < $hold_margin || [path_slack max $end] <= $setup} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      incr sped
      puts [format "eco: %s %s to %s, setup at %s %.1f ps, hold through it %.1f ps" [$inst getName] $master \
        [$faster getName] [get_full_name $end] [path_slack max $end] [cell_slack min $cell]]
      set master [$faster getName]
    }
  }
}
puts "eco: $sped cells to a faster threshold voltage"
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
