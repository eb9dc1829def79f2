source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]

proc slack_summary {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

read_spef $::env(RESULTS_DIR)/6_0_base.spef
slack_summary base

# router violations of the base, which the change leaves as they are
proc violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  foreach {all type sources box} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend found "$type | $sources | $box"
  }
  return $found
}
drt::check_drc -output_file $::env(REPORTS_DIR)/6_0_base_drc.rpt -marker_name eco_base
odb::dbMarkerCategory_destroy [[ord::get_db_block] findMarkerCategory eco_base]
set base_violations [violations $::env(REPORTS_DIR)/6_0_base_drc.rpt]
puts "eco: [llength $base_violations] router violations in the base"
foreach violation $base_violations {
  puts "eco:   $violation"
}

set block [ord::get_db_block]
set register_name {u_loop.depth_error1$_DFF_P_}
set register [$block findInst $register_name]
if {$register eq "NULL"} {
  error "eco: no register $register_name"
}

# depth and step fields of the first context register (context_t)
set depth_lsb 53
set step_lsb 102
set field_width 5

proc context_flop {bit} {
  set inst [[ord::get_db_block] findInst "u_loop.context0\\\[$bit\\\]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "eco: no register u_loop.context0\[$bit\]"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The old compare must read exactly the depth and step bits, or the field
# positions above no longer match the netlist.
proc cone_registers {net} {
  set seen [dict create]
  set registers [dict create]
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    set driver [driver_of $net]
    if {$driver eq ""} { continue }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $registers]]
}

set signals [dict create]
set flops {}
for {set k 0} {$k < $field_width} {incr k} {
  foreach {field lsb} [list depth $depth_lsb step $step_lsb] {
    set flop [context_flop [expr {$lsb + $k}]]
    dict set signals ${field}${k}_n [[$flop findITerm QN] getNet]
    lappend flops $flop
  }
}
set old [[$register findITerm D] getNet]
dict set signals error_old $old

set expected [lsort [lmap flop $flops {$flop getName}]]
set found [cone_registers $old]
if {$found ne $expected} {
  error "eco: the old depth check reads $found"
}

# the patch, new = old & (depth != 0 | step > 16), on spare masters
set patch {
  depth_any_01  NAND2x1 {depth0_n depth1_n}
  depth_any_23  NAND2x1 {depth2_n depth3_n}
  depth_none_03 NOR2x1  {depth_any_01 depth_any_23}
  depth_nonzero NAND2x1 {depth_none_03 depth4_n}
  step_any_01   NAND2x1 {step0_n step1_n}
  step_any_23   NAND2x1 {step2_n step3_n}
  step_none_03  NOR2x1  {step_any_01 step_any_23}
  step_over_16  NOR2x1  {step_none_03 step4_n}
  limit_off     NOR2x1  {depth_nonzero step_over_16}
  error_old_n   INVx1   {error_old}
  depth_error   NOR2x1  {error_old_n limit_off}
}

# free spares: every input on a tie cell's net, the output unloaded
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  return [string match TIE* [[[$driver getInst] getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tie net with wire above the change's top layer can lose a jumper there
# when one of its spares is taken, so such spares come last.
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
proc reaches_above {net top_level} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} { return 1 }
  }
  return 0
}

set free [dict create]
set tied_high [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  incr spare_count
  set master [[$inst getMaster] getName]
  set usable 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![tied $iterm]} {
        set usable 0
      } elseif {[reaches_above [$iterm getNet] $top_level]} {
        dict set tied_high $inst 1
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1} { set usable 0 }
    }
  }
  if {$usable && ![string match TIE* $master]} {
    dict lappend free $master $inst
  }
}
puts "eco: $spare_count spare cells, [llength [concat {*}[dict values $free]]] free gates,\
  [dict size $tied_high] of them on tie nets above $::env(ECO_TOP_LAYER)"

# Gates are placed from the register back. Each takes the nearest free
# spare of its master to the mean of its reader (the register or a spare
# already taken) and its sources, a source being a flop or the mean of the
# flops behind a gate.
proc mean {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

set anchor [dict create]
foreach {name net} $signals {
  dict set anchor $name [center [[driver_of $net] getInst]]
}
set reader [dict create]
foreach {gate kind inputs} $patch {
  dict set anchor $gate [mean [lmap input $inputs {dict get $anchor $input}]]
  foreach input $inputs {
    dict set reader $input $gate
  }
}

set placed [dict create]
set used {}
foreach {inputs kind gate} [lreverse $patch] {
  if {[dict exists $reader $gate]} {
    set sink [center [dict get $placed [dict get $reader $gate]]]
  } else {
    set sink [center $register]
  }
  lassign [mean [concat [list $sink] [lmap input $inputs {dict get $anchor $input}]]] x y
  set best ""
  foreach master [dict keys $free] {
    if {![string match ${kind}_* $master]} { continue }
    foreach inst [dict get $free $master] {
      lassign [center $inst] sx sy
      set late [dict exists $tied_high $inst]
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $late < $best_late || ($late == $best_late && $distance < $best_distance)} {
        set best $inst
        set best_master $master
        set best_late $late
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind left for $gate"
  }
  dict set free $best_master [lsearch -all -inline -not -exact [dict get $free $best_master] $best]
  dict set placed $gate $best
  set used [linsert $used 0 [list $gate $best $inputs]]
}

# rewire
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
set grown [dict create]
set kept [dict create]
global_route -start_incremental

foreach entry $used {
  lassign $entry gate inst inputs
  $inst setDoNotTouch 0
  set pins [lsort [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    [$iterm getMTerm] getName
  }]]
  foreach pin $pins input $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    dict set touched [$tie getName] $tie
    if {[$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
      dict set kept $tie 1
    }
    $iterm disconnect
    if {![dict exists $signals $input]} {
      dict set signals $input [odb::dbNet_create $block eco_$input]
    }
    $iterm connect [dict get $signals $input]
    dict set grown [dict get $signals $input] 1
  }
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    set stub [$output getNet]
    $stub setDoNotTouch 0
    $output disconnect
    if {[llength [$stub getITerms]] == 0 && [llength [$stub getBTerms]] == 0} {
      odb::dbNet_destroy $stub
    }
  }
  if {![dict exists $signals $gate]} {
    dict set signals $gate [odb::dbNet_create $block eco_$gate]
  }
  $output connect [dict get $signals $gate]
  $inst setDoNotTouch 1
  lassign [center $inst] x y
  puts [format "eco: %-14s %-24s %-20s at %.3f %.3f, inputs %s" $gate [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inputs]
}
foreach net [dict keys $kept] {
  $net setDoNotTouch 1
}
set d_pin [$register findITerm D]
$d_pin disconnect
$d_pin connect [dict get $signals depth_error]
dict set touched [$old getName] $old

# Nets that lose a pin (the tie nets, the old compare's output) are routed
# anew. Nets that only gain a load keep their wires and get a branch, since
# the step's top bit runs on M5, whose shapes the change keeps.
set routed [dict create]
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed [$net getName] $net
}
foreach net [concat [dict keys $grown] [list [dict get $signals depth_error]]] {
  dict set routed [$net getName] $net
}
puts "eco: [dict size $routed] nets routed: [lsort [dict keys $routed]]"

# the change's global routes stay below M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -end_incremental

# The detailed router moves other wires to make way, M5 and M6 too, and
# neither a fixed wire type nor dont_touch stops it. Every other net is
# therefore special while the change routes, with its shapes as special
# wires, and gets its own wire back after.
set held [dict create]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set shapes {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend shapes [list $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  $wire detach
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    odb::dbSBox_create $special {*}$entry NONE
  }
  dict set held $net $wire
}
puts "eco: [dict size $held] nets held"

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
if {![design_is_routed]} {
  error "eco: unrouted nets left"
}
set new_violations {}
foreach violation [violations $::env(REPORTS_DIR)/6_0_eco_drc.rpt] {
  if {$violation ni $base_violations} {
    lappend new_violations $violation
  }
}
if {[llength $new_violations]} {
  error "eco: [llength $new_violations] router violations beyond the base's, see 6_0_eco_drc.rpt"
}

# spares taken and left
set report [open $::env(REPORTS_DIR)/6_0_eco_spares.rpt w]
puts $report "gate\tspare\tmaster"
foreach entry $used {
  lassign $entry gate inst
  puts $report "$gate\t[$inst getName]\t[[$inst getMaster] getName]"
}
puts $report "\nmaster\tfree after the change"
foreach master [lsort [dict keys $free]] {
  puts $report "$master\t[llength [dict get $free $master]]"
}
close $report

# timing of the changed paths on extracted wires
set spef $::env(RESULTS_DIR)/6_0_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set endpoint [get_pins "$register_name/D"]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -to $endpoint -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -corner $corner -path_delay min -to $endpoint -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
slack_summary change

# the changed paths keep the margins of the routed level's own ECO
set setup [get_property $endpoint slack_max]
set hold [get_property $endpoint slack_min]
puts [format "eco: changed paths setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
  error "eco: the changed paths miss the margins of $::env(ECO_SETUP_MARGIN) ps (setup) and $::env(ECO_HOLD_MARGIN) ps (hold)"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
