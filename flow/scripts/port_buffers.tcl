# Top only. Each header and vector pin of the die meets its buffer in the
# port rows, straight above or below the pin, so that the wire between the
# die's edge and the buffer stays a stub and the rest runs to the
# partition's pin. Legalization then spreads them over the port rows.
source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set south_row [$core yMin]
set north_row [expr {[$core yMax] - [dbu $::row_height]}]
set die_height [[$block getDieArea] dy]

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match hdr* [$bterm getName]] && ![string match vec_* [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 922 "[$bterm getName] meets [llength $iterms] cell pins, not one buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[[$buffer getMaster] getType] eq "BLOCK"} {
    utl::error FLW 923 "[$bterm getName] runs straight to [$buffer getName], with no buffer"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  set y [expr {[$box yMin] < $die_height / 2 ? $south_row : $north_row}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "port buffers placed at their pins: $moved"
