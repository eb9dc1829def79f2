source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set ::die_width [microns [$die dx]]
set ::die_height [microns [$die dy]]
set die_width $::die_width
set die_height $::die_height
set ::placed [dict create]

# ports in bus order: hdr_data[0], hdr_data[1], ...
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  return [expr {$index_a - $index_b}]
}

proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [microns [lindex $tracks 0]]
  set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  return [list $origin $pitch]
}

proc on_track {position layer_name} {
  lassign [track_grid $layer_name] origin pitch
  return [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
}

# Places each port on its edge at the given position, on the nearest free
# track of its layer; a list of layers is taken in turn.
proc place_edge {names edge positions layers} {
  set pin_length $::env(PIN_LENGTH)
  if {[llength $names] != [llength $positions]} {
    utl::error FLW 910 "[llength $names] ports but [llength $positions] positions on the $edge edge"
  }
  set index 0
  foreach name $names position $positions {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    lassign [track_grid $layer_name] origin pitch
    set track [on_track $position $layer_name]
    while {[dict exists $::placed $edge,$layer_name,[format %.3f $track]]} {
      set track [expr {$track + $pitch}]
    }
    dict set ::placed $edge,$layer_name,[format %.3f $track] $name
    switch $edge {
      south { set location [list $track [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
      north { set location [list $track [expr {$::die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
      west  { set location [list [expr {$pin_length / 2}] $track]; set size [list $pin_length $width] }
      east  { set location [list [expr {$::die_width - $pin_length / 2}] $track]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

proc spread {from to count} {
  set step [expr {($to - $from) / double($count)}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$from + ($i + 0.5) * $step}]
  }
  return $positions
}

proc vector_ports {prefix} {
  return [concat [ports ${prefix}_data*] [ports ${prefix}_meta*] \
    [ports ${prefix}_valid] [ports ${prefix}_credit]]
}

proc check_all_placed {} {
  set missing {}
  set names [dict values $::placed]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[lsearch -exact $names [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 911 "ports without a place: [lrange $missing 0 20]"
  }
}

set margin $::env(PARTITION_MARGIN)

switch $::env(DESIGN_NAME) {
  parser_lane {
    # header stream, south, low bytes under the low header macro
    set low [lrange [ports hdr_data*] 0 255]
    set high [lrange [ports hdr_data*] 256 end]
    set control [ports hdr_valid hdr_last hdr_tenant* hdr_length* hdr_ready]
    set stream [concat $low $control $high]
    place_edge $stream south [spread $margin [expr {$die_width - $margin}] [llength $stream]] M5

    # clock in the middle of the north edge, vector port at its east end
    place_edge clk north [list [expr {$die_width / 2}]] M5
    set vector [vector_ports vec]
    set positions {}
    for {set i 0} {$i < [llength $vector]} {incr i} {
      lappend positions [lane_vector_x $die_width $i [llength $vector]]
    }
    place_edge $vector north $positions M5

    # narrow interfaces on the rest of the north edge
    set narrow [ports tenant_req_* tenant_rsp_* cfg_* bist_* test_mode scan_en scan_in* scan_out* rst_n]
    place_edge $narrow north [spread $margin [expr {[lindex $positions 0] - 1.0}] [llength $narrow]] M5
  }

  parser_merge {
    # output vector, north, each 64 bits over its reorder macro
    set vector [vector_ports vec]
    place_edge $vector north [spread $margin [expr {$die_width - $margin}] [llength $vector]] M5

    # lane 0 west and lane 3 east, on both horizontal layers
    set lane0 [vector_ports lane0]
    place_edge $lane0 west [spread $margin [expr {$die_height - $margin}] [llength $lane0]] {M4 M6}
    set lane3 [vector_ports lane3]
    place_edge $lane3 east [spread $margin [expr {$die_height - $margin}] [llength $lane3]] {M4 M6}

    # lanes 1 and 2 south, each pin straight over its lane's
    set lane_outline [read_outline parser_lane]
    if {![dict size $lane_outline]} {
      utl::error FLW 912 "the merge's lane inputs follow the lane's outline: floorplan the lane first"
    }
    set lane_width [dict get $lane_outline die_width]
    set plan [top_plan $lane_width [dict get $lane_outline die_height] $die_width $die_height]
    set merge_x [lindex [dict get $plan u_merge] 0]
    set west_end $die_width
    foreach lane {1 2} {
      lassign [dict get $plan u_lane$lane] lane_x lane_y orientation
      set names [vector_ports lane$lane]
      set positions {}
      for {set i 0} {$i < [llength $names]} {incr i} {
        set x [on_track [lane_vector_x $lane_width $i [llength $names]] M5]
        lappend positions [expr {[top_x $lane_x $orientation $lane_width $x] - $merge_x}]
      }
      if {[tcl::mathfunc::min {*}$positions] < $margin || [tcl::mathfunc::max {*}$positions] > $die_width - $margin} {
        utl::error FLW 913 "lane $lane inputs fall outside the merge's south edge"
      }
      place_edge $names south $positions M5
      set west_end [expr {min($west_end, [tcl::mathfunc::min {*}$positions])}]
    }

    # clock at the middle of the south edge, narrow interfaces at its west end
    place_edge clk south [list [expr {$die_width / 2}]] M5
    set narrow [ports cfg_* bist_* test_mode scan_en scan_in* scan_out* free_* rst_n]
    place_edge $narrow south [spread $margin [expr {$west_end - 1.0}] [llength $narrow]] {M5 M3}
  }

  parser {
    # The die's pinout is frozen at release 1.2 (Design review, SG-3): with
    # a list given, every die pin takes its layer, shape and location from
    # it, and a port missing from the list or a listed pin that is no port
    # stops the floorplan.
    if {[info exists ::env(DIE_PIN_LIST)] && $::env(DIE_PIN_LIST) ne ""} {
      set channel [open $::env(DIE_PIN_LIST)]
      set listed 0
      foreach line [split [read $channel] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "pin"} { continue }
        lassign $fields - name - layer_name - shape location
        if {[$block findBTerm $name] eq "NULL"} {
          utl::error FLW 914 "die pin $name of $::env(DIE_PIN_LIST) is no port of the top"
        }
        lassign $shape x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer_name -location $location \
          -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        dict set ::placed list,$name $name
        incr listed
      }
      close $channel
      puts "pins: $listed die pins placed from $::env(DIE_PIN_LIST)"
      check_all_placed
      return
    }
    set band_bottom [expr {$die_height - $::env(TOP_MARGIN) - $::env(PORT_ROWS_HEIGHT) - $::env(NORTH_BAND_HEIGHT)}]
    set lane_master [[ord::get_db] findMaster parser_lane]
    set merge_master [[ord::get_db] findMaster parser_merge]
    set lane_width [microns [$lane_master getWidth]]
    set merge_width [microns [$merge_master getWidth]]
    set plan [top_plan $lane_width [microns [$lane_master getHeight]] \
      $merge_width [microns [$merge_master getHeight]]]

    # header streams under their lanes, vector over the merge: each pin
    # straight below or above the partition's own
    proc partition_pin {master name} {
      set mpin [lindex [[$master findMTerm $name] getMPins] 0]
      set box [$mpin getBBox]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$layer getName]]
    }
    for {set i 0} {$i < 4} {incr i} {
      lassign [dict get $plan u_lane$i] lane_x lane_y orientation
      foreach name [ports hdr${i}_*] {
        lassign [partition_pin $lane_master [regsub "^hdr${i}_" $name hdr_]] x layer
        place_edge $name south [list [top_x $lane_x $orientation $lane_width $x]] $layer
      }
    }
    lassign [dict get $plan u_merge] merge_x merge_y orientation
    foreach name [ports vec_*] {
      lassign [partition_pin $merge_master $name] x layer
      place_edge $name north [list [top_x $merge_x $orientation $merge_width $x]] $layer
    }

    # clock at the channel between the lane row and the north band, where
    # its trunk runs, the rest of the west edge beside the west top region
    set lane_top [expr {$::env(TOP_MARGIN) + $::env(PORT_ROWS_HEIGHT) + [microns [$lane_master getHeight]]}]
    place_edge clk west [list [expr {($lane_top + $band_bottom) / 2}]] M4
    set west_group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match hdr* $name] && ![string match vec_* $name] && $name ne "clk"} {
        lappend west_group $name
      }
    }
    set west_group [lsort -command compare_ports $west_group]
    place_edge $west_group west \
      [spread $band_bottom [expr {$die_height - $::env(TOP_MARGIN)}] [llength $west_group]] {M4 M6}
  }
}

check_all_placed
