set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)

# ungated registers and the tree's nets above them
set root [[$block findBTerm [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]] getNet]
set leaves [dict create]
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} { continue }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    } elseif {[$master isSequential] && [$master getType] ne "BLOCK" && [[$term getMTerm] getName] eq "CLK" \
        && ![string match ICG* [$master getName]] && ![string match spare_* [$inst getName]]} {
      dict lappend leaves [$net getName] [$inst getName]
    }
  }
}

proc port_slack {delay scene to} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -from [all_inputs] -to $to] 0]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

proc register_setup {name} {
  set worst 1e9
  foreach pins [list [get_pins -quiet "$name/D $name/SI"] [get_pins $name/CLK]] direction {-to -from} {
    foreach path [find_timing_paths -path_delay max -scenes slow $direction $pins -group_path_count 4] {
      if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} { continue }
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Ungated registers whose data come from an input port with hold at FF under
# the repair's margin and less setup at SS than a hold buffer takes there
# (about 28 ps for a BUFx2 of the regular threshold voltage). A hold buffer
# would leave such a port short of setup, so the register is moved to the
# leaf net whose latencies at SS and at FF suit the port's window instead.
set ends {}
set data_pins {}
dict for {net registers} $leaves {
  foreach register $registers {
    set pin [get_pins -quiet $register/D]
    if {[llength $pin]} { lappend data_pins $pin }
  }
}
foreach path [find_timing_paths -path_delay min -scenes fast -from [all_inputs] -to $data_pins \
    -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set setup [port_slack max slow $pin]
  if {$setup ne "" && $setup < 28.0} {
    lappend ends [get_full_name [get_property $pin instance]]
  }
}
puts "cts: [llength $ends] registers behind ports with a narrow window"

proc window_score {name hold_margin} {
  estimate_parasitics -placement
  set setup [port_slack max slow [get_pins $name/D]]
  set hold [port_slack min fast [get_pins $name/D]]
  return [list [expr {min($setup, $hold - $hold_margin)}] $setup $hold [register_setup $name]]
}

# the nets above a leaf, nearest first, up to the clock port's net
proc feeds {net} {
  set feeds {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { break }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { break }
    set net [[$inst findITerm A] getNet]
    lappend feeds $net
  }
  return $feeds
}

proc move_clock {pin net} {
  $pin disconnect
  $pin connect $net
}

# The ungated leaves lie within a few picoseconds of each other at both
# corners, while vec_credit needs its register about 16 ps earlier at FF
# and no more than that at SS. A leaf of the LVT tree scales by about 1.46
# from FF to SS, and the reference register behind an RVT clock gate by
# about 2.0, so the register also may take a buffer of its own, of the
# regular or a lower threshold voltage, on one of the three nets above its
# leaf.
set window_masters {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set window_index 0
foreach name $ends {
  set register [$block findInst $name]
  set clock_pin [$register findITerm CLK]
  set home [$clock_pin getNet]
  lassign [$register getLocation] x y
  lassign [window_score $name $hold_margin] best setup hold
  set best_choice [list net $home]
  puts [format "cts: %s on %s, setup %.1f ps at SS, hold %.1f ps at FF" $name [$home getName] $setup $hold]

  # other leaves nearby
  dict for {net_name registers} $leaves {
    set net [$block findNet $net_name]
    if {$net eq $home} { continue }
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 40.0} { continue }
    move_clock $clock_pin $net
    lassign [window_score $name $hold_margin] score setup hold other
    puts [format "cts:   %s at %.1f um, setup %.1f ps, hold %.1f ps, others' setup %.1f ps" $net_name $distance \
      $setup $hold $other]
    if {$other >= 0.0 && $score > $best + 1.0} {
      set best $score
      set best_choice [list net $net]
    }
  }

  # a buffer of its own beside the register
  incr window_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $window_masters 0]] clkbuf_window_$window_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set own [odb::dbNet_create $block clknet_window_$window_index]
  $own setSigType CLOCK
  [$buffer findITerm Y] connect $own
  move_clock $clock_pin $own
  foreach feed [lrange [feeds $home] 0 2] {
    move_clock [$buffer findITerm A] $feed
    foreach master $window_masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      lassign [window_score $name $hold_margin] score setup hold other
      puts [format "cts:   %s from %s, setup %.1f ps, hold %.1f ps, others' setup %.1f ps" $master [$feed getName] \
        $setup $hold $other]
      if {$other >= 0.0 && $score > $best + 1.0} {
        set best $score
        set best_choice [list buffer $feed $master]
      }
    }
  }
  if {[lindex $best_choice 0] eq "buffer"} {
    lassign $best_choice - feed master
    move_clock [$buffer findITerm A] $feed
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set where "a $master of its own on [$feed getName]"
  } else {
    move_clock $clock_pin [lindex $best_choice 1]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own
    set where [[lindex $best_choice 1] getName]
  }
  lassign [window_score $name $hold_margin] score setup hold
  puts [format "cts: %s on %s, setup %.1f ps at SS, hold %.1f ps at FF" $name $where $setup $hold]
}
global_connect
detailed_placement
estimate_parasitics -placement
