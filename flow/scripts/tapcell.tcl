set halo $::env(MACRO_HALO)
set distance $::env(TAP_DISTANCE)

tapcell \
  -distance $distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Every point of a row must lie within the tap distance of a tap in that
# row. Short rows beside macros are the ones that miss it.
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set limit [expr {[$block getDbUnitsPerMicron] * $distance}]
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [lsort -integer [dict get $taps [$box yMin]]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend row_taps $x
      }
    }
  }
  if {![llength $row_taps]} {
    incr bare
    continue
  }
  set gaps [list [expr {2 * ([lindex $row_taps 0] - [$box xMin])}] \
    [expr {2 * ([$box xMax] - [lindex $row_taps end])}]]
  foreach a [lrange $row_taps 0 end-1] b [lrange $row_taps 1 end] {
    lappend gaps [expr {$b - $a}]
  }
  if {[tcl::mathfunc::max {*}$gaps] > 2 * $limit} {
    incr bare
  }
}
if {$bare > 0} {
  utl::error FLW 920 "$bare rows have stretches farther than $distance um from a tap"
}
puts "taps: every row within $distance um of a tap"
