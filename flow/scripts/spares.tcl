# the top's die pin buffers take their places in the port rows first
if {[env_var_exists_and_non_empty PORT_BUFFERS_TCL]} {
  source $::env(PORT_BUFFERS_TCL)
}

source $::env(FLOW_SCRIPTS)/plan.tcl

# This file is sourced inside a proc of the flow, so the state that the
# procs below share is global.
set db [ord::get_db]
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set ::core [$block getCoreArea]
set ::row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

# a group's masters, west to east, and its width
proc read_group {spec} {
  set masters {}
  set width 0
  foreach {name count} $spec {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 960 "no spare master $name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
      incr width [$master getWidth]
    }
  }
  return [list $masters $width]
}
lassign [read_group $::env(SPARE_GROUP)] group ::group_width

# Where the reach sets the count, a smaller group can keep it (the top's
# port rows and channels), beside a few whole groups.
set reach_group $group
set reach_width $::group_width
if {[env_var_exists_and_non_empty SPARE_REACH_GROUP]} {
  lassign [read_group $::env(SPARE_REACH_GROUP)] reach_group reach_width
}
set ::narrowest [expr {min($::group_width, $reach_width)}]

# Obstacles in the rows: fixed cells (the taps) by their row, and macros and
# partitions with their halos and every placement blockage across rows.
set row_obstacles [dict create]
set large_obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} { continue }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set bounds [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  if {[[$inst getMaster] getType] ne "BLOCK" && [$box dy] == $::row_dbu} {
    dict lappend row_obstacles [$box yMin] [list [lindex $bounds 0] [lindex $bounds 2]]
  } else {
    lappend large_obstacles $bounds
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend large_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free stretches of each row that can hold a group, on the row's sites
set ::free_rows {}
set free_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set cuts {}
  if {[dict exists $row_obstacles $y]} {
    set cuts [dict get $row_obstacles $y]
  }
  foreach obstacle $large_obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > $y} {
      lappend cuts [list $x0 $x1]
    }
  }
  set origin [$box xMin]
  set stretches {}
  set start $origin
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x1 <= $origin || $x0 >= [$box xMax]} { continue }
    set end [expr {$origin + (($x0 - $origin) / $::site_dbu) * $::site_dbu}]
    if {$end - $start >= $::narrowest} {
      lappend stretches [list $start $end]
      incr free_area [expr {($end - $start) * $::row_dbu}]
    }
    set start [expr {max($start, $origin + (($x1 - $origin + $::site_dbu - 1) / $::site_dbu) * $::site_dbu)}]
  }
  if {[$box xMax] - $start >= $::narrowest} {
    lappend stretches [list $start [$box xMax]]
    incr free_area [expr {([$box xMax] - $start) * $::row_dbu}]
  }
  if {[llength $stretches]} {
    lappend ::free_rows [list $y [$row getOrient] $origin $stretches]
  }
}

# Points of the free rows, every fourth row and every 2 um, at which the
# reach of the groups is measured.
set ::samples {}
set step [dbu 2.0]
set row_index 0
foreach row $::free_rows {
  lassign $row y orient origin stretches
  if {[incr row_index] % 4} { continue }
  foreach stretch $stretches {
    lassign $stretch start end
    for {set x $start} {$x < $end} {incr x $step} {
      lappend ::samples [list $x [expr {$y + $::row_dbu / 2}]]
    }
    lappend ::samples [list $end [expr {$y + $::row_dbu / 2}]]
  }
}

# the free spot nearest to a point, for a group's south-west corner
proc nearest_spot {x y} {
  set best ""
  set best_distance 0
  set half [expr {$::group_width / 2}]
  set row_index -1
  foreach row $::rows {
    incr row_index
    lassign $row row_y orient origin stretches
    set dy [expr {double($row_y + $::row_dbu / 2 - $y)}]
    if {$best ne "" && abs($dy) >= $best_distance} { continue }
    set stretch_index -1
    foreach stretch $stretches {
      incr stretch_index
      lassign $stretch start end
      if {$end - $start < $::group_width} { continue }
      set left [expr {$origin + round(double($x - $half - $origin) / $::site_dbu) * $::site_dbu}]
      set left [expr {min(max($left, $start), $end - $::group_width)}]
      set distance [expr {hypot($left + $half - $x, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $row_index $stretch_index $left]
        set best_distance $distance
      }
    }
  }
  return $best
}

# takes a spot out of its row's free stretches
proc take_spot {spot} {
  lassign $spot row_index stretch_index left
  set row [lindex $::rows $row_index]
  set stretches [lindex $row 3]
  lassign [lindex $stretches $stretch_index] start end
  set pieces {}
  if {$left - $start >= $::narrowest} {
    lappend pieces [list $start $left]
  }
  if {$end - $left - $::group_width >= $::narrowest} {
    lappend pieces [list [expr {$left + $::group_width}] $end]
  }
  lset ::rows $row_index 3 [lreplace $stretches $stretch_index $stretch_index {*}$pieces]
  return [list $left [lindex $row 0] [lindex $row 1] $::group_width]
}

# Grid cells of a pitch over the core that hold free rows, each with their
# free area and its centroid, in row-major order from the south-west corner.
proc grid_cells {pitch} {
  set columns [expr {max(1, int(round([$::core dx] / $pitch)))}]
  set lines [expr {max(1, int(round([$::core dy] / $pitch)))}]
  set width [expr {double([$::core dx]) / $columns}]
  set height [expr {double([$::core dy]) / $lines}]
  set sums [dict create]
  foreach row $::free_rows {
    lassign $row y orient origin stretches
    set y [expr {$y + $::row_dbu / 2}]
    set line [expr {max(0, min($lines - 1, int(($y - [$::core yMin]) / $height)))}]
    foreach stretch $stretches {
      lassign $stretch start end
      set column [expr {max(0, int(($start - [$::core xMin]) / $width))}]
      while {$column < $columns} {
        set left [expr {max($start, [$::core xMin] + $column * $width)}]
        set right [expr {min($end, [$::core xMin] + ($column + 1) * $width)}]
        if {$right <= $left} { break }
        set length [expr {$right - $left}]
        set key [expr {$line * $columns + $column}]
        if {![dict exists $sums $key]} {
          dict set sums $key [list 0.0 0.0 0.0]
        }
        lassign [dict get $sums $key] total sum_x sum_y
        dict set sums $key [list [expr {$total + $length}] [expr {$sum_x + $length * ($left + $right) / 2}] \
          [expr {$sum_y + $length * $y}]]
        incr column
      }
    }
  }
  set grid {}
  foreach key [lsort -integer [dict keys $sums]] {
    lassign [dict get $sums $key] total sum_x sum_y
    lappend grid [list $key $total [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
  }
  return $grid
}

# Groups at a pitch, one a grid cell at the free spot nearest to the
# centroid of its free rows. With a count, the grid cells with the least
# free area go beyond it. The free rows are the given ones, or else all.
proc place_groups {pitch count {rows ""}} {
  set ::rows [expr {$rows eq "" ? $::free_rows : $rows}]
  set grid [grid_cells $pitch]
  if {$count ne "" && [llength $grid] > $count} {
    set kept [lrange [lsort -real -decreasing -index 1 $grid] 0 [expr {$count - 1}]]
    set grid [lsort -integer -index 0 $kept]
  }
  set spots {}
  foreach cell $grid {
    lassign $cell key area x y
    set spot [nearest_spot $x $y]
    if {$spot eq ""} {
      utl::error FLW 961 "no free row stretch left for a spare group"
    }
    lappend spots [take_spot $spot]
  }
  return $spots
}

# the largest distance from a point of the free rows to the nearest group
# centre, in um
proc reach_of {spots} {
  set centres [lmap spot $spots {
    list [expr {[lindex $spot 0] + [lindex $spot 3] / 2}] [expr {[lindex $spot 1] + $::row_dbu / 2}]
  }]
  set worst 0.0
  foreach sample $::samples {
    lassign $sample x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        if {$nearest <= $worst} { break }
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return [microns [expr {round($worst)}]]
}

# The partitions take the outline's count, at the pitch whose grid holds the
# fewest cells over it (in steps of 1%). At the top a few whole groups go
# where the free rows are widest, and the pitch of the smaller groups then
# narrows until every point of its free rows is within reach.
set count [dict get [read_outline $level] spare_groups]
set pitch [expr {sqrt(double($free_area) / $count)}]
set full_group_width $::group_width
if {$::env(SPARE_BY_REACH)} {
  set whole_spots {}
  set rows $::free_rows
  if {[env_var_exists_and_non_empty SPARE_WHOLE_GROUPS] && $::env(SPARE_WHOLE_GROUPS) > 0} {
    set whole_pitch [expr {sqrt(double($free_area) / $::env(SPARE_WHOLE_GROUPS))}]
    set whole_spots [place_groups $whole_pitch $::env(SPARE_WHOLE_GROUPS)]
    set rows $::rows
  }
  set ::group_width $reach_width
  while {[reach_of [concat $whole_spots [set spots [place_groups $pitch "" $rows]]]] > $::env(SPARE_REACH)} {
    set pitch [expr {$pitch * 0.97}]
    if {$pitch < 2 * $::group_width} {
      utl::error FLW 962 "spare groups cannot reach every free row within $::env(SPARE_REACH) um"
    }
  }
  set spots [concat $whole_spots $spots]
} else {
  set start $pitch
  set best ""
  for {set step -30} {$step <= 50} {incr step} {
    set trial [expr {$start * (1 + $step / 100.0)}]
    set excess [expr {[llength [grid_cells $trial]] - $count}]
    if {$excess >= 0 && ($best eq "" || $excess < $best)} {
      set best $excess
      set pitch $trial
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "no grid holds $count spare groups"
  }
  set spots [place_groups $pitch $count]
}
set reach [reach_of $spots]
if {$reach > $::env(SPARE_REACH)} {
  utl::warn FLW 963 "a point of the free rows lies $reach um from the nearest spare group"
}

# Cells and tie nets, numbered in the grid's order. Each tie cell holds the
# inputs of the cells that follow it in the group, up to the next tie cell.
set index 0
set kept {}
set area 0
foreach spot $spots {
  lassign $spot x y orient width
  set masters [expr {$width == $full_group_width ? $group : $reach_group}]
  incr area [expr {$width * $::row_dbu}]
  set prefix [format spare_g%03d $index]
  set kinds [dict create]
  set tie ""
  foreach master $masters {
    regexp {^([A-Z]+[0-9]*)x} [$master getName] -> kind
    set kind [string tolower $kind]
    dict incr kinds $kind
    set number [expr {[dict get $kinds $kind] - 1}]
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend kept $inst
    incr x [$master getWidth]
    if {[string match TIE* [$master getName]]} {
      set tie [odb::dbNet_create $block ${prefix}_tie_$number]
      lappend kept $tie
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $tie }
      }
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect $tie
      }
    }
  }
  incr index
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# dont_touch once connected, since a dont_touch pin takes no new net
foreach object $kept {
  $object setDoNotTouch 1
}

set whole [llength [lsearch -all -index 3 $spots $full_group_width]]
puts [format "spares: %d groups, %d of %d cells (%.3f um wide) and %d of %d cells (%.3f um), at a pitch of %.1f um" \
  $index $whole [llength $group] [microns $full_group_width] [expr {$index - $whole}] [llength $reach_group] \
  [microns $reach_width] [microns [expr {round($pitch)}]]]
puts [format "spares: %.1f um2 on %.0f um2 of free rows, each point of them within %.1f um of a group" \
  [expr {[microns $area] * [microns 1]}] [expr {[microns $free_area] * [microns 1]}] $reach]
