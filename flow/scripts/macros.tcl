source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_left [microns [$core xMin]]
set ::core_bottom [microns [$core yMin]]
set core_left $::core_left
set core_bottom $::core_bottom
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO)

# Places a macro with its lower left corner at x y, snapped onto the sites
# and rows of the core. R0 has the pins of a memory on its west edge, MY on
# its east edge.
proc put {inst x y orientation} {
  set x [expr {$::core_left + [snap_near [expr {$x - $::core_left}] $::site_width]}]
  set y [expr {$::core_bottom + [snap_near [expr {$y - $::core_bottom}] $::row_height]}]
  set y [on_pin_tracks $inst $y]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# The router reaches a memory pin only on a track of its layer. Rows and M4
# tracks meet every 2.16 um, so the macro moves by whole rows, at most 1.89
# um, until its first M4 pin lies on a track.
proc on_pin_tracks {inst y} {
  set block [ord::get_db_block]
  set pin_y ""
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
          break
        }
      }
      if {$pin_y ne ""} { break }
    }
    if {$pin_y ne ""} { break }
  }
  if {$pin_y eq ""} {
    return $y
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set origin [microns [lindex $tracks 0]]
  set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set core [$block getCoreArea]
  set height [microns [[$inst getMaster] getHeight]]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
    set candidate [expr {$y + $step * $::row_height}]
    set offset [expr {($candidate + $pin_y - $origin) / $pitch}]
    if {abs($offset - round($offset)) < 1e-3 && $candidate >= [microns [$core yMin]] - 1e-6 \
        && $candidate + $height <= [microns [$core yMax]] + 1e-6} {
      return $candidate
    }
  }
  utl::warn FLW 902 "[$inst getName] has no row position with its pins on M4 tracks"
  return $y
}

# Cells thin out in a band along a memory's pin edge, where every pin needs
# an escape track.
proc thin_band {inst side width density} {
  set box [$inst getBBox]
  set halo [dbu $::env(MACRO_HALO)]
  if {$side eq "west"} {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - [dbu $width]}]
  } else {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + [dbu $width]}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
  $blockage setSoft
  $blockage setMaxDensity $density
  puts [format "band of %.0f%% along the %s pins of %s, %.2f um wide" $density $side [$inst getName] $width]
}

proc width {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height {inst} { return [microns [[$inst getMaster] getHeight]] }

switch $::env(DESIGN_NAME) {
  parser_lane {
    # header buffer in the south corners, pins towards the stream logic between them
    set low [find_macro u_header_low]
    set high [find_macro u_header_high]
    put $low $core_left $core_bottom MY
    put $high [expr {$core_right - [width $high]}] $core_bottom R0

    # global routing overflowed beside the high header's pins (111%)
    thin_band $high west 10.8 50
    thin_band $low east 10.8 50
    set banks_bottom [expr {$core_bottom + [height $low] + 2 * $halo}]

    # transition banks in two stacks at the sides of the parse loop, pins inwards
    set y $banks_bottom
    foreach name {u_bank0 u_bank1} {
      set bank [find_macro $name]
      put $bank $core_left $y MY
      set y [expr {$y + [height $bank] + 2 * $halo}]
    }
    set y $banks_bottom
    foreach name {u_bank2 u_bank3} {
      set bank [find_macro $name]
      put $bank [expr {$core_right - [width $bank]}] $y R0
      set y [expr {$y + [height $bank] + 2 * $halo}]
    }

    # vector buffer along the north edge, in pairs whose pins face each other
    set vectors {}
    for {set i 0} {$i < 8} {incr i} {
      lappend vectors [find_macro u_vector$i]
    }
    set vector_width [width [lindex $vectors 0]]
    set vector_y [expr {$core_top - [height [lindex $vectors 0]]}]
    set gap [expr {($core_right - $core_left - 8 * $vector_width - 6 * $halo) / 4.0}]
    set x $core_left
    foreach {west east} $vectors {
      put $west $x $vector_y MY
      set x [expr {$x + $vector_width + $gap}]
      put $east $x $vector_y R0
      set x [expr {$x + $vector_width + 2 * $halo}]
    }

    # extract instructions below the middle of the vector buffer, beside the extractors
    set extract [find_macro u_extract]
    put $extract [expr {($core_left + $core_right - [width $extract]) / 2}] \
      [expr {$vector_y - 2 * $halo - [height $extract]}] R0
  }

  parser_merge {
    # Reorder buffer in a row under the output flops, each macro under its
    # 64 output bits, pins facing the middle where the final arbiter writes
    # them. The macros take 33.6 of the core's height, and the lane buses
    # cross the merge below them on M2 and M4.
    set output_rows [expr {2 * $halo + 12 * $::row_height}]
    set pitch [expr {($core_right - $core_left) / 9.0}]
    for {set i 0} {$i < 9} {incr i} {
      set macro [find_macro u_reorder$i]
      set x [expr {$core_left + ($i + 0.5) * $pitch - [width $macro] / 2}]
      set y [expr {$core_top - $output_rows - [height $macro]}]
      put $macro $x $y [expr {$i < 4 ? "MY" : "R0"}]
    }
  }

  parser {
    set lane_master [[ord::get_db] findMaster parser_lane]
    set merge_master [[ord::get_db] findMaster parser_merge]
    set plan [top_plan [microns [$lane_master getWidth]] [microns [$lane_master getHeight]] \
      [microns [$merge_master getWidth]] [microns [$merge_master getHeight]]]

    # lanes in a row on the south edge, merge on the north edge
    # place_macro moves each partition by a fraction of a track pitch, so
    # that its pins, mirrored or not, lie on the top's tracks
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_merge} {
      set inst [$block findInst $name]
      lassign [dict get $plan $name] x y orientation
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation
      # a snap past the core's edge is taken back by a track or two
      set box [$inst getBBox]
      set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
      set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
      if {$over_x > 0 || $over_y > 0} {
        set x [expr {$over_x > 0 ? $x - [microns $over_x] - 0.128 : $x}]
        set y [expr {$over_y > 0 ? $y - [microns $over_y] - 0.128 : $y}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
      }
      $inst setPlacementStatus FIRM
      lassign [$inst getLocation] px py
      puts [format "%-40s %-20s %8.3f %8.3f %s" $name [[$inst getMaster] getName] [microns $px] [microns $py] $orientation]
    }

    # The top's cells stay out of the channels between the lanes. No spare
    # group fits in a channel row (6.048 um between its end caps), and global
    # placement had spread 438 cells of the dispatch logic 60 um down the
    # middle channel, out of reach of any group. The blockage leaves the end
    # caps, which legalization checks in their rows, outside.
    set cap 0.108
    foreach {west east} {u_lane0 u_lane1 u_lane1 u_lane2 u_lane2 u_lane3} {
      set west_box [[$block findInst $west] getBBox]
      set east_box [[$block findInst $east] getBBox]
      set x0 [expr {[snap_up [expr {[microns [$west_box xMax]] + $halo - $core_left}] $::site_width] + $core_left}]
      set x1 [expr {[microns [$east_box xMin]] - $halo - $core_left}]
      set x1 [expr {floor($x1 / $::site_width + 1e-6) * $::site_width + $core_left}]
      odb::dbBlockage_create $block [dbu [expr {$x0 + $cap}]] [$west_box yMin] [dbu [expr {$x1 - $cap}]] [$west_box yMax]
    }

    # tenant table in the west top region, against the north edge, pins
    # towards the register slave and the dispatch logic
    set table [find_macro u_tenant_table]
    set merge_x [lindex [dict get $plan u_merge] 0]
    put $table [expr {($core_left + $merge_x) / 2}] [expr {$core_top - [height $table]}] R0
  }
}
