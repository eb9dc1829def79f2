set block [ord::get_db_block]

# Each memory clock pin gets a buffer of its own on the net that feeds the
# leaf buffer nearest to the memory, among the registers that shared its
# clock net before the tree. A memory clock pin takes 25 fF: several of them
# on one leaf slowed that leaf by 70 ps, and one BUFx12 for both pins of a
# 1R1W memory gave 64 to 70 ps of slew at SS, over the tree's limit.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set memory_pins [dict create]
foreach entry $::memory_clocks {
  dict lappend memory_pins [lindex $entry 0] $entry
}
regexp {_ASAP7_75t_(\w+)$} [lindex $::env(CTS_BUF_LIST) 0] -> flavour
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$flavour]
dict for {inst_name entries} $memory_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $entries 0] - pin_name net_name registers
  lassign [centre [[$inst findITerm $pin_name] getBBox]] x y
  set best ""
  set best_distance 0
  foreach register $registers {
    set flop [$block findInst $register]
    if {$flop eq "NULL"} { continue }
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
    set driver ""
    foreach term [[$clock_pin getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { continue }
    lassign [centre [$driver getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    foreach entry $entries {
      lassign $entry - pin_name net_name
      [$inst findITerm $pin_name] connect [$block findNet $net_name]
    }
    puts "cts: $inst_name back on $net_name"
    continue
  }
  set leaf [$best getInst]
  set feed ""
  foreach term [$leaf getITerms] {
    if {[$term isInputSignal]} { set feed [$term getNet] }
  }
  lassign [centre [$best getBBox]] bx by
  foreach entry $entries {
    set pin_name [lindex $entry 1]
    set suffix [regsub -all {[^A-Za-z0-9]} ${inst_name}_$pin_name _]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$suffix]
    $buffer setLocation [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clknet_memory_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin_name] connect $net
  }
  puts [format "cts: %s %s on buffers of their own beside %s, fed from %s" $inst_name \
    [join [lmap entry $entries {lindex $entry 1}] ", "] [$leaf getName] [$feed getName]]
}
global_connect
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/cts_gates.tcl
if {[env_var_exists_and_non_empty CTS_BALANCE_TCL]} {
  source $::env(CTS_BALANCE_TCL)
}
if {[env_var_exists_and_non_empty WINDOW_CHAIN_PORTS]} {
  source $::env(FLOW_SCRIPTS)/cts_chain.tcl
}

puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# The tree stage's repair split the top's collar cell on the tenant table's
# read address into an AND2 and an OR2 at 625 ps, so the collar cells are
# kept from here on rather than from global routing.
source $::env(FLOW_SCRIPTS)/collar_keep.tcl

# hold at the ports takes a buffer on most inputs, more than the default share
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
