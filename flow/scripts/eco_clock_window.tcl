# The register behind each port named in ECO_CLOCK_WINDOW_PORTS takes its
# clock through a leaf buffer and the buffer above it, whose threshold
# voltage may change without new wiring. Each flavour of each of the two,
# alone or together, is timed at the port's end and at the other registers
# on that leaf, and the choice that leaves the most of the smallest of four
# slacks past the ECO's margins is kept: the end's setup and hold, and the
# others' setup and hold. On the merge built with 20 ps of lane-word credit,
# vec_credit read +4.8 ps of setup at SS and +13.2 ps of hold at FF in
# sign-off, so its register's clock could come later.
proc window_leaf_buffers {register} {
  set block [ord::get_db_block]
  set buffers {}
  set net [[[$block findInst $register] findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { break }
    set inst [$driver getInst]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} { break }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

proc window_worst {delay pins direction} {
  set worst 1e9
  if {![llength $pins]} { return $worst }
  foreach path [find_timing_paths -path_delay $delay $direction $pins -group_path_count 8 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc window_pins {names} {
  return [get_pins -quiet [lmap name $names {string map {[ \\[ ] \\]} $name}]]
}

proc window_score {end others setup_margin hold_margin} {
  set setup [window_worst max [window_pins [list $end]] -to]
  set hold [window_worst min [window_pins [list $end]] -to]
  set data [window_pins [concat {*}[lmap name $others {list $name/D $name/SI}]]]
  set clocks [window_pins [lmap name $others {string cat $name /CLK}]]
  set other_setup [expr {min([window_worst max $data -to], [window_worst max $clocks -from])}]
  set other_hold [expr {min([window_worst min $data -to], [window_worst min $clocks -from])}]
  set score [expr {min($setup - $setup_margin, $hold - $hold_margin, $other_setup - $setup_margin, $other_hold - $hold_margin)}]
  return [list $score $setup $hold $other_setup $other_hold]
}

proc clock_window {port setup_margin hold_margin} {
  set block [ord::get_db_block]
  set path [lindex [find_timing_paths -path_delay max -from [get_ports $port]] 0]
  if {$path eq ""} {
    error "eco clock window: no path from $port"
  }
  set end [get_full_name [get_property $path endpoint]]
  set register [get_full_name [get_cells -of_objects [get_pins $end]]]
  set buffers [window_leaf_buffers $register]
  if {![llength $buffers]} {
    error "eco clock window: no clock buffer above $register"
  }
  set leaf_net [[[$block findInst $register] findITerm CLK] getNet]
  set others {}
  foreach term [$leaf_net getITerms] {
    if {![$term isInputSignal]} { continue }
    set inst [$term getInst]
    if {[$inst getName] ne $register && [[$inst getMaster] isSequential]} { lappend others [$inst getName] }
  }
  set own [lmap inst $buffers {[$inst getMaster] getName}]
  set best [window_score $end $others $setup_margin $hold_margin]
  set best_choice $own
  puts [format "eco clock window: %s at %s, setup %.2f hold %.2f ps, %d others on its leaf at %.2f and %.2f ps" \
    $port $end [lindex $best 1] [lindex $best 2] [llength $others] [lindex $best 3] [lindex $best 4]]
  set flavours {L R SL}
  foreach first $flavours {
    foreach second [expr {[llength $buffers] > 1 ? $flavours : {none}}] {
      set choice {}
      foreach inst $buffers flavour [list $first $second] master $own {
        if {$inst eq ""} { continue }
        regsub {_(R|L|SL)$} $master "_$flavour" name
        lappend choice $name
        $inst swapMaster [[ord::get_db] findMaster $name]
      }
      set try [window_score $end $others $setup_margin $hold_margin]
      puts [format "eco clock window: %s: setup %.2f hold %.2f ps, others %.2f and %.2f ps" [join $choice " "] \
        [lindex $try 1] [lindex $try 2] [lindex $try 3] [lindex $try 4]]
      if {[lindex $try 0] > [lindex $best 0] + 0.5} {
        set best $try
        set best_choice $choice
      }
    }
  }
  foreach inst $buffers name $best_choice {
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
  puts [format "eco clock window: %s keeps %s: setup %.2f hold %.2f ps, others %.2f and %.2f ps" $port \
    [join $best_choice " "] [lindex $best 1] [lindex $best 2] [lindex $best 3] [lindex $best 4]]
}

foreach port $::env(ECO_CLOCK_WINDOW_PORTS) {
  clock_window $port $setup_margin $hold_margin
}
