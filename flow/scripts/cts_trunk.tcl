# Top only. The clock runs from the west pin along the channel between the
# lane row and the north band to the middle of the die, and from there as an
# H to the partitions: one branch a side for each pair of lanes, a tap at
# each partition's clock pin, and a root for the top's own registers.
# Repeaters stand at most 90 um apart.
#
# The trunk starts with a repeater at the clock pin, and every branch with a
# buffer of its own at the middle. The die pin's driver (a BUFx4 in the
# constraints) gave 50 to 60 ps of slew at SS over 76 to 92 um of wire to the
# first repeater. With the first repeaters of both branches and the root's
# delay chain 76 to 113 um away on the middle repeater's net, their inputs
# read 57 to 70 ps.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set trunk_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set ::delay_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_merge}

set lane_top 0
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane_top [expr {max($lane_top, [[[$block findInst $name] getBBox] yMax])}]
}
set band_bottom [[[$block findInst u_merge] getBBox] yMin]
set channel_y [expr {($lane_top + $band_bottom) / 2}]
set die [$block getDieArea]
set ::step [expr {90 * [$block getDbUnitsPerMicron]}]

proc add_cell {master name x y input_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# repeaters from x0 on, and up to x1 unless a tap stands there
proc repeat_to {name input x0 x1 y master {to_end 1}} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($::step))))}]
  for {set k 0} {$k < $count + $to_end} {incr k} {
    set x [expr {round($x0 + $k * ($x1 - $x0) / double($count))}]
    set input [add_cell $master ${name}_$k $x $y $input]
  }
  return $input
}

proc pin_x {name} {
  set box [[[ord::get_db_block] findInst $name] findITerm clk]
  set box [$box getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# sinks of the top, off the port's net
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ni $partitions} {
    lappend top_sinks $iterm
  }
}

# trunk from the pin to the middle, and the branches of the H
set port_box [[$block findBTerm clk] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_net [repeat_to clkbuf_trunk $clock_net [$port_box xMax] $middle $channel_y $trunk_buffer]
set west_x [expr {([pin_x u_lane0] + [pin_x u_lane1]) / 2}]
set east_x [expr {([pin_x u_lane2] + [pin_x u_lane3]) / 2}]
set west_net [repeat_to clkbuf_west $centre_net $middle $west_x $channel_y $trunk_buffer]
set east_net [repeat_to clkbuf_east $centre_net $middle $east_x $channel_y $trunk_buffer]
set feeds [dict create u_lane0 $west_net u_lane1 $west_net u_lane2 $east_net u_lane3 $east_net u_merge $centre_net]

# a tap for each partition, beside its clock pin
set ::taps [dict create]
foreach name $partitions {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  $pin disconnect
  set net [add_cell $trunk_buffer clkbuf_tap_$name $x $channel_y [dict get $feeds $name]]
  $pin connect $net
  dict set ::taps $name clkbuf_tap_$name
}

# root of the top's own tree, under the middle of its registers
set x 0
foreach iterm $top_sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
}
set x [expr {round($x / max(1, [llength $top_sinks]))}]
set root_feed [repeat_to clkbuf_root $centre_net $middle $x $channel_y $trunk_buffer 0]
set ::top_root_net [add_cell $trunk_buffer clkbuf_tap_top $x $channel_y $root_feed]
dict set ::taps top clkbuf_tap_top
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $::top_root_net
}
set ::memory_clock_root $::top_root_net

# the tree is built below the root and behind the top's clock gates only
set tree_nets [list [$::top_root_net getName]]
foreach iterm [$::top_root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST)]
puts "cts: trunk and H to x [expr {$middle / 1000.0}], branches to [expr {$west_x / 1000.0}] and [expr {$east_x / 1000.0}], [llength $top_sinks] top sinks under clkbuf_tap_top, tree on [llength $tree_nets] nets"
global_connect
