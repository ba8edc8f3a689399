set_thread_count $::env(VIEW_THREADS)
read_db $::env(VIEW_DB)

# every layer that the block routes on is closed over the die, so the chip
# routes across it on m8 and m9 only
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
