# layout hook ROUTED_CLOCK_HOOK, sourced by flow/route.tcl after detailed routing where the level sets routed_clock_skew:
# the layout tool's own repair of a routed clock tree (repair_clock_tree), which resizes and moves clock cells within
# the skew given, reroutes the nets that it touched and extracts with the kit's rules; a round that worsens slack is undone
repair_clock_tree -max_skew $routed_clock_skew \
  -route_args [list -output_drc $build_dir/route_drc_clock.rpt] \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
