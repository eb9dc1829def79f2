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
