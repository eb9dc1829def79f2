# Ends that the hold repair left under its margin: the cells on the path
# take the next slower threshold voltage of their own cell, one step at a
# time, while setup through each keeps its margin. A hold buffer was too
# coarse a step for vec_credit between the merge and the top, whose window
# between setup at SS and hold at FF is narrower than a buffer's delay.
proc path_slack {delay name} {
  set to [get_pins -quiet $name]
  if {![llength $to]} { set to [get_ports $name] }
  set path [lindex [find_timing_paths -path_delay $delay -to $to] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

set slower_flavour {SL L L R}
set block [ord::get_db_block]
set swapped 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 50 -endpoint_path_count 1] {
  set end [get_full_name [get_property [lindex [get_property $path points] end] pin]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed] || [string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    while {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      if {[path_slack min $end] >= $hold_margin} { break }
      set slower [[ord::get_db] findMaster $stem[dict get $slower_flavour $flavour]]
      if {$slower eq "NULL"} { break }
      $inst swapMaster $slower
      if {[path_slack max $end] < $setup_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      incr swapped
      puts [format "eco: %s %s to %s, hold at %s %.1f ps" [$inst getName] $master [$slower getName] \
        $end [path_slack min $end]]
      set master [$slower getName]
    }
  }
}
puts "eco: $swapped cells to a slower threshold voltage"
