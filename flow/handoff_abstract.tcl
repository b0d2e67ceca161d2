source flow/settings.tcl
set_thread_count $threads
read_db $::env(HANDOFF_LAYOUT)

# every layer in use is closed over the whole block; the supply pins on TopMetal1 are opened again afterwards
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/ptk_abstract.lef
