source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

# Ends in a narrow window between setup at SS and hold at FF. The ECO's
# hold repair stops at such an end when a hold buffer would take setup below
# its margin, and its threshold-voltage step then slows the path's buffers,
# which costs setup at SS about 2.5 times what it gives hold at FF. Lower
# threshold cells carry less of that ratio: in release 1.1 the top's
# vec_credit path (two RVT BUFx2, 24.9 ps at FF and 62.0 ps at SS) read
# hold +3.5 ps and setup +18.9 ps in this flow's timing, and flat timing
# read its setup 20.4 ps lower, at -1.5 ps. Here each path buffer of such an
# end takes SLVT and one SLVT buffer goes ahead of its last buffer; of the
# candidates, the one with the most hold whose setup keeps the window's
# margin is kept, and only if it gains hold. An end whose setup is already
# under that margin takes a candidate that loses no setup: with release
# 1.2's merge the top read vec_credit at hold 4.5 and setup 19.3 ps, and an
# SLVT BUFx2 gave 8.3 and 19.6 ps, where sign-off read hold -2.1 ps before.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $spef
# the port budgets' reference register, chosen on the extracted wires
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/signoff_extraction.tcl

set hold_margin $::env(ECO_HOLD_MARGIN)
set window_margin $::env(ECO_WINDOW_SETUP_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]

proc end_slack {delay end} {
  set path [lindex [find_timing_paths -path_delay $delay -to $end] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

# remove_buffers with an empty or unmatched argument strips every buffer,
# the clock tree's too: take out only the one just inserted, by name
proc remove_inserted {new} {
  set name [get_full_name $new]
  if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
    error "eco window: no single inserted buffer to remove ($name)"
  }
  remove_buffers $name
}

proc set_masters {pairs} {
  foreach {inst master} $pairs {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

remove_fillers
global_route -start_incremental

set changed 0
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 50 -endpoint_path_count 1] {
  lappend ends [get_property [lindex [get_property $path points] end] pin]
}
foreach end $ends {
  set name [get_full_name $end]
  set hold [end_slack min $end]
  set setup [end_slack max $end]
  if {$hold >= $hold_margin} { continue }

  # An end with more setup than the window's margin is one where the ECO's
  # hold buffer would have crossed the ECO's own setup margin: with release
  # 2.0's lane views the top read vec_credit at hold 3.5 ps and setup 30.6 ps,
  # sign-off at -5.8 and +32.8 ps, and flat timing's setup was 25.2 ps. Such
  # an end may give setup down to the ECO's margin.
  set bound [expr {$setup >= $window_margin ? $setup_margin : min($window_margin, $setup)}]

  # the path's buffers at this level, from the start to the end
  set buffers {}
  set path [lindex [find_timing_paths -path_delay min -to $end] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} { continue }
    lappend buffers $inst
  }
  if {![llength $buffers]} { continue }

  set before {}
  set faster {}
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    lappend before $inst $master
    regsub {_(R|L|SL)$} $master {_SL} fast
    lappend faster $inst $fast
  }
  set last [lindex $buffers end]
  set input [get_pins [$last getName]/A]
  set x [expr {[[$last getBBox] xMin]}]
  set y [expr {[[$last getBBox] yMin]}]

  # the candidate that reaches the hold margin with the most setup, or
  # else the one with the most hold
  set best ""
  set best_hold $hold
  set best_setup -1e9
  set_masters $faster
  foreach cell {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
    set new [insert_buffer -buffer_cell $cell -load_pins $input -buffer_name hold_window]
    set try_hold [end_slack min $end]
    set try_setup [end_slack max $end]
    puts [format "eco window: %s with %s, hold %.2f setup %.2f ps (was %.2f and %.2f)" \
      $name $cell $try_hold $try_setup $hold $setup]
    if {$try_setup >= $bound} {
      set reaches [expr {$try_hold >= $hold_margin}]
      set best_reaches [expr {$best_hold >= $hold_margin}]
      if {($reaches && (!$best_reaches || $try_setup > $best_setup)) || (!$best_reaches && !$reaches && $try_hold > $best_hold)} {
        set best $cell
        set best_hold $try_hold
        set best_setup $try_setup
      }
    }
    remove_inserted $new
  }
  if {$best eq ""} {
    set_masters $before
    puts "eco window: $name left as it was"
    continue
  }
  set new [insert_buffer -buffer_cell $best -load_pins $input -buffer_name hold_window]
  set new_inst [$block findInst [get_full_name $new]]
  $new_inst setLocation $x $y
  $new_inst setPlacementStatus PLACED
  incr changed
  puts [format "eco window: %s takes %s ahead of %s, path buffers to SLVT: hold %.2f setup %.2f ps" \
    $name $best [$last getName] [end_slack min $end] [end_slack max $end]]
}
puts "eco window: $changed ends changed"

# Hold buffers beyond the margin. The ECO's hold repair pads an end in
# whole buffers, and a chain may then hold more than the margin asks: on
# the top of this flow's first run on sign-off's extraction, two RVT
# BUFx2 (75 ps at SS) stood ahead of the tenant table's raddr_in[0], whose
# hold at FF was 23.3 ps with them, and they took the path into the
# memory to -39.4 ps at 625 ps. A hold buffer goes when the end's hold
# less the buffer's own delay at FF keeps the margin and a picosecond.
proc pin_arrival {path pin_name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}
set removed 0
set swapped 0
foreach cell [lsort -dictionary [lmap hold_cell [get_cells -quiet hold*] {get_full_name $hold_cell}]] {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^BUFx} [[$inst getMaster] getName]]} { continue }
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/Y]] 0]
  if {$path eq ""} { continue }
  set slack [get_property $path slack]
  set in [pin_arrival $path $cell/A]
  set out [pin_arrival $path $cell/Y]
  if {$in eq "" || $out eq ""} { continue }
  set end [get_property $path endpoint]
  if {$slack - ($out - $in) < $hold_margin + 1.0} {
    # else a faster flavour of the buffer, where the end's setup is short of
    # what the 625 ps grade needs (64.6 ps less the listed -23 ps)
    set setup [end_slack max $end]
    if {$setup >= 41.6} { continue }
    set master [[$inst getMaster] getName]
    foreach flavour {SL L} {
      regsub {_(R|L|SL)$} $master "_$flavour" faster
      if {$faster eq $master} { break }
      $inst swapMaster [$db findMaster $faster]
      set try [get_property [lindex [find_timing_paths -path_delay min -through [get_pins $cell/Y]] 0] slack]
      if {$try >= $hold_margin + 1.0} {
        incr swapped
        puts [format "eco window: %s to %s, hold %.2f ps (was %.2f), setup %.2f ps before" $cell $faster $try $slack $setup]
        break
      }
      $inst swapMaster [$db findMaster $master]
    }
    continue
  }
  set setup [end_slack max $end]
  if {[llength [get_cells -quiet $cell]] != 1} {
    error "eco window: no single hold buffer $cell"
  }
  remove_buffers $cell
  incr removed
  puts [format "eco window: %s removed, hold %.2f ps with it (%.2f ps its delay), setup %.2f ps" $cell $slack \
    [expr {$out - $in}] $setup]
}
puts "eco window: $removed hold buffers removed, $swapped to a faster flavour"

detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_window_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

if {[info exists ::env(ECO_SIGNOFF_EXTRACTION)]} {
  signoff_extraction $spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
puts "eco window: after routing"
foreach end $ends {
  puts [format "eco window: %s hold %.2f setup %.2f ps" [get_full_name $end] [end_slack min $end] [end_slack max $end]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {![design_is_routed]} {
  error "ECO window step left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
