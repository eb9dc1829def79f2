source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set vt [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set buffer_leaf [$db findMaster BUFx4_ASAP7_75t_$vt]
set buffer_trunk [$db findMaster BUFx8_ASAP7_75t_$vt]
set buffer_port [$db findMaster BUFx2_ASAP7_75t_$vt]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc add_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# chains of this level and their ports
switch $level {
  parser_lane { set chains 16; set first_port 0 }
  parser_merge { set chains 8; set first_port 0 }
  parser { set chains 8; set first_port 72 }
}

# scan flops of this level, outside the partitions and memories; spare
# flops stay out of the chains until an ECO takes one
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { continue }
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count == 0} {
  utl::error FLW 941 "no scan flops"
}

# A synchronizer's first stage takes rst_n at its D pin. It goes right
# before the flop that its output reaches, so that it never ends a chain and
# its output feeds that second stage alone.
set rst_net [[$block findBTerm rst_n] getNet]
set rst_nets [list $rst_net]
if {$rst_net ne "NULL"} {
  # the port's buffer (a hold cell at first) stands between rst_n and the
  # first stage
  for {set index 0} {$index < [llength $rst_nets]} {incr index} {
    foreach iterm [[lindex $rst_nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend rst_nets [$term getNet] }
        }
      }
    }
  }
}
set first_stages [dict create]
foreach flop $flops {
  if {$rst_net ne "NULL" && [lsearch -exact $rst_nets [[$flop findITerm D] getNet]] >= 0} {
    # Breadth first through the logic behind it. Following a single path,
    # four cells deep, found none in the merge once the repair had split its
    # output into two inverters and put an AND2 and two inverters ahead of
    # the next flop.
    set reached ""
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 6 && $reached eq ""} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || $reached ne ""} { continue }
          set inst [$iterm getInst]
          if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            set reached $inst
          } elseif {![[$inst getMaster] isSequential]} {
            foreach term [$inst getITerms] {
              if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
            }
          }
        }
      }
      set nets $next
    }
    if {$reached eq ""} {
      utl::error FLW 942 "no second stage behind [$flop getName]"
    }
    dict set first_stages $flop $reached
    puts "scan: synchronizer [$flop getName] goes right before [$reached getName]"
  }
}

# The flops are cut into column strips of equal count, west to east, one a
# chain. A chain runs down the west half of its strip and back up the east
# half, from the edge that holds the scan pins, in bins of four rows.
set die [$block getDieArea]
set pin_y 0
for {set i 0} {$i < $chains} {incr i} {
  set pin_y [expr {$pin_y + [lindex [centre [$block findBTerm "scan_in\[[expr {$first_port + $i}]\]"]] 1]}]
}
set pin_y [expr {$pin_y / $chains}]
set from_north [expr {$pin_y > ([$die yMin] + [$die yMax]) / 2}]
set bin [expr {round(4 * 0.27 * [$block getDbUnitsPerMicron])}]

set placed {}
foreach flop $flops {
  if {[dict exists $first_stages $flop]} { continue }
  lassign [centre $flop] x y
  lappend placed [list $flop $x $y]
}

# The ports of the chains go to the strips in order of their own x.
set ins {}
for {set i 0} {$i < $chains} {incr i} {
  set port [expr {$first_port + $i}]
  lappend ins [list $port [lindex [centre [$block findBTerm "scan_in\[$port\]"]] 0]]
}
set ins [lsort -integer -index 1 $ins]

# Each chain starts and ends on the flop nearest to its scan pin, because
# the ports keep only a quarter of the period inside the level. The hops from
# there to the strip are flop to flop.
proc take_nearest {pin} {
  lassign [centre $pin] px py
  set best -1
  set best_distance 0
  set index 0
  foreach item $::placed {
    lassign $item flop x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $::placed $best 0]
  set ::placed [lreplace $::placed $best $best]
  return $flop
}
set heads {}
set tails {}
foreach item $ins {
  set port [lindex $item 0]
  lappend heads [take_nearest [$block findBTerm "scan_in\[$port\]"]]
  lappend tails [take_nearest [$block findBTerm "scan_out\[$port\]"]]
}
set placed [lsort -integer -index 1 $placed]
set total [llength $placed]
set strips {}
for {set i 0} {$i < $chains} {incr i} {
  set from [expr {($i * $total) / $chains}]
  set to [expr {(($i + 1) * $total) / $chains - 1}]
  lappend strips [lrange $placed $from $to]
}

proc serpentine {members descending} {
  set keyed {}
  foreach member $members {
    lassign $member flop x y
    set row [expr {$y / $::bin}]
    lappend keyed [list $flop $x $row]
  }
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 2}]]
  if {$descending} {
    set rows [lreverse $rows]
  }
  set by_row [dict create]
  foreach item $keyed {
    dict lappend by_row [lindex $item 2] $item
  }
  set order {}
  set east 0
  foreach row $rows {
    set items [lsort -integer -index 1 [dict get $by_row $row]]
    if {$east} {
      set items [lreverse $items]
    }
    set east [expr {!$east}]
    foreach item $items {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Within a strip, the registers of one clock gate, or of the free clock,
# follow one another. Links between two gated subtrees saw up to 30 ps of
# skew at FF, and most of them took a hold buffer.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set orders {}
set groups_total 0
foreach strip $strips {
  set groups [dict create]
  foreach member $strip {
    dict lappend groups [clock_group [lindex $member 0]] $member
  }
  set keyed {}
  dict for {group members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
    lappend keyed [list $members $mean]
  }
  set keyed [lsort -real -index 1 [expr {$from_north ? "-decreasing" : "-increasing"}] $keyed]
  set order {}
  set descending $from_north
  foreach item $keyed {
    set order [concat $order [serpentine [lindex $item 0] $descending]]
    set descending [expr {!$descending}]
  }
  lappend orders $order
  incr groups_total [dict size $groups]
}
puts "scan: $groups_total clock groups over $chains strips"
for {set i 0} {$i < $chains} {incr i} {
  lset orders $i [concat [list [lindex $heads $i]] [lindex $orders $i] [list [lindex $tails $i]]]
}

dict for {first second} $first_stages {
  for {set i 0} {$i < $chains} {incr i} {
    set position [lsearch -exact [lindex $orders $i] $second]
    if {$position >= 0} {
      lset orders $i [linsert [lindex $orders $i] $position $first]
      break
    }
  }
}

# stitch: SI off the D net, onto the scan input or the previous flop's QN
set rows {}
set longest 0
set shortest $count
for {set i 0} {$i < $chains} {incr i} {
  set port [lindex [lindex $ins $i] 0]
  set order [lindex $orders $i]
  set previous [port_net "scan_in\[$port\]"]
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    lappend rows [list [$flop getName] $port $position [expr {$position % 2}]]
    set previous [[$flop findITerm QN] getNet]
    incr position
  }
  set longest [expr {max($longest, $position)}]
  set shortest [expr {min($shortest, $position)}]

  # The scan output is driven by a buffer that the netlist tied low. Its
  # input now takes the last QN; a port without such a buffer gets one.
  set out_net [port_net "scan_out\[$port\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set inputs {}
  if {$driver ne ""} {
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  }
  if {$driver ne "" && [llength $inputs] == 1 && [string match BUF* [[$driver getMaster] getName]]} {
    set input [lindex $inputs 0]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      foreach term [$driver getITerms] {
        if {[$term isOutputSignal]} { $term disconnect }
      }
    }
    lassign [centre [$block findBTerm "scan_out\[$port\]"]] x y
    set buffer [add_buffer $buffer_port scan_out_buffer_$port $x $y]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  lappend rows [list "scan_out\[$port\]" $port $position [expr {$position % 2}]]
}
puts "scan: $count flops in $chains chains of $shortest to $longest"

# Tie cells left without a load are removed.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set net [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
}

# scan_en tree: the SE pins are split in halves along the longer side of
# their box until a group has at most 24, each group gets a buffer at its
# centre, and the buffers are grouped the same way, 12 to a driver, up to
# the port.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set enable_net [port_net scan_en]
set sinks {}
foreach flop $flops {
  set se [$flop findITerm SE]
  lassign [centre $flop] x y
  lappend sinks [list $se $x $y]
}
set level_index 0
set limit 24
set created 0
while {[llength $sinks] > 1} {
  set next {}
  set group_index 0
  foreach group [split_groups $sinks $limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    set master [expr {$level_index == 0 ? $buffer_leaf : $buffer_trunk}]
    set buffer [add_buffer $master scan_en_buffer_${level_index}_$group_index $x $y]
    set net [odb::dbNet_create $block scan_en_${level_index}_$group_index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr created
  }
  set sinks $next
  set limit 12
  incr level_index
}
[lindex [lindex $sinks 0] 0] connect $enable_net
puts "scan: scan_en tree of $created buffers in $level_index levels"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement -verbose

# chain list
file mkdir [file dirname $::env(SCAN_CHAINS)]
set channel [open $::env(SCAN_CHAINS) w]
puts $channel "# generated by flow/scripts/scan_stitch.tcl from the placed $level, do not edit"
puts $channel "instance\tchain\tposition\tinverted"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

orfs_write_db $::env(RESULTS_DIR)/3_7_scan.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_7_scan.sdc
