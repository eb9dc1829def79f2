# The soft placement blockages that thin the cells at the header macros'
# pins guided placement only. The final DEF would carry them as
# "+ SOFT + PARTIAL", which the DEF reader of the sign-off tools refuses.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "final: $removed placement blockages removed"

# The core grid's last M6 strap at the top's north edge stands partly above
# the core, where the M5 straps end. Its M5 to M6 vias are centered on what
# the two share and so sit low on the strap, and in the GDS their M6
# enclosure juts 6 nm below it: the deck reads each as a bend (M6.AUX.3, 128
# markers with the release 1.1 outline). Such a via moves up onto the strap,
# 10 nm clear of its edges; its M5 enclosure then runs a few nm past the end
# of its M5 strap, at the strap's own width. The strap stays: it is the only
# VSS feed of the port rows north of the merge.
proc via_layer_box {via layer} {
  foreach box [$via getBoxes] {
    set tl [$box getTechLayer]
    if {$tl ne "NULL" && [$tl getName] eq $layer} { return $box }
  }
  return ""
}
set core [$block getCoreArea]
set moved 0
set crossing 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} { continue }
      foreach edge [list [$core yMin] [$core yMax]] {
        if {[$box yMin] < $edge && [$box yMax] > $edge} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          incr crossing
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { continue }
      if {[[$via getTopLayer] getName] ne "M6"} { continue }
      set m6 [via_layer_box $via M6]
      if {$m6 eq ""} { continue }
      lassign [$box getViaXY] x y
      set half [expr {([$m6 yMax] - [$m6 yMin]) / 2}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x < $sx0 || $x > $sx1 || $y < $sy0 || $y > $sy1} { continue }
        set lo [expr {$sy0 + $half + 10}]
        set hi [expr {$sy1 - $half - 10}]
        set target [expr {$y < $lo ? $lo : ($y > $hi ? $hi : $y)}]
        if {$target != $y} {
          set type [$box getWireShapeType]
          odb::dbSBox_create $swire $via $x $target $type
          odb::dbSBox_destroy $box
          incr moved
        }
        break
      }
    }
  }
}
puts "final: $crossing M6 straps across the core's edge, $moved M5 to M6 vias moved onto them"
