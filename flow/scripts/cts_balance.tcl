# Top only. The partitions' registers lie behind their own trees, whose
# insertion delay is the mean clock arrival at their registers on the routed
# and extracted partition at the slow corner, as its timing view was
# written. Delay buffers go ahead of the earliest tap, the top's root or a
# partition's, until every register group sees the clock within 15 ps of
# the others. The estimate from a partition's own tree stage read the merge
# 21 ps early against the top's registers in flat timing at SS.
set block [ord::get_db_block]

# midway between the early and the late arrival, as the partitions' figure
proc mean_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set insertion [dict create]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_merge} {
  set partition [[[$block findInst $name] getMaster] getName]
  set file $::env(WORK_HOME)/../$partition/views/$partition.slow.latency
  if {![file exists $file]} {
    utl::error FLW 950 "no insertion delay of $partition in $file"
  }
  set channel [open $file]
  dict set insertion $name [string trim [read $channel]]
  close $channel
}

proc group_arrivals {insertion} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  dict for {name delay} $insertion {
    dict set arrivals $name [expr {[mean_arrival $name/clk] + $delay}]
  }
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} { continue }
      set arrival [mean_arrival [$inst getName]/CLK]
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

# The delay of one buffer of the chain is measured on the buffers already
# placed, and each gap takes the nearest whole number of them. Counting a
# fixed 20 ps a buffer, with the remainder dropped, overshot the first round
# (the buffers took 23 to 42 ps) and then stopped at a spread of 18.4 ps.
proc chain_delay {guess} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_delay_* $name]} { continue }
    set in [mean_arrival $name/A]
    set out [mean_arrival $name/Y]
    if {$in ne "" && $out ne ""} {
      set total [expr {$total + $out - $in}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : $guess}]
}

set ::delay_index 0
set buffer_delay 25.0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set arrivals [group_arrivals $insertion]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  set buffer_delay [chain_delay $buffer_delay]
  puts [format "cts: round %d, register groups at %s, spread %.1f ps, %.1f ps a delay buffer" $round \
    [join [lmap {name time} $arrivals {format "%s %.1f" $name $time}] ", "] $spread $buffer_delay]
  if {$spread <= 15.0} { break }
  set added 0
  dict for {name time} $arrivals {
    set count [expr {int(round(($latest - $time) / $buffer_delay))}]
    if {$count > 0} {
      delay_tap [dict get $::taps $name] $count
      incr added $count
    }
  }
  if {!$added} { break }
}
if {$spread > 15.0} {
  utl::warn FLW 951 [format "register groups spread over %.1f ps, more than 15 ps" $spread]
}
global_connect
detailed_placement
estimate_parasitics -placement
