# the floorplan's setup repair sets no dont-use list of its own
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_SCRIPTS)/plan.tcl

set level $::env(DESIGN_NAME)
set margin $::env(PARTITION_MARGIN)
lassign [netlist_area] cell_area macro_area

# spare groups that placement will add, counted as cells
set group_area 0.0
foreach {name count} $::env(SPARE_GROUP) {
  set master [[ord::get_db] findMaster $name]
  set group_area [expr {$group_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spare_groups [expr {max(1, round($::env(SPARE_SHARE) / 100.0 * $cell_area / $group_area))}]
set spare_area [expr {$spare_groups * $group_area}]
set core_area [expr {($cell_area + $spare_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]

switch $level {
  parser_lane {
    lassign [lane_outline $core_area] core_width core_height
  }
  parser_merge {
    lassign [merge_outline $core_area] core_width core_height
  }
  parser {
    set lane_master [[ord::get_db] findMaster parser_lane]
    set merge_master [[ord::get_db] findMaster parser_merge]
    set plan [top_plan [microns [$lane_master getWidth]] [microns [$lane_master getHeight]] \
      [microns [$merge_master getWidth]] [microns [$merge_master getHeight]]]
    set margin $::env(TOP_MARGIN)
    set core_width [expr {[dict get $plan die_width] - 2 * $margin}]
    set core_height [expr {[dict get $plan die_height] - 2 * $margin}]
    puts "channel between the lanes and the north band: [format %.2f [dict get $plan band_channel]] um"
  }
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
set bare_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline of %s: die %.3f x %.3f um, cells %.1f um2, macros and partitions %.1f um2" \
  $level $die_width $die_height $cell_area $macro_area]
if {$level ne "parser"} {
  puts [format "spares of %s: %d groups, %.1f um2" $level $spare_groups $spare_area]
  puts [format "utilization of %s with scan flops: %.1f%% with the spares, %.1f%% without" \
    $level $utilization $bare_utilization]
}

write_outline [dict create level $level die_width $die_width die_height $die_height \
  core_width $core_width core_height $core_height cell_area $cell_area macro_area $macro_area \
  spare_groups $spare_groups spare_area $spare_area utilization $utilization]
