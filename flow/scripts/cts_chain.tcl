# A register behind an input port whose window between setup at SS and hold
# at FF is a few picoseconds gets a clock path of its own: a chain of RVT
# buffers from the tree's net WINDOW_CHAIN_FEED_LEVELS buffers above its
# leaf, built one buffer at a time until the register sees the clock
# WINDOW_CHAIN_EARLY_PS before its own leaf did at FF. The port's input
# delay counts from a reference register at the mean clock arrival, most of
# whose registers sit behind RVT clock gates, and the tree's LVT buffers
# grow by about 1.6 from FF to SS where RVT buffers grow by about 2.2: on
# the leaf, the top's credit pin register saw the clock 20 ps before the
# reference at SS and 14.5 ps after it at FF in flat timing at 689.6 ps.
# The chain's clock comes later at SS than the leaf's for the same arrival
# at FF, so setup gains at SS what hold does not lose at FF.
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster $::env(WINDOW_CHAIN_MASTER)]
set chain_early [expr {double($::env(WINDOW_CHAIN_EARLY_PS))}]
set chain_limit 24

# clock arrival at a pin, midway between early and late, in ps
proc chain_arrival {scene pin_name} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 951 "no clock arrival at $pin_name in scene $scene"
}

# registers whose data input the port reaches through logic
proc chain_registers {block port_name} {
  set registers {}
  set seen [dict create]
  set nets [list [$block findNet $port_name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} { continue }
      if {[$master isSequential]} {
        if {[$master getType] ne "BLOCK" && [[$iterm getMTerm] getName] eq "D"} { lappend registers $inst }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $registers
}

# the net WINDOW_CHAIN_FEED_LEVELS tree buffers above a leaf net
proc chain_feed {net levels} {
  for {set i 0} {$i < $levels} {incr i} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { break }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { break }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
set chain_index 0
foreach port_name $::env(WINDOW_CHAIN_PORTS) {
  foreach register [chain_registers $block $port_name] {
    set name [$register getName]
    set clock_pin [$register findITerm CLK]
    set home [$clock_pin getNet]
    estimate_parasitics -placement
    set home_fast [chain_arrival fast $name/CLK]
    set home_slow [chain_arrival slow $name/CLK]
    set target [expr {$home_fast - $chain_early}]
    lassign [$register getLocation] x y

    # one buffer more while the register stays at or before its target at FF
    set feed [chain_feed $home $::env(WINDOW_CHAIN_FEED_LEVELS)]
    set clock_net $feed
    set chain {}
    while {[llength $chain] < $chain_limit} {
      incr chain_index
      set buffer [odb::dbInst_create $block $chain_master clkbuf_chain_$chain_index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_chain_$chain_index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set fast [chain_arrival fast $name/CLK]
      if {$fast > $target && [llength $chain]} {
        # one too many: the register goes back on the last buffer's net
        $clock_pin disconnect
        $clock_pin connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        break
      }
      lappend chain $buffer
      set feed $net
      if {$fast > $target} { break }
    }
    foreach buffer $chain { $buffer setDoNotTouch 1 }
    estimate_parasitics -placement
    puts [format "cts: %s on a chain of %d %s from %s: clock at FF %.1f ps (leaf %.1f), at SS %.1f ps (leaf %.1f)" \
      $name [llength $chain] [$chain_master getName] [$clock_net getName] [chain_arrival fast $name/CLK] $home_fast \
      [chain_arrival slow $name/CLK] $home_slow]
    # the old leaf keeps its other registers
    if {[llength [$home getITerms]] <= 1} {
      puts "cts: [$home getName] has no register left"
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
