source flow/settings.tcl
set_thread_count $thread_count

# The flat file must stand alone, so nothing else is sourced and the tree
# flag is left unset. The copy written here must equal it.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $build_dir/6_final.def
read_spef $build_dir/5_route_max.spef
read_sdc $::env(HANDOFF_FLAT_SDC)

write_sdc $::env(HANDOFF_SDC_COPY)
