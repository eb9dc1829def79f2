read_db $::env(ODB)

# Every layer that the partition uses is closed over its whole outline, so
# the top routes over it on M7 and above only.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
