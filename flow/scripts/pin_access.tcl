# Memory pins are entered along M4 from outside: no V4 via lands on a pin.
# fakeregfile_128x64 starts its M4 supply rails 0.024 um from its pin edge,
# and the M4 pad of a via on a pin broke the spacing to them (1,268 router
# violations in the merge). M5 and V4 are blocked over a strip along each
# memory's pin edge, 0.20 um inside and 0.06 um outside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set inside [expr {round(0.20 * $dbu)}]
set outside [expr {round(0.06 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
  }
  if {$west >= $east} {
    set x0 [expr {[$box xMin] - $outside}]
    set x1 [expr {[$box xMin] + $inside}]
  } else {
    set x0 [expr {[$box xMax] - $inside}]
    set x1 [expr {[$box xMax] + $outside}]
  }
  foreach layer {V4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
  }
}
