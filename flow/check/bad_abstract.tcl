# the abstract as the tool writes it, with M6 and M7 covered across the block
read_db $::env(CHECK_DB)
write_abstract_lef -bloat_occupied_layers $::env(BAD_LEF)
