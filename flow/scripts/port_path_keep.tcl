# A port whose window between setup at SS and hold at FF is a few
# picoseconds keeps the cells between its pin and its register as they are:
# at 625 ps the repairs rebuilt the merge's AND2 in front of credit_pin into
# two inverters and an AND2, which widened the spread between the corners.
if {[env_var_exists_and_non_empty KEEP_PORT_PATHS]} {
  set block [ord::get_db_block]
  foreach port_name $::env(KEEP_PORT_PATHS) {
    set nets [list [$block findNet $port_name]]
    set kept_cells 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} { continue }
        $inst setDoNotTouch 1
        incr kept_cells
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
    puts "keep: $kept_cells cells between $port_name and its registers kept"
  }
}
