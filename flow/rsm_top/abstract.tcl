read_db $::env(SLICE_DATABASE)

# ABSTRACT
# Every layer that the slice uses is closed over its whole outline, so the
# top routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $::env(SLICE_LEF)
