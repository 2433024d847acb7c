# Abstract LEF of the release database

read_db $::env(RELEASE_DB)

# Each layer that the block uses (M1 to M7) is closed over the whole die rather than
# around its shapes, so the top routes over the block on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/sokcho_dm.lef
