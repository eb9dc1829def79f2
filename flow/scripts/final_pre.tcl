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

# A strap pair of the core grid that the core's edge runs through is
# clipped at the edge while its via arrays are not, and the deck reads each
# via's overhang as a bend in M6 (M6.AUX.3, 128 markers along the top's
# north edge with the release 1.1 outline). Such a strap goes with its vias;
# the pair 5.4 um inside carries the rails there.
set core [$block getCoreArea]
set cut 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via eq "NULL"} { continue }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {[lsearch -exact $layers M6] < 0} { continue }
      foreach edge [list [$core yMin] [$core yMax]] {
        if {[$box yMin] < $edge && [$box yMax] > $edge} {
          odb::dbSBox_destroy $box
          incr cut
          break
        }
      }
    }
  }
}
puts "final: $cut M6 strap and via shapes across the core's edge removed"
