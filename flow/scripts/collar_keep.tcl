# The collar rule of the specification allows one cell level on each memory
# macro input in functional mode. The timing repairs may rebuild a collar's
# mux into two gates: in the lane's first layout with wrappers kept in
# synthesis, the repair at global routing split the collar cell of two bank
# address bits into an AND2 and an OR2. From global routing on, the first
# cell in front of each macro input, behind any buffers and inverters, is
# kept as it is, and only the repairs before it may size it.
set block [ord::get_db_block]
set kept 0

proc collar_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach macro [$block getInsts] {
  if {![regexp {^fake(ram|regfile)} [[$macro getMaster] getName]]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [collar_driver $net]
    if {$inst ne "" && ![$inst isDoNotTouch] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "collar: $kept cells in front of macro inputs kept from here on"
