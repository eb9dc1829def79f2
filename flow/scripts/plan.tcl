set ::site_width 0.054
set ::row_height 0.27

# Partitions stand on multiples of 0.432 um in the top, where sites (0.054)
# and M5 tracks (0.048) meet, so that pins on their north and south edges
# line up with the top's tracks. A lane is 0.216 um over such a multiple
# wide, so that the M5 tracks of a mirrored lane fall on the top's as well,
# and the channel is 0.216 um short of one, so that every lane starts on it.
set ::pin_grid 0.432

# lanes 2 and 3 are mirrored, so that every lane's vector port faces the merge
set ::lane_orientations {R0 R0 MY MY}

# The lane's vector port lies at the east end of its north edge, at two M5
# tracks a pin; the merge takes lanes 1 and 2 on the same slots.
set ::vector_pitch 0.096
proc lane_vector_x {width index count} {
  return [expr {$width - $::env(PARTITION_MARGIN) - 0.5 - ($count - 1 - $index) * $::vector_pitch}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# cell area with every flop counted as its scan twin, and macro area
proc netlist_area {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The lane's height follows from its width, because the die is twice as wide
# as it is high: four lanes and three channels across, and the port rows, one
# lane, the channel, the north band and the port rows again up.
# Whether a core edge at this height above the core's south edge cuts a
# pair of the grid's M6 straps (pdn.tcl), with 0.1 um to spare.
proc cuts_m6_straps {height} {
  set pair [expr {2 * $::env(M6_STRAP_WIDTH) + $::env(M6_STRAP_SPACING)}]
  set above [expr {fmod($height - $::env(M6_STRAP_OFFSET), $::env(M6_STRAP_PITCH))}]
  if {$above < 0} {
    set above [expr {$above + $::env(M6_STRAP_PITCH)}]
  }
  return [expr {$above < $pair + 0.1 || $above > $::env(M6_STRAP_PITCH) - 0.1}]
}

proc lane_outline {core_area} {
  set margin $::env(PARTITION_MARGIN)
  set k [expr {2 * $margin + 0.5 * $::env(PARTITION_CHANNEL) - $::env(NORTH_BAND_HEIGHT) - $::env(TOP_MARGIN) \
    - 2 * $::env(PORT_ROWS_HEIGHT)}]
  set width [expr {(-$k + sqrt($k * $k + 8.0 * $core_area)) / 4.0}]
  set width [expr {[snap_up [expr {$width - $::pin_grid / 2}] $::pin_grid] + $::pin_grid / 2}]
  set least [snap_up [expr {$core_area / $width}] $::row_height]
  set height [snap_up [expr {max($core_area / $width, 2 * $width + $k)}] $::row_height]

  # The north edge keeps clear of the M6 straps. Where it cut a strap, the
  # final stage's move of its vias onto the strap ran their M5 ends into a
  # vector wire (an M5 spacing fault in the lane with the spares' outline).
  # A lower edge is taken first while the cells still fit, since the top's
  # channel north of the lanes then grows.
  set lower $height
  while {[cuts_m6_straps $lower] && $lower - $::row_height >= $least - 1e-6} {
    set lower [expr {$lower - $::row_height}]
  }
  if {![cuts_m6_straps $lower]} {
    return [list $width $lower]
  }
  while {[cuts_m6_straps $height]} {
    set height [expr {$height + $::row_height}]
  }
  return [list $width $height]
}

proc merge_outline {core_area} {
  set height [expr {$::env(NORTH_BAND_HEIGHT) - 2 * $::env(PARTITION_MARGIN)}]
  set width [snap_up [expr {$core_area / $height}] $::site_width]
  return [list $width $height]
}

proc top_plan {lane_width lane_height merge_width merge_height} {
  set edge $::env(TOP_MARGIN)
  set rows $::env(PORT_ROWS_HEIGHT)
  set channel $::env(PARTITION_CHANNEL)
  set die_width [expr {4 * $lane_width + 3 * $channel + 2 * $edge}]
  set die_height [snap_near [expr {$die_width / 2.0}] $::row_height]
  set plan [dict create die_width $die_width die_height $die_height]
  for {set i 0} {$i < 4} {incr i} {
    dict set plan u_lane$i [list [expr {$edge + $i * ($lane_width + $channel)}] [expr {$edge + $rows}] \
      [lindex $::lane_orientations $i]]
  }
  set merge_x [snap_near [expr {($die_width - $merge_width) / 2.0}] $::pin_grid]
  dict set plan u_merge [list $merge_x [expr {$die_height - $edge - $rows - $merge_height}] R0]
  dict set plan band_channel [expr {$die_height - 2 * $edge - 2 * $rows - $lane_height - $merge_height}]
  return $plan
}

# x in the top of a point at x in a partition
proc top_x {origin orientation width x} {
  if {$orientation eq "MY"} {
    return [expr {$origin + $width - $x}]
  }
  return [expr {$origin + $x}]
}

proc read_outline {level} {
  set file $::env(WORK_HOME)/../$level/outline.tcl
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set outline [read $channel]
  close $channel
  return $outline
}

# rewritten only when it changes, since the merge's pins follow it
proc write_outline {outline} {
  set file $::env(WORK_HOME)/outline.tcl
  if {[file exists $file]} {
    set channel [open $file]
    set old [string trim [read $channel]]
    close $channel
    if {$old eq $outline} {
      return
    }
  }
  set channel [open $file w]
  puts $channel $outline
  close $channel
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# a macro by the number in its wrapper's name, as in u_bank2
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])${wrapper}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}
