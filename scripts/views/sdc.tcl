source flow/settings.tcl
set_thread_count $thread_count

# With the cells of several corners loaded, write_sdc names the first of
# their libraries in every set_driving_cell, so only the slow corner is read.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $build_dir/6_final.def

# port budgets against the routed arrivals, as sign-off reads them, with the
# slow corner's max RC
read_spef $build_dir/5_route_max.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $build_dir/5_route_max.spef

write_sdc $::env(HANDOFF_FLAT_SDC)
