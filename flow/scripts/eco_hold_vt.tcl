# Ends that the hold repair left under its margin: the cells on the path
# take the next slower threshold voltage of their own cell, one step at a
# time, while setup through each keeps its margin. A hold buffer was too
# coarse a step for vec_credit between the merge and the top, whose window
# between setup at SS and hold at FF is narrower than a buffer's delay.
proc path_slack {delay end} {
  set path [lindex [find_timing_paths -path_delay $delay -to $end] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

# Worst slack of every path through a cell, not only the path at hand: at
# 625 ps a register swapped for the hold of the scan link it drives took
# 35.5 ps of setup from the output port that it also drives.
proc cell_slack {delay cell} {
  set worst 1e9
  set sequential [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isSequential]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set paths [find_timing_paths -path_delay $delay -through $pin]
    } elseif {$sequential && ![get_property $pin is_clock]} {
      set paths [find_timing_paths -path_delay $delay -to $pin]
    } else {
      continue
    }
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set slower_flavour {SL L L R}
set block [ord::get_db_block]
set swapped 0
set link_buffers 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 50 -endpoint_path_count 1] {
  set end [get_property $path endpoint]

  # A scan link takes its buffer at the scan input, where it delays
  # nothing else: the link's setup is timed in shift alone.
  if {[get_property $end lib_pin_name] eq "SI"} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $end \
      -buffer_name hold_scan -net_name hold_scan]
    incr link_buffers
    puts [format "eco: %s takes %s, hold %.1f ps" [get_full_name $end] [get_full_name $buffer] [path_slack min $end]]
    if {[path_slack min $end] >= $hold_margin} { continue }
  }

  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set cell [get_property $pin instance]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed] || [string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    while {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      if {[path_slack min $end] >= $hold_margin} { break }
      set slower [[ord::get_db] findMaster $stem[dict get $slower_flavour $flavour]]
      if {$slower eq "NULL"} { break }
      $inst swapMaster $slower
      if {[cell_slack max $cell] < $setup_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      incr swapped
      puts [format "eco: %s %s to %s, hold at %s %.1f ps, setup through it %.1f ps" [$inst getName] $master \
        [$slower getName] [get_full_name $end] [path_slack min $end] [cell_slack max $cell]]
      set master [$slower getName]
    }
  }
}
puts "eco: $swapped cells to a slower threshold voltage, $link_buffers buffers at scan inputs"
