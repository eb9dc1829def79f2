# The tree builder hangs a clock gate on the tree at the depth of a register
# and builds the gate's subtree below it, so a gate's registers can see the
# clock a gate delay and a subtree after the ungated registers (61 ps at SS
# at the lane's vector outputs). A gate whose registers come later than the
# ungated ones by more than half a stage at FF is moved up the tree, onto
# the input net of the buffer that drives it, up to twice.
proc gate_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_of {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [gate_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# registers below a net, through the tree's buffers
proc registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
        }
      } elseif {[$master isSequential] && [$master getType] ne "BLOCK" && [$iterm getMTerm] ne "NULL" \
          && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend registers [$inst getName]/CLK
      }
    }
  }
  return $registers
}

proc sample {items count} {
  set step [expr {max(1, [llength $items] / $count)}]
  set picked {}
  for {set i 0} {$i < [llength $items]} {incr i $step} {
    lappend picked [lindex $items $i]
  }
  return $picked
}

# a gate that defines a clock of its own, such as the top's axi_clk, stays
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

set block [ord::get_db_block]
set gates {}
set gated [dict create]
set gate_registers [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} { continue }
    set registers [registers_below [$output getNet]]
    foreach register $registers { dict set gated $register 1 }
    if {[lsearch -exact $sources [$inst getName]/GCLK] < 0 && [llength $registers]} {
      lappend gates $inst
      dict set gate_registers [$inst getName] [sample $registers 24]
    }
  }
}
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]] \
      && ![string match spare_* [$inst getName]] \
      && [$inst findITerm CLK] ne "NULL" && ![dict exists $gated [$inst getName]/CLK]} {
    lappend ungated [$inst getName]/CLK
  }
}
set reference [mean_of [sample $ungated 600]]
puts [format "cts: %d ungated registers at %.1f ps at FF, %d gates" [llength $ungated] $reference [llength $gates]]
set moved 0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} { continue }
  set registers [dict get $gate_registers [$gate getName]]
  for {set step 0} {$step < 2} {incr step} {
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    set parent [[$driver findITerm A] getNet]
    set stage [expr {[gate_arrival [$driver getName]/Y] - [gate_arrival [$driver getName]/A]}]
    set late [expr {[mean_of $registers] - $reference}]
    puts [format "cts: gate %s, registers %.1f ps from the ungated ones, stage %.1f ps" [$gate getName] $late $stage]
    if {$late <= $stage / 2} { break }
    $clock_pin disconnect
    $clock_pin connect $parent
    estimate_parasitics -placement
    incr moved
    puts [format "cts: gate %s moved above %s" [$gate getName] [$driver getName]]
  }
}
puts "cts: $moved clock gate moves"
