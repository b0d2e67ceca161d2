source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/route.odb

# every layer in use is closed over the whole block; the supply pins on TopMetal1 are opened again afterwards
write_abstract_lef -bloat_occupied_layers $build_dir/handoff/ptk_abstract.lef
