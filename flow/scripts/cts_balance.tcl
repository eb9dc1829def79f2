# Top only. The partitions' registers lie behind their own trees, whose
# insertion delay comes from each partition's clock tree report. Delay
# buffers go ahead of the earliest tap, the top's root or a partition's,
# until every register group sees the clock within 15 ps of the others.
set block [ord::get_db_block]

proc late_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

set insertion [dict create]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_merge} {
  set partition [[[$block findInst $name] getMaster] getName]
  set report $::env(WORK_HOME)/../$partition/logs/4_1_cts.log
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Latency ([0-9.]+) - ([0-9.]+) ps} $text -> low high]} {
    utl::error FLW 950 "no insertion delay in $report"
  }
  dict set insertion $name [expr {($low + $high) / 2.0}]
}

proc group_arrivals {insertion} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  dict for {name delay} $insertion {
    dict set arrivals $name [expr {[late_arrival $name/clk] + $delay}]
  }
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} { continue }
      set arrival [late_arrival [$inst getName]/CLK]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  dict set arrivals top [expr {$total / max(1, $count)}]
  return $arrivals
}

proc delay_tap {tap count} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    set index [incr ::delay_index]
    set buffer [odb::dbInst_create $block $::delay_buffer clkbuf_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block clknet_delay_$index]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $input disconnect
    $input connect $out
  }
}

set ::delay_index 0
set buffer_delay 20.0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [group_arrivals $insertion]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  puts [format "cts: round %d, register groups at %s, spread %.1f ps" $round \
    [join [lmap {name time} $arrivals {format "%s %.1f" $name $time}] ", "] $spread]
  if {$spread <= 15.0} { break }
  dict for {name time} $arrivals {
    set count [expr {int(($latest - $time) / $buffer_delay)}]
    if {$count > 0} {
      delay_tap [dict get $::taps $name] $count
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
