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
    if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]] \
        && ![string match spare_* [$inst getName]]} {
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

# A chain's first delay buffer stands at its tap, and takes its input over
# the whole wire from the trunk. The top's tap lies 116 um west of the last
# trunk buffer, which also drives three other branches: that buffer's input
# saw 61.0 ps of slew at TT against the tree's limit of 60 ps. A first
# buffer more than 60 um from its driver is moved half way towards it.
set db_units [$block getDbUnitsPerMicron]
foreach name [dict keys $::taps] {
  set tap [$block findInst [dict get $::taps $name]]
  set head $tap
  while 1 {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { break }
    set inst [$driver getInst]
    if {![string match clkbuf_delay_* [$inst getName]]} { break }
    set head $inst
  }
  if {$head eq $tap || $driver eq "NULL" || $driver eq ""} { continue }
  lassign [$head getLocation] hx hy
  lassign [[$driver getInst] getLocation] dx dy
  set distance [expr {(abs($hx - $dx) + abs($hy - $dy)) / double($db_units)}]
  if {$distance <= 60.0} { continue }
  $head setLocation [expr {($hx + $dx) / 2}] [expr {($hy + $dy) / 2}]
  puts [format "cts: %s, first delay buffer of %s, moved half way to %s (%.1f um)" [$head getName] $name \
    [[$driver getInst] getName] $distance]
}

# Fine trim at both corners. Whole buffers leave each group up to half a
# buffer from the others at SS, and the groups scale differently from SS to
# FF: a delay chain is all cell delay, a partition's tree has more wire.
# The top's own timing counts its die pins from a top register at the mean
# arrival of the top's registers, and flat timing from a register at the
# mean of all registers, which the lanes' decide. With the groups balanced
# at SS alone, the top's registers came 10 ps and the merge's 20 ps before
# the lanes' at FF in flat timing, and the top's own timing read the vector
# outputs' hold 20 ps better than flat timing did.
#
# The target at each corner is the mean of the four lanes. For each group,
# the tap buffer and its delay buffers may take another threshold voltage
# of the same footprint, and up to two delay buffers in the low or the
# super-low voltage may be added. The effect of each kind of change is
# measured on the group, the best combination by the worst corner's gap is
# chosen on the sum of those effects, applied, and measured again.
proc corner_arrival {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

foreach corner {slow fast} {
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_merge} {
    set partition [[[$block findInst $name] getMaster] getName]
    set file $::env(WORK_HOME)/../$partition/views/$partition.$corner.latency
    if {![file exists $file]} {
      utl::error FLW 952 "no insertion delay of $partition in $file"
    }
    set channel [open $file]
    set ::trim_insertion($name,$corner) [string trim [read $channel]]
    close $channel
  }
}

# a sample of the top's registers: a tap change moves them all alike
set ::trim_sample {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]] \
      && ![string match spare_* [$inst getName]]} {
    if {[$inst findITerm CLK] eq "NULL"} { continue }
    if {[incr index] % 8 == 0} {
      lappend ::trim_sample [$inst getName]/CLK
    }
  }
}

proc group_time {name corner} {
  if {$name ne "top"} {
    return [expr {[corner_arrival $name/clk $corner] + $::trim_insertion($name,$corner)}]
  }
  set total 0.0
  set count 0
  foreach pin $::trim_sample {
    set arrival [corner_arrival $pin $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

proc group_times {name} {
  estimate_parasitics -placement
  return [list [group_time $name slow] [group_time $name fast]]
}

proc all_times {} {
  estimate_parasitics -placement
  set times [dict create]
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_merge top} {
    dict set times $name [list [group_time $name slow] [group_time $name fast]]
  }
  return $times
}

proc lane_target {times} {
  set target {}
  foreach corner {0 1} {
    set sum 0.0
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
      set sum [expr {$sum + [lindex [dict get $times $name] $corner]}]
    }
    lappend target [expr {$sum / 4.0}]
  }
  return $target
}

proc tap_chain {tap} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set chain [list $inst]
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { break }
    set inst [$driver getInst]
    if {![string match clkbuf_delay_* [$inst getName]]} { break }
    lappend chain $inst
  }
  return $chain
}

proc flavour_master {inst flavour} {
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] "_$flavour" name
  return [[ord::get_db] findMaster $name]
}

proc flavour_of {inst} {
  regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

# one more delay buffer at the head of a tap's chain, and its removal
proc add_delay {tap flavour} {
  set block [ord::get_db_block]
  set head [lindex [tap_chain $tap] end]
  delay_tap [$head getName] 1
  set added [$block findInst clkbuf_delay_$::delay_index]
  $added swapMaster [flavour_master $added $flavour]
  return $added
}

proc remove_delay {added} {
  set block [ord::get_db_block]
  set in_net [[$added findITerm A] getNet]
  set out_net [[$added findITerm Y] getNet]
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $added} {
      $term disconnect
      $term connect $in_net
    }
  }
  odb::dbInst_destroy $added
  odb::dbNet_destroy $out_net
}

set flavours {L R SL}
set before_trim [all_times]
set target [lane_target $before_trim]
set trimmed 0
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_merge top} {
  set tap [dict get $::taps $name]
  lassign [dict get $before_trim $name] base_slow base_fast
  set chain [tap_chain $tap]
  set tap_inst [lindex $chain 0]
  set delays [lrange $chain 1 end]
  # effects of the tap's flavour, of one delay buffer's, and of an added one
  set effect [dict create]
  foreach flavour $flavours {
    set inst $tap_inst
    set old [$inst getMaster]
    if {$flavour eq [flavour_of $inst]} {
      dict set effect tap,$flavour {0.0 0.0}
      continue
    }
    $inst swapMaster [flavour_master $inst $flavour]
    lassign [group_times $name] slow fast
    dict set effect tap,$flavour [list [expr {$slow - $base_slow}] [expr {$fast - $base_fast}]]
    $inst swapMaster $old
  }
  if {[llength $delays]} {
    set inst [lindex $delays 0]
    set own [flavour_of $inst]
    set old [$inst getMaster]
    foreach flavour $flavours {
      if {$flavour eq $own} {
        dict set effect delay,$flavour {0.0 0.0}
        continue
      }
      $inst swapMaster [flavour_master $inst $flavour]
      lassign [group_times $name] slow fast
      dict set effect delay,$flavour [list [expr {$slow - $base_slow}] [expr {$fast - $base_fast}]]
      $inst swapMaster $old
    }
  }
  foreach flavour {L SL} {
    set added [add_delay $tap $flavour]
    lassign [group_times $name] slow fast
    dict set effect add,$flavour [list [expr {$slow - $base_slow}] [expr {$fast - $base_fast}]]
    remove_delay $added
  }
  # the chain's buffers are alike, so a combination is a flavour for the tap,
  # counts of each flavour among the present delay buffers, and added ones
  set chain_flavours [lmap inst $delays {flavour_of $inst}]
  set count [llength $delays]
  set best {}
  set best_cost 1e9
  foreach tap_flavour $flavours {
    for {set to_r 0} {$to_r <= $count} {incr to_r} {
      for {set to_sl 0} {$to_r + $to_sl <= $count} {incr to_sl} {
        for {set add_l 0} {$add_l <= 2} {incr add_l} {
          for {set add_sl 0} {$add_l + $add_sl <= 2} {incr add_sl} {
            # delay buffers are turned from their own flavour, all of which is
            # that of the first one here; mixed chains keep their own
            if {[llength [lsort -unique $chain_flavours]] > 1 && ($to_r || $to_sl)} { continue }
            set own [lindex $chain_flavours 0]
            if {$count && (($own eq "R" && $to_r) || ($own eq "SL" && $to_sl))} { continue }
            set shift [list 0.0 0.0]
            foreach corner {0 1} {
              set value [lindex [dict get $effect tap,$tap_flavour] $corner]
              if {$count} {
                set value [expr {$value + $to_r * [lindex [dict get $effect delay,R] $corner] \
                  + $to_sl * [lindex [dict get $effect delay,SL] $corner]}]
              }
              set value [expr {$value + $add_l * [lindex [dict get $effect add,L] $corner] \
                + $add_sl * [lindex [dict get $effect add,SL] $corner]}]
              lset shift $corner $value
            }
            set cost [expr {max(abs($base_slow + [lindex $shift 0] - [lindex $target 0]), \
              abs($base_fast + [lindex $shift 1] - [lindex $target 1]))}]
            # fewer changes win a tie within half a picosecond
            set changes [expr {($tap_flavour ne [flavour_of $tap_inst]) + $to_r + $to_sl + $add_l + $add_sl}]
            if {$cost < $best_cost - 0.5 || ($cost < $best_cost + 0.5 && $changes < [lindex $best 5])} {
              set best [list $tap_flavour $to_r $to_sl $add_l $add_sl $changes]
              set best_cost [expr {min($cost, $best_cost)}]
            }
          }
        }
      }
    }
  }
  lassign $best tap_flavour to_r to_sl add_l add_sl changes
  if {$changes == 0} { continue }
  if {$tap_flavour ne [flavour_of $tap_inst]} {
    $tap_inst swapMaster [flavour_master $tap_inst $tap_flavour]
  }
  foreach inst [lrange $delays 0 [expr {$to_r - 1}]] {
    $inst swapMaster [flavour_master $inst R]
  }
  foreach inst [lrange $delays $to_r [expr {$to_r + $to_sl - 1}]] {
    $inst swapMaster [flavour_master $inst SL]
  }
  for {set i 0} {$i < $add_l} {incr i} { add_delay $tap L }
  for {set i 0} {$i < $add_sl} {incr i} { add_delay $tap SL }
  incr trimmed $changes
  lassign [group_times $name] slow fast
  puts [format "cts: trim %s: tap %s, %d delay buffers to R and %d to SL, %d L and %d SL added; %.1f ps from the lanes at SS and %.1f at FF before, %.1f and %.1f after" \
    $name $tap_flavour $to_r $to_sl $add_l $add_sl [expr {$base_slow - [lindex $target 0]}] \
    [expr {$base_fast - [lindex $target 1]}] [expr {$slow - [lindex $target 0]}] [expr {$fast - [lindex $target 1]}]]
}

estimate_parasitics -placement
set arrivals [group_arrivals $insertion]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "cts: after %d trims, register groups at %s, spread %.1f ps" $trimmed \
  [join [lmap {name time} $arrivals {format "%s %.1f" $name $time}] ", "] $spread]
set after_trim [all_times]
set fast_times [lmap name [dict keys $after_trim] {lindex [dict get $after_trim $name] 1}]
puts [format "cts: at FF, register groups at %s, spread %.1f ps" \
  [join [lmap name [dict keys $after_trim] {format "%s %.1f" $name [lindex [dict get $after_trim $name] 1]}] ", "] \
  [expr {[tcl::mathfunc::max {*}$fast_times] - [tcl::mathfunc::min {*}$fast_times]}]]
if {$spread > 15.0} {
  utl::warn FLW 951 [format "register groups spread over %.1f ps, more than 15 ps" $spread]
}
global_connect
detailed_placement
estimate_parasitics -placement
