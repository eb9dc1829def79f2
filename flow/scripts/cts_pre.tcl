set block [ord::get_db_block]

set_wire_rc -clock -layer M5
set_max_transition $::env(CLOCK_SLEW_LIMIT) -clock_path [all_clocks]

# The memories' clock pins come off their nets before the tree is built and
# go onto the register tree after it, since the tree builder would give them
# a macro tree of their own that arrives well before the registers.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set registers {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[[$other_inst getMaster] isSequential] && [[$other_inst getMaster] getType] ne "BLOCK"} {
          lappend registers [$other_inst getName]
        }
      }
      lappend ::memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $registers]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::memory_clocks] memory clock pins taken off for the tree"


if {[env_var_exists_and_non_empty CTS_TRUNK_TCL]} {
  source $::env(CTS_TRUNK_TCL)
}

# Port buffers are kept through the repairs that follow: in the merge's
# first routed run, timing repair had taken six of them out, and sign-off
# requires a buffer between every port and its logic.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept port buffers kept"
