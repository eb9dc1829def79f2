read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set ::failures 0

# Placed utilization may stand this far from the target, in points: the
# outline is sized for the scan netlist, and taps and repair buffers come on
# top of it.
set utilization_tolerance 6.0
set channel_limit 12.0
set chain_limit 1600

proc result {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Spare cells and their tie cells are placed under one name prefix. They
# count as cells for area and keep-outs, but never as flops of the design.
set spare_prefix spare_
set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[string match ${spare_prefix}* [$inst getName]]} {
      lappend spares $inst
    }
  }
}

# utilization of a partition
set used 0.0
set spare_area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "INFO spares: %d cells of %.1f um2, utilization %.2f%% with them and %.2f%% without" \
  [llength $spares] $spare_area $utilization [expr {100.0 * ($used - $spare_area) / $core_area}]]
if {$level eq "parser"} {
  puts [format "INFO utilization of the top's core %.1f%%, not held to the partitions' target" $utilization]
} elseif {[info exists ::env(CHECK_ROUTED)]} {
  # clock trees, hold buffers and repairs add cells after the floorplan
  puts [format "SKIP utilization %.1f%% of the routed layout: the 63%% target is judged on the placed layout" $utilization]
} else {
  result [expr {abs($utilization - $::env(FLOORPLAN_UTILIZATION)) <= $utilization_tolerance}] \
    [format "utilization %.1f%% against %s%% +- %.1f" $utilization $::env(FLOORPLAN_UTILIZATION) $utilization_tolerance]
}

# routing layers
set top_layer [expr {$level eq "parser" ? "M7" : "M6"}]
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "highest routing layer $::env(MAX_ROUTING_LAYER), $top_layer wanted"

# macros: orientation, grid, keep-outs
set site [um [[lindex [$block getRows] 0] getSpacing]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set keepouts {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  result [expr {[lsearch {R0 MY} [$macro getOrient]] >= 0}] "$name orientation [$macro getOrient]"
  set x [expr {[um [$box xMin]] - [um [$core xMin]]}]
  set y [expr {[um [$box yMin]] - [um [$core yMin]]}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[[$macro getMaster] getName] in {parser_lane parser_merge}} {
    # a partition sits where its pins meet the top's tracks, off the rows
    result $inside "$name inside the core"
  } else {
    set on_grid [expr {abs($x / $site - round($x / $site)) < 1e-3 && abs($y / $row_height - round($y / $row_height)) < 1e-3}]
    result [expr {$on_grid && $inside}] "$name inside the core and on the placement grid"
  }
  set margin [expr {round($halo * $::dbu)}]
  lappend keepouts [list $macro [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set intruders 0
foreach keepout $keepouts {
  lassign $keepout owner x0 y0 x1 y1
  foreach macro $macros {
    if {$macro ne $owner && [overlaps [$macro getBBox] $x0 $y0 $x1 $y1]} {
      puts "  [$macro getName] in the keep-out of [$owner getName]"
      incr intruders
    }
  }
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "macro keep-outs of $halo um free ($intruders intruders)"

# pins by edge
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc centre_x {bterm} {
  set box [$bterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc wanted_edge {level name} {
  switch $level {
    parser_lane {
      if {[string match hdr_* $name]} { return south }
      return north
    }
    parser_merge {
      if {[string match lane0_* $name]} { return west }
      if {[string match lane3_* $name]} { return east }
      if {[string match vec_* $name]} { return north }
      return south
    }
    parser {
      if {[string match hdr* $name]} { return south }
      if {[string match vec_* $name]} { return north }
      return west
    }
  }
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set name [$bterm getName]
  if {[edge_of $bterm] ne [wanted_edge $level $name]} {
    lappend misplaced "$name ([edge_of $bterm], not [wanted_edge $level $name])"
  }
}
result [expr {[llength $misplaced] == 0}] "every pin on its edge ([llength $misplaced] misplaced)"
foreach item [lrange $misplaced 0 9] {
  puts "  $item"
}

switch $level {
  parser_lane {
    set clock [$block findBTerm clk]
    result [expr {abs([centre_x $clock] - $die_width / 2) <= 1.0}] \
      [format "clk at %.2f um, the middle of the north edge" [centre_x $clock]]
  }
  parser_merge {
    set clock [$block findBTerm clk]
    result [expr {abs([centre_x $clock] - $die_width / 2) <= 1.0}] \
      [format "clk at %.2f um, the middle of the south edge" [centre_x $clock]]
    set lane1_start $die_width
    foreach bterm [$block getBTerms] {
      if {[string match lane1_* [$bterm getName]]} {
        set lane1_start [expr {min($lane1_start, [centre_x $bterm])}]
      }
    }
    set late {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern {cfg_* bist_* scan_* free_* test_mode rst_n} {
        if {[string match $pattern $name] && [centre_x $bterm] >= $lane1_start} {
          lappend late $name
        }
      }
    }
    result [expr {[llength $late] == 0}] "configuration, test and free pins at the west end of the south edge"
  }
  parser {
    # partitions in their rows, channels between them
    set lanes {}
    for {set i 0} {$i < 4} {incr i} {
      lappend lanes [$block findInst u_lane$i]
    }
    set merge [$block findInst u_merge]
    for {set i 0} {$i < 3} {incr i} {
      set gap [um [expr {[[[lindex $lanes [expr {$i + 1}]] getBBox] xMin] - [[[lindex $lanes $i] getBBox] xMax]}]]
      result [expr {$gap > 0 && $gap <= $channel_limit}] [format "channel between u_lane%d and u_lane%d %.2f um" $i [expr {$i + 1}] $gap]
    }
    set lane_top 0
    foreach lane $lanes {
      set lane_top [expr {max($lane_top, [[$lane getBBox] yMax])}]
    }
    set gap [um [expr {[[$merge getBBox] yMin] - $lane_top}]]
    result [expr {$gap > 0 && $gap <= $channel_limit}] [format "channel between the lanes and u_merge %.2f um" $gap]
    result [expr {abs($die_width / $die_height - 2.0) < 0.01}] [format "die %.2f x %.2f um, 2:1" $die_width $die_height]
    # port rows between the die's edge and the partitions; place_macro may
    # move a partition by a track or two
    set rows $::env(PORT_ROWS_HEIGHT)
    set above [expr {[um [[[lindex $lanes 0] getBBox] yMin]] - [um [$core yMin]]}]
    result [expr {abs($above - $rows) <= 0.5}] [format "port rows under the lanes, %.3f um (%.2f planned)" $above $rows]
    set below [um [expr {[$core yMax] - [[$merge getBBox] yMax]}]]
    result [expr {abs($below - $rows) <= 0.5}] [format "port rows over u_merge, %.3f um (%.2f planned)" $below $rows]

    # every header and vector pin meets one buffer in the port rows, within
    # a few sites of the pin's own x
    set unbuffered {}
    set far {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match hdr* $name] && ![string match vec_* $name]} {
        continue
      }
      set iterms [[$bterm getNet] getITerms]
      set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
      if {$inst eq "" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend unbuffered $name
        continue
      }
      set box [$inst getBBox]
      set dx [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - [centre_x $bterm])}]
      set y [um [$box yMin]]
      set in_rows [expr {$y < [um [$core yMin]] + $rows || $y >= [um [$core yMax]] - $rows}]
      if {!$in_rows || $dx > 5.0} {
        lappend far [format "%s (%s %.2f um across)" $name [$inst getName] $dx]
      }
    }
    result [expr {[llength $unbuffered] == 0}] "header and vector pins each on one buffer ([llength $unbuffered] not: [lrange $unbuffered 0 5])"
    result [expr {[llength $far] == 0}] "their buffers in the port rows within 5 um of the pin ([llength $far] not: [lrange $far 0 5])"

    # each stream under its own lane
    set strays 0
    foreach bterm [$block getBTerms] {
      if {[regexp {^hdr(\d)_} [$bterm getName] -> i]} {
        set box [[lindex $lanes $i] getBBox]
        set x [centre_x $bterm]
        if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} {
          incr strays
        }
      }
    }
    result [expr {$strays == 0}] "header pins under their lanes ($strays astray)"

    # die pins, and the vector buses of lanes 1 and 2, meet their partition
    # pins in a straight line
    set bent 0
    set straight 0
    foreach net [$block getNets] {
      set xs {}
      set middle_lane 0
      set edge_pin 0
      foreach bterm [$net getBTerms] {
        lappend xs [centre_x $bterm]
        if {[string match hdr* [$bterm getName]] || [string match vec_* [$bterm getName]]} {
          set edge_pin 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match parser_* [[$inst getMaster] getName]]} {
          set xs {}
          break
        }
        set box [$iterm getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$inst getName] in {u_lane1 u_lane2}} {
          set middle_lane 1
        }
      }
      if {[llength $xs] != 2 || !($edge_pin || ([llength [$net getBTerms]] == 0 && $middle_lane))} {
        continue
      }
      incr straight
      if {abs([lindex $xs 0] - [lindex $xs 1]) > 0.001} {
        if {$bent < 10} {
          puts "  [$net getName] from x [format %.3f [lindex $xs 0]] to [format %.3f [lindex $xs 1]]"
        }
        incr bent
      }
    }
    result [expr {$bent == 0}] "$straight direct pin-to-pin nets in a straight line ($bent bent)"
  }
}

# Scan chains, once stitched. Until then SI is fed from where D is.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      return [list block $inst]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return [list logic $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none ""]
}

set scan_flops {}
set plain_flops {}
set spare_flops {}
set sources [dict create]
set spare_sources [dict create]
foreach cell $cells {
  set master [$cell getMaster]
  set si [$cell findITerm SI]
  set spare [string match ${spare_prefix}* [$cell getName]]
  if {$si eq "NULL"} {
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![string match *TAP* [$master getName]]} {
      if {$spare} {
        lappend spare_flops $cell
      } else {
        lappend plain_flops $cell
      }
    }
    continue
  }
  if {$spare} {
    lappend spare_flops $cell
    if {[$si getNet] ne "NULL" && [$si getNet] ne [[$cell findITerm D] getNet]} {
      dict set spare_sources $cell [source_of $si]
    }
    continue
  }
  lappend scan_flops $cell
  if {[$si getNet] ne [[$cell findITerm D] getNet]} {
    dict set sources $cell [source_of $si]
  }
}
set spare_flop_names {}
foreach flop $spare_flops {
  lappend spare_flop_names [$flop getName]
}
set stitched_inputs 0
dict for {flop source} $sources {
  if {[lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]} {
    incr stitched_inputs
  }
}
if {$stitched_inputs == 0} {
  puts "INFO scan: [llength $scan_flops] scan flops, chains not stitched yet, [llength $spare_flops] spare flops apart"
} else {
  # a scan output port and the flop or partition pin that drives it
  proc port_source {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL"} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          return [list block $inst [[$iterm getMTerm] getName]]
        }
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            return [source_of $term]
          }
        }
      }
    }
    return [list none ""]
  }

  set own_ports [expr {$level eq "parser" ? {72 79} : {0 999}}]
  proc own_port {name} {
    lassign $::own_ports low high
    return [expr {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> index] && $index >= $low && $index <= $high}]
  }

  set previous [dict create]
  set heads {}
  set strays 0
  dict for {flop source} $sources {
    lassign $source kind from
    if {$kind eq "flop"} {
      dict set previous $flop $from
    } elseif {$kind eq "port" && [own_port $from]} {
      lappend heads $flop
    } else {
      puts "  [$flop getName] takes its scan input from $kind [expr {$kind eq "logic" || $kind eq "block" ? [$from getName] : $from}]"
      incr strays
    }
  }
  set next [dict create]
  dict for {flop from} $previous {
    dict set next $from $flop
  }

  # every chain from its own scan input to its own scan output
  set tails [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_out* $name] && [own_port $name]} {
      lassign [port_source $bterm] kind from
      if {$kind eq "flop"} {
        dict set tails $from $name
      }
    }
  }
  set longest 0
  set shortest -1
  set stitched 0
  set open_ends 0
  foreach head $heads {
    set length 1
    set flop $head
    while {[dict exists $next $flop] && $length <= $chain_limit + 1} {
      set flop [dict get $next $flop]
      incr length
    }
    if {![dict exists $tails $flop]} {
      puts "  the chain from [$head getName] ends on [$flop getName], which drives no scan output of $level"
      incr open_ends
    }
    incr stitched $length
    set longest [expr {max($longest, $length)}]
    set shortest [expr {$shortest < 0 ? $length : min($shortest, $length)}]
  }
  set outside [expr {[llength $scan_flops] - $stitched + [llength $plain_flops]}]
  result [expr {$outside == 0}] "scan: every flop in a chain ($outside outside, [llength $plain_flops] without a scan input)"

  # A spare flop in a chain, or one that feeds a chain, has been stitched
  # although no change uses it.
  set chained {}
  dict for {flop source} $spare_sources {
    if {[lindex $source 0] eq "flop" || ([lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]])} {
      lappend chained [$flop getName]
    }
  }
  dict for {flop source} $sources {
    if {[lindex $source 0] eq "flop" && [[lindex $source 1] getName] in $spare_flop_names} {
      lappend chained [[lindex $source 1] getName]
    }
  }
  set chained [lsort -unique $chained]
  result [expr {[llength $chained] == 0}] \
    "scan: [llength $spare_flops] spare flops apart, none in a chain ([llength $chained] in one[expr {[llength $chained] ? ": [lrange $chained 0 4]" : ""}])"
  result [expr {$longest <= $chain_limit}] "scan: [llength $heads] chains of $shortest to $longest flops, at most $chain_limit"
  result [expr {$strays == 0 && $open_ends == 0}] "scan: every chain within $level, from its scan input to its scan output ($strays entries and $open_ends ends elsewhere)"

  if {$level eq "parser"} {
    # a partition's scan pins meet top ports through buffers only
    set crossing 0
    foreach inst $macros {
      foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[string match scan_in* $pin]} {
          lassign [source_of $term] kind from
          if {$kind ne "port" || [own_port $from]} {
            incr crossing
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match scan_out* $name] && ![own_port $name]} {
        lassign [port_source $bterm] kind from
        if {$kind ne "block"} {
          incr crossing
        }
      }
    }
    result [expr {$crossing == 0}] "scan: partition chains meet the top's ports alone ($crossing pins elsewhere)"
  }
}

if {$::failures} {
  puts "$level: $::failures checks failed"
  exit 1
}
puts "$level: every check passed"
