read_db $::env(VIEWS_ODB)

# Every layer that the block uses is blocked over its whole area, so the top
# level routes over the block on TopMetal2 only, where the chip grid runs.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
