read_db $::env(ODB)

# The soft placement blockages that thin the cells at the header macros' pins
# would be written as "+ SOFT + PARTIAL", which other DEF readers refuse.
# They only guide placement, so the DEF leaves them out.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $::env(DEF)
