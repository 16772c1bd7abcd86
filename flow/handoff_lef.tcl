read_db $::env(HANDOFF_SOURCE)/final.odb

# every layer in use is blocked over the whole block, the keep-out included; only the pins stay open
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
